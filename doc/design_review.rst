===========================
Serchio-ABW design review
===========================

1 Review of the plan
====================

Before design work the plan, from which the specification grew, was reviewed
against the requirements by working concrete cases through it: ordinary operation, limits, errors and mode changes,
and the area, timing and power budgets. Each fault below was shown with a
failing case, and the specification was changed as stated without easing any
requirement. The faults, their fixes and the runs that cover them are listed in
the following table. Run names are those of the top-level testbench, and
section numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Pairs (q block 4, k block 2) and (5, 2) back to back in a batch of
       lengths 3, 30, 1 and 100. Tile (0,0) needs the new mask for its round-0
       slot table while its post unit still needs the old mask, LSE and D.
       With one copy, masked elements come from stale accumulators with the
       wrong row's LSE and D.
     - high
     - Three copies of the per-pair state, the header on its own bus during
       the previous pair, and round 0 held for the header and slot tables
       (sections 5.5 and 5.6).
     - ``test=masks``, ``test=workload``
   * - O2
     - One drain credit checked at round 0 gives 292 to 307 cycles a pair.
       Two credits let a long ``dr_ready`` stall overwrite results that have
       not drained.
     - high
     - The last round of a pair waits until the previous pair has fully
       drained (section 5.5).
     - ``test=workload`` (272 cycles a pair), ``test=drain_stall``
   * - O3
     - A batch of 256 one-token sequences uses only slots 0 to 3 in four
       tiles. Gating the lane clock in cycles 1 to 3 freezes later stages that
       still carry slots, and all unmasked outputs are wrong.
     - medium
     - A valid bit for each slot down the stages, each stage register enabled
       by the valid of its stage (section 5.4).
     - ``test=short_seqs``
   * - O4
     - With registered tile inputs the tile sees ``res_out_ready`` a cycle
       late. A word is lost when ready falls and repeated when it rises.
     - medium
     - Registered ready at both ends of each hop with a receiver FIFO,
       sized in R1 below (section 5.8).
     - ``test=drain_stall``
   * - L1
     - A core reset of minimum length just after the core acknowledges a ring
       write. The request is still up when the core leaves reset, and the
       write is performed twice. The mirror case loses a write made in the
       first ring cycle after a ring reset.
     - high
     - Four-phase handshake in which each side sees the other's reset and
       rejoins only after seeing it idle, held data without reset, and
       minimum reset lengths that cover the round trip (sections 6.4 and 7.3).
     - ``test=resets``
   * - L2
     - A core reset after beat 100 of a pair. The operand buffer still owes
       the rest of the pair, beat 100 is then taken as an LSE header, and
       all later pairs are misframed. ``dr_`` fails in the same way.
     - high
     - ``rst_n`` is the attention core's reset, and the operand buffer and
       tensor engine discard all pairs in flight with it. The interface
       document states this as an integration requirement.
     - ``test=reset_mid_pair``
   * - L3
     - ``rst_n`` held for 18 cycles while the neighbor streams on ``gr_``
       loses 20 beats of its ring.
     - medium
     - The passing bus has no reset and is always clocked. Its data
       registers are gated by valid only (section 6.3).
     - ``test=resets``, and the latency figure of each run
   * - L4
     - 256 sequences of 1001 tokens in all. Padding tokens 1001 to 1007 carry
       a real sequence ID, so element (query 1003, key 995) is unmasked and
       leaks into real gradients.
     - medium
     - A valid bit for each token (index below the total), required of both
       tokens by the mask (section 3.3).
     - ``test=long_batch``
   * - L5
     - A SEQ_COUNT write during a walk is accepted and ends the walk early
       without any status.
     - medium
     - All registers that the scheduler reads are guarded like the table,
       dropped while busy with DROPPED set.
     - ``test=guarded``
   * - B1
     - The fourth loop stage as first cut (normalize, round, write select)
       is about 26 levels, about 1.05 ns at SS against about 780 ps.
     - high
     - Loop cut by depth, with the exponent compare in the read stage and
       leading-zero anticipation in the align stage, the product in two
       stages, and a level budget for each stage (section 5.4).
     - First synthesis and placement: worst slack of each accumulator-file
       port
   * - B2
     - At 1.0 to 1.8 W/mm\ :sup:`2` with 50 um bumps the top needs 0.8% to
       1.5% with pad footprints against a 1.4% share, and the tile about 0.2%
       of 0.6%.
     - medium
     - Split changed to 1.6% for the top and 0.4% for the tile, bumps given
       as pad footprints on M9, and a macro grid for the SRAM (section 9.6).
     - Static IR-drop check at both levels, not yet run
   * - B3
     - A tile of 29,715 cells or more selects 12 tiles, and square tiles in
       four rows by three columns give a die aspect of 1.42.
     - medium
     - The tile's aspect ratio follows ``TILE_COLS`` (section 9.2).
     - Floorplan script's die aspect after the first synthesis
   * - B4
     - Tile clock pins 85 ps late against the north band's flops need about
       108 ps of hold at FF on 220 inputs of each tile, about 6,000 to
       10,000 buffers.
     - medium
     - The top's tree reaches the tile clock pins earlier by the tile's
       insertion delay, with a skew target at the pins, and hold buffers are
       budgeted in the bands (section 9.7).
     - Flat timing at FF and the hold-buffer count, not yet run

2 Review of the fixed plan
==========================

The plan as fixed above was reviewed again in the same way, and five more
faults were found. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The result chain loses a word under back-pressure. With ready
       registered at both ends, two receiver entries cannot cover the loop:
       three words arrive after ready falls, and four if valid is launched a
       cycle later.
     - high
     - A receiver FIFO of 4 entries, with ready high only while all 4 will
       be free (section 5.8).
     - ``test=drain_stall``, and ``test=tile_backpressure`` of the tile
       testbench
   * - R2
     - Back-to-back ring writes overrun the four-phase handshake. A crossing
       takes about 30 ns while a 3-word write can arrive every 15 ns, and the
       lost offsets go unreported.
     - high
     - Frames to one node start at least 16 ring cycles apart, and a frame
       taken while the crossing is busy is discarded with OVERRUN set.
     - ``test=ring_errors``
   * - R3
     - A read response collides with forwarded frames on a ring that cannot
       stall.
     - high
     - One read outstanding on the whole ring, with the master silent until
       the response returns. A frame that arrives while a response is being
       sent is discarded with COLLISION set.
     - ``test=ring_errors``
   * - R4
     - After a ring reset in mid-traffic a node can take a data word for a
       header.
     - high
     - Valid continuous within a frame and low for at least one cycle between
       frames. A node discards a frame cut short or too long, and after reset
       ignores its input until it has seen valid low.
     - ``test=ring_errors``, ``test=resets``
   * - R5
     - The ring status cannot tell whether a write caught by a core reset was
       performed.
     - medium
     - A completion toggle in the core domain, cleared only by a ring reset,
       flipped with each access and synchronized to the ring clock. After an
       interrupted access the ring side compares it and sets LOST if the
       access was not performed. An access taken while the ring side sees the
       core in reset is settled within 3 ring cycles, so no access waits for
       the end of a core reset (section 6.4).
     - ``test=resets``, ``test=reset_ring``
