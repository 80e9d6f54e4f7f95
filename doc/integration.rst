=============================
Serchio-ABW integration guide
=============================

``serchio_abw`` is a hard macro of 384.48 x 380.70 um in ASAP7, signed off at
941 ps (1.0625 GHz) at SS (0.63 V, 100 C) with hold at TT and FF. It sits
between the attention core's shared operand buffer on its north edge and the
tensor engine on its south edge, passes the neighbor's gradient-reduction bus
from west to east and joins the core's configuration ring on its west edge.
The specification and the interface document define its function. This guide
gives what the chip must provide around the macro and lists the views that
are handed off.

1 Views
=======

``make views`` writes the hand-off views of both levels into ``build/views``
(``VIEWS=`` selects another folder) with a ``manifest.csv`` that names, for
each file, the database or sign-off output it was copied or written from, the
run, the sign-off verdict, the commit and the sha256. The target fails when a
database is not the one that a sign-off run judged. The runs must be named,
for example ``make views TILE_RUN=tile-route-9 TOP_RUN=top-route-7b``. The
files of each level are listed in the following table.

=================================  ===============================================================
File                               Content
=================================  ===============================================================
``LEVEL.gds``                      layout, the top's with the tile merged in
``LEVEL.lef``                      abstract
``abw_tile_CORNER.lib``            the tile's timing view at ``slow``, ``typical`` and ``fast``,
                                   one corner a session, with the scan arcs of both modes
``serchio_abw_MODE_CORNER.lib``    the top's timing view for ``func`` and for ``shift`` at each
                                   corner, one mode and corner a session
``LEVEL.v``, ``LEVEL.pg.v``        sign-off netlist, without and with supply pins
``LEVEL_TAG.spef``                 sign-off parasitics at SS, TT and FF
``LEVEL_MODE_TAG.sdc``             constraints as sign-off applied them, for ``func`` and
                                   ``shift`` at each corner
=================================  ===============================================================

The tile's abstract and timing views are those that the top was signed off
with. They are written from the flow's constraints, which leave ``scan_en``
free, so they carry the arcs of both modes. The top's are written from its
routed database and sign-off's parasitics by ``flow/scripts/top_views.tcl``,
under each mode's constraints and case analysis. The ``func`` view has no arcs
on ``scan_en`` and ``scan_in[0..7]``, while the ``shift`` view keeps those of
``scan_in``. Arcs that the library's scan flops do not condition on their scan
enable stand in both views (``scan_in[8]`` in ``func``, the function inputs in
``shift``). Every view is written without a driver on the clock ports. The SDC
files hold each port's delay against a named register clock pin
(``-reference_pin``), so they apply to the sign-off netlist of the same level.
Sign-off writes the same parasitics for all three corners.

2 Pins and budgets
==================

The pin groups and their budgets are given by edge in the following table. A
budget is the external input or output delay in ``func``, counted from the
mean clock arrival at the macro's own registers. In ``shift`` every port has
4 ns, 40% of the 10 ns period. Inputs were timed with a ``BUFx4_ASAP7_75t_L``
driver and outputs with 5 fF of load, which the chip must not exceed.

=======  =====  ===========================================  ============  ==========
Edge     Pins   Ports                                        Clock         Budget
=======  =====  ===========================================  ============  ==========
north    326    ``op_``, ``fd_``, ``rst_n``                  ``clk``       380 ps
north           ``clk``                                      \-            \-
south    130    ``dr_``                                      ``clk``       420 ps
west     328    ``gr_in_``                                   ``clk``       470 ps
west            ``ring_``, ``ring_rst_n``                    ``ring_clk``  2 ns
west            ``scan_en``, ``scan_in[7:0]``,               ``clk``       380 ps
                ``scan_out[7:0]``
west            ``scan_in[8]``, ``scan_out[8]``              ``ring_clk``  380 ps
west            ``ring_clk``                                 \-            \-
east     273    ``gr_out_``, each level with its ``gr_in_``  ``clk``       470 ps
=======  =====  ===========================================  ============  ==========

