=========================
Serchio-ABW interface
=========================

``serchio_abw`` takes fetch descriptors and operand beats from the attention
core's shared operand buffer on its north edge and sends P and dS to the tensor
engine on its south edge. The neighbor's gradient-reduction bus passes through
it from west to east, and a daisy-chained register ring on its own clock enters
and leaves on the west edge. Inside, 16 ``abw_tile`` instances receive operands
from the top and pass their results south in four chains. Data layouts, the
arithmetic and the reset lengths are given in the specification and are
referred to here by section.

1 Ports of serchio_abw
======================

The top-level ports are listed in the following table. All of them are scalars
or packed vectors.

==================  ====  =====  ====  ===============================================================
Port                Dir   Width  Edge  Function
==================  ====  =====  ====  ===============================================================
``clk``             in    1      N     core clock
``rst_n``           in    1      N     core reset, synchronous, active low
``op_data``         in    256    N     operand beat (specification, section 2.2)
``op_valid``        in    1      N     operand beat valid
``op_ready``        out   1      N     operand beat ready, from a flop
``fd_data``         out   64     N     fetch descriptor (specification, section 2.1), from a flop
``fd_valid``        out   1      N     descriptor valid, from a flop
``fd_ready``        in    1      N     descriptor ready
``dr_data``         out   128    S     drain beat (specification, section 2.3), from a flop
``dr_valid``        out   1      S     drain beat valid, from a flop
``dr_ready``        in    1      S     drain beat ready
``gr_in_data``      in    256    W     passing bus data
``gr_in_side``      in    16     W     passing bus sideband
``gr_in_valid``     in    1      W     passing bus valid
``gr_out_data``     out   256    E     ``gr_in_data`` two cycles later
``gr_out_side``     out   16     E     ``gr_in_side`` two cycles later
``gr_out_valid``    out   1      E     ``gr_in_valid`` two cycles later
``ring_clk``        in    1      W     ring clock, asynchronous to ``clk``
``ring_rst_n``      in    1      W     ring reset, synchronous to ``ring_clk``, active low
``ring_in_data``    in    16     W     ring frame word from the previous node
``ring_in_valid``   in    1      W     ring word valid
``ring_out_data``   out   16     W     ring frame word to the next node
``ring_out_valid``  out   1      W     ring word valid
``scan_en``         in    1      W     scan shift enable, also the clock gates' test enable
``scan_in``         in    9      W     scan chain inputs (specification, section 8.1)
``scan_out``        out   9      W     scan chain outputs, tied low in the RTL
==================  ====  =====  ====  ===============================================================

2 Port timing
=============

The budgets of the port groups are given in the following table. A budget is
the external input or output delay, counted from the clock's mean arrival at
the port registers. The last column is what is left inside the block after the
28 ps setup uncertainty. Inputs are driven by a ``BUFx4_ASAP7_75t_L``, and each
output drives 5 fF.

==================================  ======  ============  ==========  ===========
Ports                               Mode    Clock         Budget      Left inside
==================================  ======  ============  ==========  ===========
``op_``, ``fd_``, ``rst_n``         func    ``clk``       380 ps      533 ps
``dr_``                             func    ``clk``       420 ps      493 ps
``gr_in_``, ``gr_out_``             func    ``clk``       470 ps      443 ps
``ring_``                           func    ``ring_clk``  2 ns        2.97 ns
``scan_en``, ``scan_in``,           func    ``clk``       380 ps      533 ps
``scan_out``
all ports                           shift   10 ns         4 ns (40%)  5.97 ns
==================================  ======  ============  ==========  ===========

3 Transfers
===========

3.1 Valid and ready
-------------------

``op_``, ``fd_`` and ``dr_`` follow one rule. A beat transfers at a rising edge
of ``clk`` at which valid and ready are both 1. A sender holds valid and data
stable from the cycle in which it raises valid until the transfer. Ready can
rise and fall in any cycle, with or without valid. There is no combinational
path from an input of these ports to an output.

3.2 Operand beats
-----------------

