=====================================================
Release run 1.4: tile-route-9 and top-route-7
=====================================================

Release 1.4 carries the ring node's repair for accesses that meet a core
reset (commit ``d90d61d``) and the sign-off limits' planned cell counts of
the specification (commit ``5389ba9``). The flow is that of release 1.3
(commit ``406a0a2``), unchanged. The machine had been replaced, so both
levels were built again from synthesis: run tile-route-9 is the tile and
top-route-7 the top on tile-route-9's views. Both ran on 8 threads
(``NUM_CORES``), with sign-off, CI and checks on the other cores.

1 Steps and durations
=====================

The following table gives each step with the commit of its inputs.

=================================================  ===========  ===========================================
Step                                               Commit       Wall time
=================================================  ===========  ===========================================
tile, synthesis to views (tile-route-9)            ``046b58b``  51 min
tile sign-off                                      ``5389ba9``  8 min on 6 jobs
top, synthesis to GDS (top-route-7)                ``cc75bac``  101 min, about 45 of them detailed routing
top sign-off (``--record``)                        ``cc75bac``  41 min on 8 jobs, 39 of them DRC
=================================================  ===========  ===========================================

The tile's RTL and flow are those of tile-route-7, and tile-route-9 came out
the same: 25,884 cells at synthesis, 27,314 placed cells, 3,998.2 um2,
setup +4.0 ps at SS, hold +6.8 ps at FF and 8.70 mW at sign-off, so its
``record`` check passed against tile-route-7's figures.

2 Ring node and the core reset
==============================

2.1 Failing case
----------------

The ring node kept its crossing busy for the whole of a core reset. An
access that it took while it saw the core in reset raised no request until
the reset ended, and a request that a core reset caught waited until the
node saw the core out of reset with acknowledge at 0. Each write or read at
hop count 0 that arrived 16 or more ring cycles later and before the end of
the reset was discarded with OVERRUN. With a write to OFFSET[0x7C] at hop 0,
``rst_n`` sampled low about 2 ns after its last word and held for 418 core
cycles, and a read of the entry 16 ring cycles after the write, the read was
never answered and STATUS read 0x34 (CORE_RESET, LOST, OVERRUN).

2.2 Repair
----------

An interrupted request is now settled one ring cycle after the node sees
the core reset, when the completion toggle's synchronizer has settled; the
core performs nothing once its last reset stage is low, so the toggle has
stopped by then. An access that the node takes while it sees the core in
reset waits at most 3 ring cycles, counted by a 2-bit counter, for the end
of the reset to show, and is otherwise settled as not performed: LOST is
set and a read is answered with 0. The end of a reset shows on the ring
side at most 3 core and 3 ring cycles (17.8 ns) after the first edge of
``clk`` that samples ``rst_n`` high, so an access in the first ring cycle
after that edge is still performed. The specification, section 6.4, derives
the crossing's bounds: the node is free 16 ring cycles after a write's first
word, and a read's response has left it by the end of ring cycle 16, however
long the core reset lasts. The integration guide's rules for the master now
find every access that a reset kept from being performed, not only the
last.

2.3 Test
--------

The top bench has a new run, ``test=reset_ring``. It sends the failing
sequence with the core reset falling about 2 ns after the edge of each ring
cycle from 3 before the write's first word to 20 after it, 418 core cycles
long, then twice at the minimum length and twice at random lengths, with
writes to further entries every 16 ring cycles behind the read while the
reset lasts and a write or a read in the first ring cycle after ``rst_n``
ends. It checks every write's outcome against LOST, every read's data and
that its response has left the node by ring cycle 16, and that the status
holds no OVERRUN or COLLISION. On the RTL before commit ``d90d61d`` it
failed (12 errors, the first "no response to a read of 07c"); on the
repaired RTL it passed at seeds 1 to 7, with responses at most 10 ring
cycles after their read, in 4 s of the bench's 34 s. The ring scan chain
has 2 more flops (133).

2.4 Documents
-------------