The north and south pins are on M5, and the ``gr_`` pins are on M4 and M6 at
the height of the spine. ``ring_`` and ``scan_`` are clear of the SRAM in the
west band. No input of ``op_``, ``fd_`` or ``dr_`` reaches an output without
a flop.

3 Clocks
========

3.1 Periods
-----------

The two clocks are asynchronous to each other and are given in the following
table. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.

============  ====================  ===========  ==========  ============
Port          ``func``              ``shift``    Pin (SS)    Pin (FF)
============  ====================  ===========  ==========  ============
``clk``       941 ps (1.0625 GHz)   10 ns        17.06 fF    17.56 fF
``ring_clk``  5 ns (200 MHz)        10 ns        10.15 fF    11.15 fF
============  ====================  ===========  ==========  ============

The pin capacitances come from the top's timing views of run top-route-7b.
Both clock pins were timed with a ``BUFx4_ASAP7_75t_L`` driver with a
transition of 0, and the clock-pin slew limit of sign-off is 60 ps at TT.

3.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the macro's registers,
so the chip's tree must reach ``clk`` earlier than the chip registers on the
other end of each port by the macro's mean insertion delay, and ``ring_clk``
earlier than the ring's registers by its own. Any difference between the two
ends counts against the budgets of section 2. The register latencies of run
top-route-7b, the release run (``make clock-report``, ``func``, the flow's
final parasitics), are given in the following table.

============  ======  ========  =========  ========  =========
Clock         Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  ========  =========  ========  =========
``clk``       SS      568.2     588.6      610.3     42.1
``clk``       TT      452.8     467.9      487.6     34.8
``clk``       FF      380.7     404.3      430.5     49.8
``ring_clk``  SS      134.6     140.3      146.7     12.1
``ring_clk``  TT      102.9     108.9      115.7     12.8
``ring_clk``  FF      86.4      92.9       100.5     14.1
============  ======  ========  =========  ========  =========

The top's timing views of run top-route-7b (``make views``) carry the
clock-tree arcs given in the following table, rise values. Each is the
earliest or latest register latency of its clock without a driver on the
clock port, the tiles' registers counted at their clock pin plus their own
view's tree arcs, so the arcs reach below and above the top's own registers
in the table above. The clock report's figures include the port's
``BUFx4_ASAP7_75t_L`` driver.

======  ===========================  ===========================
Corner  ``clk`` rise, min/max (ps)   ``ring_clk`` rise, min/max
======  ===========================  ===========================
SS      526.0 / 598.0                114.3 / 125.8
TT      421.2 / 476.5                90.5 / 102.9
FF      358.8 / 419.8                78.2 / 92.0
======  ===========================  ===========================

4 Reset
=======

Both resets are synchronous and active low, so each clock must run while its
reset is held. The minimum lengths are given in the following table and are
derived in the specification, section 7.3.

==============  ============  ===================  ======================================
Reset           Clock         Minimum low          Outputs held at 0
==============  ============  ===================  ======================================
``rst_n``       ``clk``       64 core cycles       ``op_ready``, ``fd_valid``,
                                                   ``dr_valid`` from the 8th rising edge
``ring_rst_n``  ``ring_clk``  16 ring cycles       ``ring_out_valid`` from the 3rd edge
==============  ============  ===================  ======================================