For each descriptor that transfers on ``fd_``, the operand buffer must return
194 beats on ``op_``, in descriptor order and laid out as in the
specification, section 2.2. It can pause between any two beats. The engine
starts a round only when its three beats are buffered, so a pause costs whole
rounds and does not split one. Because the pair-information queue has 4 entries,
at most 4 descriptors are outstanding ahead of the pair whose header is being
sent.

3.3 Fetch descriptors
---------------------

The engine sends one descriptor for each issued pair, in walk order, and pushes
the pair into its queue when the descriptor transfers. ``fd_ready`` can be held
low for any number of cycles, which only delays the walk.

3.4 Drain beats
---------------

The engine sends 32 beats for each pair, in descriptor order. ``dr_ready`` can
be held low for any number of cycles, and no result is lost or repeated. A long
stall holds back the next pair's last round, then the operand input and the
descriptors. With ``dr_ready`` at 1, the 8 beats of a tile row leave on
consecutive cycles, with 3 idle cycles before the next tile row, so the 32
beats of a pair span 41 cycles, also after a long stall.

3.5 Ports during reset
----------------------

``op_ready``, ``fd_valid`` and ``dr_valid`` are 0 in each cycle in which the
logic behind them is in reset. The core reset pipeline is at most 8 cycles deep
(specification, section 7.2), so these outputs are 0 from the eighth rising
edge of ``clk`` after ``rst_n`` is first sampled low until ``rst_n`` is sampled
high again, and they can stay 0 for up to 8 cycles after that. In the same way
``ring_out_valid`` is 0 from the third rising edge of ``ring_clk`` after
``ring_rst_n`` is sampled low until it is sampled high. Data outputs carry
meaning only with their valid.

``rst_n`` is the attention core's reset. The shared operand buffer and the
tensor engine must be reset with it and must discard all pairs in flight on
``fd_``, ``op_`` and ``dr_``: issued descriptors, beats still owed and drain
beats not yet taken. After the reset the engine takes the next beat on ``op_``
as beat 0 of the first descriptor that it issues, so a beat left over from
before the reset would misframe all later pairs. This is an integration
requirement.

3.6 Passing bus
---------------

``gr_out_valid`` equals ``gr_in_valid`` two ``clk`` cycles earlier. When
``gr_out_valid`` is 1, ``gr_out_data`` and ``gr_out_side`` equal
``gr_in_data`` and ``gr_in_side`` of that earlier cycle, and while it is 0 they
hold the last valid beat. The bus has no reset, and neither reset stops it, so
``gr_out_valid`` is defined two cycles after ``gr_in_valid`` is. The neighbor's
ring protocol relies on the two-cycle latency, and the testbench measures it in
every run.

4 Configuration ring
====================

4.1 Frames
----------

A frame is a run of consecutive ring cycles with ``ring_in_valid`` = 1. Word 0
of a frame is its header, laid out as in the following table.

=======  ===============================================================
Bits     Field
=======  ===============================================================
15:14    type: 0 write, 1 read, 2 response, 3 reserved
13:9     hop count
8:0      register address (section 5)
=======  ===============================================================

The four frame types are given in the following table.

==========  ======  =====================================================  ===========================================
Type        Words   Content                                                At a node
==========  ======  =====================================================  ===========================================
write       3       header, data[15:0], data[31:16]                        taken at hop count 0, else forwarded
read        1       header                                                 taken at hop count 0, else forwarded
response    3       header (hop 0, the read address), data[15:0],          forwarded unchanged
                    data[31:16]
reserved    any     header and any words                                   discarded at hop count 0, else forwarded
                                                                           unchanged
==========  ======  =====================================================  ===========================================

4.2 Addressing and forwarding
-----------------------------

A frame for node h after the master, counting the first node as 0, carries hop
count h (0 to 31). A node forwards each frame that it does not take, and a
forwarded write or read leaves with its hop count decreased by 1. Forwarding
takes 2 ring cycles, word for word, and frames cut short are forwarded as they
are. A node does not stall the ring. A response travels on around the ring to
the master.