The documents changed with the repair: the specification (sections 6.4,
7.3, 7.4 and the test plan), the interface document (section 5.4 and the
row "ring access and a core reset" of section 6), the integration guide
(sections 4 and 6) and review finding R5. Where the design's behaviour
stood and the documents were wrong or open, they now state it: the release
of ``ring_rst_n`` (its first sampling edge is still a reset edge), the
status bits of ring errors (OVERRUN whatever the length, reserved frames
also during an access, the COLLISION window at the pins, one bit a frame),
CONTROL reads, PAIR_COUNT (descriptors transferred on ``fd_``), the offset
rules (bits 16:0 of entries 0 to N - 1), the spacing rule at the ``func``
clock periods, a START caught by a ring reset, the drain rate (41 cycles a
pair), the completion toggle (cleared by a ring reset), and the figures
that rest on the SRAM's typical view, marked as estimates.

3 Sign-off limits
=================

The limits files of both levels set ``cells`` to twice each estimate
(52,000 and 28,000), so the size check passed synthesized netlists of up to
78,000 and 42,000 cells. They now carry the specification's estimates,
26,000 for the tile and 14,000 for the top, which bar netlists over 39,000
and 21,000 cells. The size checks of this release passed: sign-off counts
23,983 cells in the tile's netlist and 16,748 in the top's, buffers and
ties aside (25,884 and 17,718 with them).

4 Sign-off
==========

The verdicts were::

    SIGNOFF PASS abw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL serchio_abw: 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN serchio_abw (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The top's first run recorded its figures (``--record``). Its second run, on
the same inputs with the hold item in ``signoff/pending``, compared its
figures with those (``record`` passed) and ended OPEN, its only failure
being the listed one; it took 48 minutes on 6 jobs. The following table gives the figures of both levels from
their reports.

================================  =============================  ==========================================
Figure                            tile-route-9                   top-route-7
================================  =============================  ==========================================
Setup WNS                         +4.0 ps SS                     +10.4 ps SS, +116.8 ps TT, +148.4 ps FF
Hold WNS, func and shift          +6.8 ps FF                     +6.6 ps SS, +8.8 ps TT, -3.5 ps FF
Register latency, clock skew      231.1 ps at SS, 27.6 ps        591.3 ps at SS, 47.2 ps (FF)
Clock-pin slew, TT                30.5 ps                        32.4 ps
Placed cells, cell area           27,314, 3,998.2 um2            26,827, 4,655.9 um2
Size check (cells, bar)           23,983 of 39,000               16,748 of 21,000
Power, workload                   8.70 mW (clock 2.94 mW)        165.2 mW (clock 10.9 mW)
Static IR drop                    0.22%                          1.22%
DRC, router violations            0, 0                           0, 0
Mutants, control mutants          30 of 30, 20 of 20             29 of 30, 18 of 20
Line and branch coverage          98.9%, 98.6%                   99.4%, 98.8%
================================  =============================  ==========================================

The top's hold misses at FF on 31 endpoints, by up to 3.5 ps and 55.6 ps in
all, each a path from ``op_valid`` or ``op_data`` to one of the broadcast's
input registers (``u_broadcast.input_data``), in both modes. The causes,
read from the paths and from sessions on the final database:

- The routed ECO's skew trim moved ``clkbuf_1_1_0_clk_regs`` (1,483
  registers) to RVT and ``balance_3912915`` to LVT in its second round to
  lift registers that lay early at SS. The failing registers sit below both,
  at 416 to 426 ps at FF, against a register mean of 405 ps.
- The ECO's session loads SS and FF together, and the SDC's
  ``at_mean_arrival`` there takes the register nearest the mean over both
  corners (``u_control.u_scheduler.g_entry[0].entry_q[156]``). Sign-off
  times each corner alone and takes ``u_broadcast.header_d[206]`` at FF,
  which lies 8 ps earlier there. The ECO read the worst of these paths at
  +4.5 ps and left it; a session with FF alone reads the same 31 endpoints
  and -3.5 ps as sign-off.
- Each failing path runs through RVT cells only (the input buffer, a
  fan-out buffer, an AND3 and an AO21), so no Vt swap can lengthen it. A
  trial of the ECO on a scratch copy, with the ports referenced as sign-off
  references them at FF, made 56 hold swaps elsewhere and left the worst at
  -3.6 ps. A model of every single and paired Vt swap of the tree's buffers
  found none that mends these paths: the buffers above all 31 are the two
  above, and moving them back to a faster Vt gains at most 3.7 ps at FF
  while it pulls 1,483 registers early at SS.

No change was made for them. Hold buffers need the ECO's route mode, whose
detailed route the flow does not use (README, open items), and an ECO that
trims the tree against sign-off's per-corner port reference is a flow change
that a new build would have to show at global route and after the ECO.

5 Project checks
================