The resets can be applied alone or together. At power-up
both are held for their minimum lengths with both clocks running. ``rst_n``
is the attention core's reset. The shared operand buffer and the tensor engine
must be reset with it and must discard every descriptor, operand beat and
drain beat in flight, because the engine takes the next beat on ``op_`` as
beat 0 of its first descriptor. The outputs can stay 0 for up to 8 cycles
after ``rst_n`` is released. STATUS.CORE_RESET is set when the core leaves
reset. A core reset leaves each ring access performed once or not at all,
with STATUS.LOST set if not, and the node settles each access within the
frame spacing however long the reset lasts, so every read is answered (with
0 if it was not performed) and no frame that keeps the rules of section 6 is
discarded. A ring reset clears the ring-side status bits and leaves an access
that it caught performed at most once and unreported, so the master must read
the register back; for a START, STATUS.BUSY at 1, or the batch's descriptors
on ``fd_``, show that it was accepted. The passing bus has no reset and is
stopped by neither.

5 Scan
======

The macro has 9 full-scan chains on its west edge. The chains of rows 0 to 7
pass through the four tiles of one column, north to south, entering the first
tile straight from their input pins. The lengths of run top-route-7b (tiles of
tile-route-9), which ``make scan-sim`` shifted through, are given in the
following table.

=====  ============  ==========  ===========  =========
Chain  Clock         Top flops   Tile flops   Length
=====  ============  ==========  ===========  =========
0      ``clk``       722         4 x 1,922    8,410
1      ``clk``       721         4 x 1,923    8,413
2      ``clk``       720         4 x 1,922    8,408
3      ``clk``       721         4 x 1,923    8,413
4      ``clk``       721         4 x 1,922    8,409
5      ``clk``       720         4 x 1,923    8,412
6      ``clk``       721         4 x 1,922    8,409
7      ``clk``       721         4 x 1,923    8,413
8      ``ring_clk``  133         \-           133
=====  ============  ==========  ===========  =========

Chain c enters on ``scan_in[c]`` and leaves on ``scan_out[c]``. To shift,
``scan_en`` is held at 1 and both clocks run at 10 ns, as in the ``shift``
constraints. ``scan_en`` is also the test enable of every clock gate, so
gated registers shift as well. A full load takes 8,413 shift cycles. The
chain order is in ``scan_chains.txt`` of each level's results, and
``make scan-sim`` shifts random patterns through every chain of the final
netlists. The chains are stitched after placement, so the RTL ties
``scan_out`` low.

6 Configuration ring
====================

The macro is one node of the core's register ring (interface document,
sections 4 to 6). The master must keep the following rules:

- Frames to this node start at least 16 ring cycles apart at the ``func``
  clock periods.
- Only one read is outstanding on the whole ring, and the master sends no
  frame until its response has returned.
- Valid is continuous within a frame and low for at least one cycle between
  frames.
- OFFSET, CONTROL and SEQ_COUNT are written only while STATUS.BUSY is 0. A
  refused access sets STATUS.DROPPED.
- After a ring reset the master reads back the register that it last
  accessed. For a START, STATUS.BUSY at 1, or the batch's descriptors on
  ``fd_``, show that it was accepted.
- Several accesses can meet one core reset, and each that is not performed
  sets STATUS.LOST, which stays set until cleared. The master therefore
  keeps the accesses that it has sent since its last STATUS read that showed
  LOST at 0. When a STATUS read shows LOST at 1, it clears LOST, reads back
  each register written since then and writes again each that differs, and
  repeats each read answered with 0. A START counts as accepted only where
  STATUS.BUSY or descriptors on ``fd_`` show it, and STATUS.CORE_RESET at 1
  also shows that SEQ_COUNT and PAIR_COUNT were cleared.

A write or read takes about 30 ns through the crossing, and 40 ns when both
synchronizers resolve a cycle late. A read's response has left the node by
the end of ring cycle 16, counting the read's header as cycle 0, also when a
core reset meets the read. A node forwards each frame in 2 ring cycles and
never stalls the ring.

7 Power
=======

The macro has one supply, ``VDD`` and ``VSS``, on at all times. The top's grid
is a mesh of M8 and M9 straps with M6 and M7 landing straps that reach each
tile's supply pins on M5 (specification, section 9.6). The chip feeds it from
121 bumps on a 35 um checkerboard, 61 for VDD and 60 for VSS, each given to
sign-off as the feed points on the M9 straps under its pad
(``signoff/serchio_abw.bumps.toml``, generated from the grid and checked by
``make bumps``). The static drop limit of 2% a rail is shared as given in the
following table.