4.3 Rules for the master
------------------------

The master must keep the following rules, and section 4.4 gives what a node
does when they are broken:

- Frames to one node start at least 16 ring cycles apart at the ``func``
  clock periods (specification, section 6.4).
- Only one read is outstanding on the whole ring. After a read the master sends
  no frame until the response has returned.
- Valid is continuous within a frame and low for at least one cycle between
  frames.

4.4 Errors and resynchronization
--------------------------------

A node discards a frame as a whole in the following cases, and sets a status
bit in some of them. A discarded frame has no other effect, so a discarded read
gets no response.

============================================================  ===================
Case                                                          Status bit
============================================================  ===================
taken frame shorter or longer than its type requires          none
write or read with hop count 0, whatever its length, whose    STATUS.OVERRUN
header arrives while the previous access is in progress (in
the crossing, or its response waiting to be sent)
frame of any type whose header is on ``ring_in_data`` from 2  STATUS.COLLISION
ring cycles before the header of the node's response is on
``ring_out_data`` until the response's second word is there
(not forwarded either)
reserved frame with hop count 0, also during an access        none
============================================================  ===================

Each discarded frame sets at most one bit: a frame in the window of a
response sets COLLISION alone. A frame whose header arrives together with the
response's last word is taken or forwarded as usual.

While the node is in reset, ``ring_out_valid`` is 0 and arriving frames are
lost. After ``ring_rst_n`` is released the node neither takes nor forwards
anything until it has seen ``ring_in_valid`` at 0, so it cannot take the tail
of a frame for a header. The first rising edge of ``ring_clk`` that samples
``ring_rst_n`` high is still a reset edge. A frame whose header is sampled at
it is ignored whole, and a ``ring_in_valid`` of 0 sampled at it lets a frame
whose header is sampled at the next edge be taken.

5 Registers
===========

5.1 Register map
----------------

Each write and read that a node takes goes through the crossing to the
core-side registers listed in the following table. A read is answered with a
response frame that carries the 32-bit value.

================  ==============  =================  ========  ===============================================
Address           Name            Access             Reset     Content
================  ==============  =================  ========  ===============================================
0x000 to 0x0FF    OFFSET[s]       R/W, guarded       none      end(s) of sequence s in bits 16:0, stored in the
                                                               offset table, all 32 bits read back as written
0x100             CONTROL         W, guarded         none      bit 0 START starts a batch, reads return 0
0x101             SEQ_COUNT       R/W, guarded       0         bits 8:0, sequence count N (0 to 256)
0x102             STATUS          R, W1C             below     status bits, section 5.2
0x103             PAIR_COUNT      R                  0         bits 15:0, descriptors transferred on ``fd_`` in
                                                               the current or last batch, cleared by an
                                                               accepted START
others            none            none               none      reads return 0, writes are ignored
================  ==============  =================  ========  ===============================================

Unused bits read 0. SEQ_COUNT must not be written with a value above 256, and
the offset-table rules of the specification, section 3.1, are software's to
keep.

5.2 STATUS
----------

The bits of STATUS are given in the following table. Bits 2 to 4 are held on
the ring side, and the node merges them into the response of a STATUS read.
Writing 1 to one of bits 1 to 5 clears it, and bit 0 ignores writes. The node
clears bits 2 to 4 when it takes the STATUS write, and the core clears bits 1
and 5 when it performs it. A bit set and cleared in the same cycle stays set.

=====  ==============  ======  ===========================================  ======================
Bit    Name            Side    Set when                                     Cleared by
=====  ==============  ======  ===========================================  ======================
0      BUSY            core    a START is accepted                          last pair of the batch
                                                                            fully drained on
                                                                            ``dr_``, core reset
1      DROPPED         core    a guarded access is refused while BUSY       W1C, core reset
2      OVERRUN         ring    a frame is taken while an access is in       W1C, ring reset
                               progress
3      COLLISION       ring    a frame arrives while a response is sent     W1C, ring reset
4      LOST            ring    an access caught by a core reset was not     W1C, ring reset
                               performed