The project's checks gave the results in the following table. Each ran on
its own against the databases and sign-off folders above.

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
``bumps``              pass    feed points agree with the grid (VDD 61 bumps,
                               VSS 60)
``reset-sim``          pass    every control output known after reset (3 tile,
                               5 top)
``scan-sim``           pass    tile chains of 1,922 and 1,923 flops, top chains
                               of 8,408 to 8,413 and 133
``check-floorplan``    pass    0 violations
``vt-share``           pass    SLVT 15.35% of the tile's cells, 5.87% of the top's
``clock-report``       fail    top register skew 42.6 / 34.1 / 47.2 ps at SS /
                               TT / FF against 47.0; tiles -19.6 to +9.5 ps from
                               the register mean over the three corners
``flat-timing``        fail    setup +4.0 ps at SS; hold +9.4 ps at TT and
                               -3.6 ps at FF on the 31 input-port paths of
                               section 4, in both modes; chain-input proof
                               passes (func 8 of 8 held, shift 8 of 8 live);
                               port reference the register nearest the mean
                               of the top's 5,768 registers
``acc-ports``          pass    worst +45.1 ps setup, +43.7 ps hold, no exception
                               on the file
``hold-cells``         done    tile 727 (input port 329, scan 97, function 301);
                               top 2,584 (input port 654, tile interface 5, scan
                               502, function 1,423)
``hold-gap``           done    tile as in release 1.3; top at FF: extraction gap
                               0, global-route estimate up to 35.3 ps optimistic
                               (21.2 ps at 1%, 15.0 ps at 5%), which holds the
                               ECO's tree swaps
``clock-power``        done    top clock 10.9 mW of 165.2 mW: tree buffers
                               5.1 mW, balancing buffers 3.7 mW (326)
=====================  ======  ====================================================

``make views`` wrote the hand-off views of both levels, 35 files, and its
manifest, which records the top's sign-off verdict as it stood (FAIL).

The clock report's skew at FF is 0.2 ps over its limit. The earliest
registers at FF are the column-1 drain FIFO's, under LVT leaf buffers, at
383.2 ps; they lie within a few ps of the latest at SS, so the ECO's trim,
which lifts early registers while it keeps every register under the latest
at both corners, found no swap. The model of section 4 finds single swaps
that would take the skew to about 45 ps at both corners, but none of them
mends the hold misses, and none was made.

6 Targets
=========

The following table sets each target of release 1.3, which release 1.4
keeps, against its result.

==================================  ========================  =============================  ========
Target                              Limit                     Release 1.4                    Result
==================================  ========================  =============================  ========
Hold cells, top                     at most 2,825             2,584                          met
Hold cells, tile                    at most 403               727                            missed
Engine power, workload              at most 175.2 mW          165.2 mW                       met
Tile power, full rate               at most 9.42 mW           8.70 mW                        met
Placed cells, engine                about 430,000, recorded   463,851                        recorded
Sign-off, both levels, both modes   PASS                      tile PASS, top OPEN (slack)    missed
Die area                            frozen outlines           384.48 x 380.70 um,            met
                                                              tile 88.56 x 73.44 um
Flat timing, clock report, checks   pass                      both fail at FF; others pass   missed
SLVT share                          at most 32% a level       15.35% tile, 5.87% top         met
Static IR drop                      1.6% top, 0.4% tile       1.22%, 0.22%                   met
==================================  ========================  =============================  ========

The top has 378 more placed cells than top-route-6 and uses 1.8 mW more in
the workload; the ring node's repair adds 2 flops and their logic, and the
rest is the layout's spread from one build to another (hold cells 2,584
against 2,386, balancing buffers 326 against 226).

7 What failed or was not run
============================

- The top's sign-off fails ``slack`` (hold at FF, section 4) and the clock
  report fails the top's skew at FF by 0.2 ps (section 5). Both stand in
  ``signoff/pending`` with their causes. No ECO was made for them in this
  release.
- The tile's hold cells still miss their target (727 against 403).
- ``make signoff`` was not run as a whole. Each of its steps ran on its own
  on the same databases.
- The ring node's new branch in its interrupted state that waits for the
  acknowledge to fall is not covered (``rtl/abw_ring_node.sv``, line 251):
  the acknowledge has always fallen by the cycle in which the node compares
  the toggle, since the core reset that the node has seen clears it. The
  top's branch coverage fell from 99.2% to 98.8%.