==================  =========  ====================================  ===================
Part                Share      Measured                              Run
==================  =========  ====================================  ===================
top, bumps to tile  1.6%       1.18%                                 top-route-7b
supply pins
tile                0.4%       0.22%                                 tile-route-9
==================  =========  ====================================  ===================

The drop analysis of the top uses 3 mW for the offset-table SRAM. The power of the workload (one pair every
272 cycles, sustained) is given in section 8.

8 Release figures
=================

Release 1.5 is the run recorded in the run record (tile-route-9 and
top-route-7b, with the flow files of commit ``1970314`` and the RTL of commit
``d90d61d``). Both levels signed off. The project's clock report finds the
top's register skew at FF 2.8 ps over its limit (section 9). Figures that
rest on the SRAM's paths are estimates, since sign-off times the SRAM from
its typical view alone, derated by 10%. The figures are given in the
following table.

================================  ============================================  ==================================
Figure                            Value                                         Run
================================  ============================================  ==================================
Sign-off verdict, tile            PASS                                          tile-route-9
Sign-off verdict, top             PASS                                          top-route-7b
Setup WNS, tile, func SS          +4.0 ps                                       tile-route-9, sign-off
Hold WNS, tile, FF                +6.8 ps                                       tile-route-9, sign-off
Setup WNS, top, func SS           +5.5 ps (estimate)                            top-route-7b, sign-off
Hold WNS, top, FF                 +3.3 ps (estimate)                            top-route-7b, sign-off
Hold WNS, top, TT                 +7.1 ps (estimate)                            top-route-7b, sign-off
Flat timing                       setup +4.0 SS; hold +8.5 TT, +3.0 FF (est.)   top-route-7b, ``make flat-timing``
Register skew, top                42.1 ps SS, 34.8 ps TT, 49.8 ps FF            top-route-7b, ``make clock-report``
Tile clock offsets                -19.8 to +8.4 ps at SS, TT and FF             top-route-7b, ``make clock-report``
Accumulator-file ports            worst +45.1 ps setup, +43.7 ps hold           tile-route-9, ``make acc-ports``
Power, workload                   165.0 mW                                      top-route-7b, sign-off
Power, tile alone                 8.70 mW                                       tile-route-9, sign-off
Static IR drop                    1.18%; tile 0.22%                             top-route-7b, tile-route-9
DRC                               clean at both levels                          tile-route-9, top-route-7b
Placed cells                      463,851 (16 x 27,314 + 26,827)                tile-route-9, top-route-7b
Die                               384.48 x 380.70 um                            top-route-7b, sign-off
Wire length, top                  676,212 um                                    top-route-7b, sign-off
Pair rate, passing latency        272 cycles, 2 cycles                          top-route-7b, bench
================================  ============================================  ==================================

9 Open items
============

Both levels sign off. Two figures stand against the specification's targets:

- The top's register skew at FF is 49.8 ps against 47.0 (5% of the period);
  it is listed in the project's pending list with its cause. The ports'
  budgets count from the mean register arrival (section 3.2), which this
  skew does not move.
- Hold from ``op_valid`` and ``op_data`` into the broadcast's input
  registers is +3.3 ps at FF at sign-off and +3.0 ps in flat timing, less
  than the layout's own +4 ps target. The constraints let every input
  change at the reference edge itself (an input hold of 0), so a chip whose
  operand buffer holds these inputs for 0 ps after that edge at FF has that
  much margin and no more.

Beyond sign-off:

- The tile's timing views are written from the flow's constraints, which
  keep every scan arc, rather than one for each mode. The top was signed off
  with them, and a chip that reads them times the tiles' scan inputs in
  ``func`` too.