5      CORE_RESET      core    the core leaves reset                        W1C
=====  ==============  ======  ===========================================  ======================

A batch with SEQ_COUNT = 0, or with a total length of 0, has no pair, and BUSY
returns to 0 within a few cycles of its START.

5.3 Guarded registers
---------------------

OFFSET, CONTROL and SEQ_COUNT are guarded because the scheduler reads them
during a batch. Whether the engine is busy is decided when the core performs
the access. While BUSY is 1, a write to a guarded register is dropped and
sets DROPPED, whatever its data, and a read of OFFSET returns 0 and sets
DROPPED. A read of SEQ_COUNT returns its value. A read of CONTROL returns 0
and sets no bit.

5.4 Accesses and the core reset
-------------------------------

When a core reset catches an access whose request has been raised, the access
is performed once or not at all, and not after the reset. The node settles it
one ring cycle after it sees the reset. If the completion toggle has changed,
the access was performed, and a read is answered with the data that the core
read. Otherwise LOST is set, and a read is answered with data 0.

An access that the node takes while it sees the core in reset waits at most 3
ring cycles for the end of the reset to show. If it shows, the access is
performed. If not, the access is not performed, LOST is set, and a read is
answered with data 0. The node sees a core reset start and end a few ring
cycles late, and a write or read whose first word is on ``ring_in_data`` in the
first ring cycle after the first edge of ``clk`` that samples ``rst_n`` high is
performed.

So the node settles every access within the frame spacing of section 4.3,
however long a core reset lasts: no frame that keeps the master's rules finds
it busy, and a read's response has left the node by the end of ring cycle 16,
counting the cycle of the read's header as cycle 0. The specification, section 6.4, derives these
bounds. Several accesses can meet one core reset, and LOST stays set from the
first that is not performed until the master clears it. CORE_RESET shows that
a core reset happened.

A ring reset that catches an access leaves it performed at most once and
unreported, and a read gets no response. The master reads the register back to
find out. For a START, STATUS.BUSY at 1, or the batch's descriptors on
``fd_``, show that it was accepted.

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, and the testbench run (``test=`` name) that exercises it.

=====================================  =====================================================  ====================
Requests                               Outcome                                                Run
=====================================  =====================================================  ====================
ring access to OFFSET and the          Cannot meet on the SRAM. Its port follows the
scheduler's walk                       scheduler while BUSY, and the register block uses
                                       it only when BUSY is 0 in the cycle that performs      ``guarded``
                                       the access. BUSY rises only with a START, which is
                                       itself an access of the register block, so it
                                       cannot rise between a table read and its data.
ring write to SEQ_COUNT or CONTROL     Dropped, DROPPED set. A START while BUSY does not      ``guarded``
while BUSY                             restart the batch.
ring read of SEQ_COUNT while BUSY      Returns the value that the scheduler uses.             ``guarded``
ring write to SEQ_COUNT, then START    Performed in the order taken, so the batch uses         every batch run
                                       the value written, which cannot change during a
                                       batch.
STATUS read and the end of a batch     BUSY as it stands in the cycle in which the core       every batch run
                                       performs the read. The ring-side bits are merged
                                       when the read data reaches the node.
two ring accesses to the core-side     Performed one at a time, in the order in which the     ``ring_errors``
registers                              node took them. A frame taken while an access is in
                                       progress is discarded (OVERRUN).
ring frame and a response being sent   A frame whose header is on ``ring_in_data`` from 2     ``ring_errors``
by the node                            ring cycles before the response's header is on
                                       ``ring_out_data`` until its second word is there is
                                       discarded whole and sets COLLISION alone. A write or
                                       read at hop count 0 before that window, while the
                                       response waits, sets OVERRUN alone. The response
                                       leaves intact, and a frame whose header arrives with
                                       its last word is taken or forwarded.
response and a frame being forwarded   The response waits until the forwarded frame ends.     ``ring_errors``
                                       This needs a frame behind a read, which the master's
                                       rules exclude.
