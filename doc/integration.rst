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
for example ``make views TILE_RUN=tile-route-4 TOP_RUN=top-route-2``. The
files of each level are listed in the following table.

============================  ===============================================================
File                          Content
============================  ===============================================================
``LEVEL.gds``                 layout, the top's with the tile merged in
``LEVEL.lef``                 abstract
``LEVEL_CORNER.lib``          timing view at ``slow``, ``typical`` and ``fast``, one corner a
                              session, from constraints without a driver on the clock ports
``LEVEL.v``, ``LEVEL.pg.v``   sign-off netlist, without and with supply pins
``LEVEL_TAG.spef``            sign-off parasitics at SS, TT and FF
``LEVEL_MODE_TAG.sdc``        constraints as sign-off applied them, for ``func`` and
                              ``shift`` at each corner
============================  ===============================================================

The tile's abstract and timing views are those that the top was signed off
with. The top's are written from its routed database and sign-off's
parasitics by ``flow/scripts/top_views.tcl``. The SDC files hold each port's
delay against a named register clock pin (``-reference_pin``), so they apply to
the sign-off netlist of the same level. Sign-off writes the same parasitics
for all three corners.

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
``clk``       941 ps (1.0625 GHz)   10 ns        17.66 fF    18.61 fF
``ring_clk``  5 ns (200 MHz)        10 ns        8.74 fF     9.66 fF
============  ====================  ===========  ==========  ============

The pin capacitances come from the top's timing views of run top-route-2.
Both clock pins were timed with a ``BUFx4_ASAP7_75t_L`` driver with a
transition of 0, and the clock-pin slew limit of sign-off is 60 ps at TT.

3.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the macro's registers,
so the chip's tree must reach ``clk`` earlier than the chip registers on the
other end of each port by the macro's mean insertion delay, and ``ring_clk``
earlier than the ring's registers by its own. Any difference between the two
ends counts against the budgets of section 2. The register latencies of run
top-route-2 (``make clock-report``, ``func``, the flow's parasitics) are given
in the following table.

============  ======  ========  =========  ========  =========
Clock         Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  ========  =========  ========  =========
``clk``       SS      522.9     554.4      598.4     75.5
``clk``       TT      409.2     434.6      473.9     64.7
``clk``       FF      345.4     367.5      409.1     63.7
``ring_clk``  SS      144.6     150.6      154.7     10.1
``ring_clk``  TT      108.0     113.3      117.1     9.0
``ring_clk``  FF      87.4      92.2       96.0      8.6
============  ======  ========  =========  ========  =========

The top's timing views (``make views`` on run top-route-2) carry different
clock-tree arcs for ``clk``, as given in the following table. They do not
bound the register latencies above, and the difference is open (section 9).
A chip timed with the views alone must take the insertion delay from the
table above until it is resolved.

======  ===========================  ===========================
Corner  ``clk`` rise, min/max (ps)   ``ring_clk`` rise, min/max
======  ===========================  ===========================
SS      290.3 / 330.2                121.3 / 136.7
TT      237.0 / 271.8                93.1 / 106.1
FF      203.5 / 404.8                77.2 / 88.9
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
reset. A ring reset clears the ring-side status bits and leaves an access
that it caught performed at most once and unreported, so the master must read
the register back. The passing bus has no reset and is stopped by neither.

5 Scan
======

The macro has 9 full-scan chains on its west edge. The chains of rows 0 to 7
pass through the four tiles of one column, north to south, and in run
top-route-2 each enters its first tile through a top flop. The lengths of run top-route-2 (tiles of tile-route-4) are given in the
following table.

=====  ============  ==========  ===========  =========
Chain  Clock         Top flops   Tile flops   Length
=====  ============  ==========  ===========  =========
0      ``clk``       724         4 x 1,924    8,420
1      ``clk``       723         4 x 1,925    8,423
2      ``clk``       722         4 x 1,924    8,418
3      ``clk``       723         4 x 1,925    8,423
4      ``clk``       723         4 x 1,924    8,419
5      ``clk``       722         4 x 1,925    8,422
6      ``clk``       723         4 x 1,924    8,419
7      ``clk``       723         4 x 1,925    8,423
8      ``ring_clk``  133         \-           133
=====  ============  ==========  ===========  =========

Chain c enters on ``scan_in[c]`` and leaves on ``scan_out[c]``. To shift,
``scan_en`` is held at 1 and both clocks run at 10 ns, as in the ``shift``
constraints. ``scan_en`` is also the test enable of every clock gate, so
gated registers shift as well. A full load takes 8,423 shift cycles. The
chain order is in ``scan_chains.txt`` of each level's results, and
``make scan-sim`` shifts random patterns through every chain of the final
netlists. The chains are stitched after placement, so the RTL ties
``scan_out`` low.

6 Configuration ring
====================

The macro is one node of the core's register ring (interface document,
sections 4 to 6). The master must keep the following rules:

- Frames to this node start at least 16 ring cycles apart.
- Only one read is outstanding on the whole ring, and the master sends no
  frame until its response has returned.
- Valid is continuous within a frame and low for at least one cycle between
  frames.
- OFFSET, CONTROL and SEQ_COUNT are written only while STATUS.BUSY is 0. A
  refused access sets STATUS.DROPPED.
- After a ring reset, and when STATUS.LOST is set, the master reads back the
  register that it last accessed.

A write or read takes about 30 ns through the crossing, and about 40 ns when
both synchronizers resolve a cycle late. A node forwards each frame in 2 ring
cycles and never stalls the ring.

7 Power
=======

The macro has one supply, ``VDD`` and ``VSS``, on at all times. The top's grid
has its straps on M8 and M9 and reaches each tile's supply pins on M5. The
chip feeds it from bumps on a 50 um grid for each rail, each bump given to
sign-off as the feed points on the M9 straps under its 16 um pad
(``signoff/serchio_abw.bumps.toml``, generated from the grid and checked by
``make bumps``). The static drop limit of 2% a rail is shared as given in the
following table.

==================  =========  ====================================  ===================
Part                Share      Measured                              Run
==================  =========  ====================================  ===================
top, bumps to tile  1.6%       2.20% on VDD, 2.46% on VSS            top-route-2
supply pins
tile                0.4%       0.23%                                 tile-route-4
==================  =========  ====================================  ===================

The drop analysis of the top uses 3 mW for the offset-table SRAM. The power of the workload (one pair every
272 cycles, sustained) is given in section 8.

8 Release figures
=================

The following table gives the figures of the latest recorded runs. Each is
replaced with the release run's figure at release.

================================  ===================================  ==================================
Figure                            Value                                Run
================================  ===================================  ==================================
Sign-off verdict, tile            OPEN                                 tile-route-4
Sign-off verdict, top             FAIL                                 top-route-2
Setup WNS, tile, func SS          +9.6 ps                              tile-route-4, sign-off
Hold WNS, tile                    +6.3 ps                              tile-route-4, sign-off
Setup WNS, top, func SS           +9.0 ps                              top-route-2, sign-off
Hold WNS, top                     -8.9 ps at FF (25 endpoints)         top-route-2, sign-off
Flat timing                       setup -5.0 ps, hold -8.9 ps          top-route-2, ``make flat-timing``
Accumulator-file ports            worst +17.7 ps (write port 0)        tile-route-4, ``make acc-ports``
Power, workload                   165.8 mW (tiles 149.3 mW)            top-route-2, sign-off
Power, tile alone                 8.96 mW                              tile-route-4, sign-off
Static IR drop                    2.20% VDD, 2.46% VSS; tile 0.23%     top-route-2, tile-route-4
DRC                               tile clean; top 1,175 M6.W.2         tile-route-4, top-route-2
Placed cells                      485,178 (16 x 28,502 + 29,146)       tile-route-4, top-route-2
Die                               384.48 x 380.70 um                   top-route-2, sign-off
Wire length, top                  691,298 um                           top-route-2, sign-off
Pair rate, passing latency        272 cycles, 2 cycles                 top-route-2, bench
================================  ===================================  ==================================

9 Open items
============

The failed checks of the top (run top-route-2) are listed below, each with
the fix that the pending list plans:

- IR drop of 2.20% on VDD and 2.46% on VSS against 1.6%, worst in the north
  band and at the SRAM. It needs a new power grid and bump plan.
- 1,175 DRC markers of M6.W.2, from the via stacks between the M5 and M8
  straps. It needs narrower M8 straps where they land on M5, or M6 and M7
  straps in the stack.
- Hold of -8.9 ps at FF on 25 endpoints (scan inputs of the pair-information
  queue) and -2.9 ps at TT on one.
- Clock-pin slew of 162.6 ps at TT on 9 of 5,898 pins.
- 103 pins over the 320 ps slew limit at SS, on long nets in the north band.
- Equivalence and RTL checks on the 8 tile scan inputs that the stitching
  connects to top flops.
- Gate-level simulation, in which the accumulator file's single-writer
  assertion fires before the top's reset reaches the tiles.

The tile's RTL check is pending on three registers that synthesis removed as
constant. Three RTL changes with reasons are due at the next rebuild: the
tile's constant slot and exp2 table bits, the pair-information queue's write
enable, and the single-writer assertion. Beyond these:

- Register skew fails the project's clock report at both levels (tile
  68.1 ps, top 75.5 ps, against 47 ps).
- Flat timing misses setup by 5.0 ps on 2 endpoints and hold by 8.9 ps on 32.
- The tile's hold repair adds 1,915 buffers, mostly on scan paths, and its
  chains do not follow clock groups yet.
- The engine has 13% more placed cells than planned.
- The top's timing views do not bound the register latency of ``clk``
  (section 3.2).
- The top's SDC drives its clock ports in every mode, so ``top_views.tcl``
  drops the clock ports from ``set_driving_cell`` while the SDC is read.
- The timing views of both levels are written from the flow's constraints,
  which keep every scan arc, rather than from ``func`` or ``shift``.