ring access and a core reset           Performed once or not at all, LOST set if not, and     ``resets``,
                                       settled within the frame spacing however long the      ``reset_ring``
                                       reset lasts: a read is answered with its data, or
                                       with 0 and LOST (section 5.4). An access whose first
                                       word follows the end of the reset is performed.
ring access and a ring reset           Performed at most once, not reported. A read is        ``resets``,
                                       answered with its data before the reset or not at      ``ring_errors``
                                       all. The completion toggle is cleared, not flipped.
STATUS clear and a status event in     Cannot occur. A ring-side bit is set by a header or
one cycle                              by an interrupted crossing, never in the cycle in
                                       which a taken STATUS write ends, and DROPPED is set    none
                                       and cleared by different accesses. The logic would
                                       keep the bit set.
two lane write ports on one            Cannot happen. Each accumulator has at most one        every batch run
accumulator entry                      slot, and in any cycle the four write ports carry
                                       slots 4p to 4p + 3 of one round. The file asserts
                                       one writer per entry after its first reset.
lane write and a read of one entry     Does not occur in the schedule. The write lands at     every batch run
in one cycle                           the end of L4, and the slot's next L1 read follows
                                       one cycle later. The file would return the old
                                       contents.
post read and a lane write of one      Cannot happen. The post reads (R + 7 to R + 22) fall   ``workload``
entry                                  between the pair's last write (R + 6) and the next
                                       pair's first (R + 23).
next pair's header and the current     Separate copies (specification, section 5.6).          ``workload``
pair's state                           Header words load only the next copy.
next pair's results and undrained      The last round waits until the previous pair has       ``drain_stall``
results                                fully drained, so no result is overwritten.
operand beat and the input register    A beat is taken in the same cycle as the held beat     ``workload``,
moving on                              moves on, one beat a cycle. ``op_ready`` is            ``short_seqs``
                                       computed from the next state, so a taken beat
                                       always finds its destination free.
round launch and the staging slot it   The slot is refilled one cycle after the launch at     ``workload``
frees                                  the earliest.
drain beat transfer and the next beat  The output register loads the next beat in the         ``workload``,
                                       cycle in which the held one transfers. While           ``drain_stall``
                                       ``dr_ready`` is 0 the held beat stays and the column
                                       FIFOs fill.
descriptor transfer and a pop of the   Both in one cycle leave the count unchanged. The       ``short_seqs``,
pair-information queue                 push writes the entry after the newest, which is       ``long_batch``
                                       free, and the pop reads the oldest.
``rst_n`` and ``fd_valid``             ``fd_valid`` falls at the pin register of the reset,   ``resets``,
                                       and a descriptor waiting then is discarded.            ``reset_mid_pair``
header words of one pair on the        Sent in a fixed order (8 to 19, then 0 to 7). The      every batch run
header bus                             tile takes them in any order.
either reset and the passing bus       No effect. The bus has no reset and moves every        every run
                                       cycle, and the testbench checks every beat's
                                       latency through all resets.
=====================================  =====================================================  ====================

7 Tile abw_tile
===============

7.1 Ports
---------

The tile's ports are listed in the following table. Inputs are on the north
edge, and the result chain leaves on the south edge. Each input goes straight
into a flop and each output comes straight from a flop, so each path between
the levels is one wire hop and is timed flat at the top.

===================  ====  =====  ====  ==========================================================
Port                 Dir   Width  Edge  Function
===================  ====  =====  ====  ==========================================================
``clk``              in    1      N     core clock
``rst_n``            in    1      N     core reset, pipelined by the top and registered again here
``scan_en``          in    1      N     scan shift enable
``scan_in``          in    2      N     tile scan chain inputs
``scan_out``         out   2      S     tile scan chain outputs, 0 in the RTL
``row_data``         in    64     N     [15:0] q row 0, [31:16] q row 1, [47:32] dO row 0,
                                        [63:48] dO row 1 (local rows)
``col_data``         in    128    N     [16m+15:16m] k of local key m, [64+16m+15:64+16m] v of
                                        local key m (m = 0 to 3)
``ctl_round``        in    1      N     first cycle of a round
``ctl_first``        in    1      N     with ``ctl_round``: round 0, which reads +0
``ctl_last``         in    1      N     with ``ctl_round``: round 63
``ctl_hdr_valid``    in    1      N     header word valid
``ctl_hdr_index``    in    5      N     header word index (section 7.3)
``ctl_hdr_data``     in    64     N     header word
``ctl_tile_row``     in    2      N     static strap, tile row tr (0 is north)
``ctl_tile_col``     in    2      N     static strap, tile column c (0 is west)
``res_in_valid``     in    1      N     result word valid from the north
``res_in_last``      in    1      N     last upstream word of a pair
``res_in_data``      in    64     N     result word from the north
``res_in_ready``     out   1      N     registered ready toward the north
``res_out_valid``    out   1      S     result word valid toward the south
``res_out_last``     out   1      S     last word of a pair from this tile and those north of it
``res_out_data``     out   64     S     result word toward the south
``res_out_ready``    in    1      S     registered ready from the south
===================  ====  =====  ====  ==========================================================

Tile T(tr, c) holds query rows 2tr and 2tr + 1 and keys 4c to 4c + 3. The
straps are tied at the top and registered in the tile. The top ties
``res_in_valid`` of the chain heads (tile row 0) to 0.

7.2 Rounds and headers
----------------------

``ctl_round`` is 1 in the first cycle of a round, and ``row_data`` and
``col_data`` hold that round's operands in that cycle and the three that follow.
The top keeps the following rules, and the tile relies on them:

- ``ctl_round`` pulses are at least 4 cycles apart.
- A pair has 64 rounds. The pulse after a ``ctl_last`` round is a
  ``ctl_first`` round, at least 20 cycles later.
- Pair n's ``ctl_last`` pulse is sent only after pair n - 1 has fully drained,
  that is after all 32 of its drain beats have transferred on ``dr_``.
- The header words of pair n + 1 are presented only in cycles after the one in
  which pair n's ``ctl_first`` pulse is at the port, and the last of them at
  least 4 cycles before pair n + 1's ``ctl_first`` pulse. For the first pair
  after reset the first condition does not apply.

7.3 Header words
----------------

The header of a pair has 20 words of 64 bits, listed in the following table.
The top sends all 20 to all tiles, in any order.

=========  ================================================================
Index      Content
=========  ================================================================
0 to 7     row r = index: [31:0] LSE of row r, [63:32] D of row r (FP32)
8 to 11    query tokens 2w and 2w + 1, w = index - 8: [31:0] entry of token
           2w, [63:32] entry of token 2w + 1
12 to 19   key tokens 2w and 2w + 1, w = index - 12: [31:0] entry of token
           2w, [63:32] entry of token 2w + 1
=========  ================================================================

Token entries are laid out as in the specification, section 3.3. Tile T(tr, c)
keeps words 2tr and 2tr + 1 (LSE and D of its rows), word 8 + tr (its two
query tokens) and words 12 + 2c and 13 + 2c (its four key tokens), and ignores
the rest.

7.4 Result chain
----------------

Each tile sends four result words a pair (specification, section 5.7). The
words of a column travel in the order of the specification, section 5.8, and
``res_out_last`` is 1 on the last word that a tile sends for a pair, which is
its w3. A forwarded upstream word marked last leaves with the marker
cleared.

A sender loads a word into its output register only at the end of a cycle in
which its registered copy of ``res_out_ready`` is 1, and ``res_out_valid`` is
then 1 for one cycle only. The receiver takes each word whose valid is 1,
so there is no stall within a cycle. A receiver holds ``res_in_ready`` at 1
only while all 4 entries of its FIFO will be free at the end of the cycle,
counting the word in its input register. The drain at the top receives from
tile row 3 by the same rule. While a tile is in reset, ``res_out_valid`` and
``res_in_ready`` are 0.
