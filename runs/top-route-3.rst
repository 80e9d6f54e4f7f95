==============================================================
top-route-3: the top rebuilt on the new grid and clock tree
==============================================================

This run built ``serchio_abw`` from synthesis to GDS with the RTL of commit
``2a12055``, the tiles of tile-route-5 and these changes from top-route-2:

- the power grid of commit ``54af556`` (M6 and M7 landing straps, M5 straps
  at 5.4 um, denser M8 and M9, the SRAM's own M5 to M7 straps) and the
  11 x 11 bump lattice at 35 um;
- the clock tree of commit ``41f5cfc`` (SLVT trunk, the tile branch off the
  register trunk, balancing at the slow and fast corners, far leaf groups
  split off, the SRAM on its own branch);
- the chains of rows 0 to 7 entering tile row 0 straight from their pins,
  with those paths false in ``func``;
- repair with 30% slew and 10% capacitance margins and repeaters on nets
  over 150 um.

Synthesis and placement ran at commit ``6691c5c`` with the views of
tile-route-4, in a trial whose routing was stopped once the clock scripts
had improved. The clock tree, routing and finish then ran from that
placement at commit ``41f5cfc`` with the views and GDS of tile-route-5, on
8 threads. The tile abstracts of the two runs differ only in the east edge
of their obstructions (88.151 against 88.128 um), and sign-off's macros
check compares the layout's abstract with the signed-off one, so the
finished database was written to DEF and read back with the tile-route-5
abstract before the final report and the GDS. The first read-back left the
filler cells' supply pins on no net, which sign-off's grid and ir checks
caught (223,402 pins); the second ran the global supply connection after
reading the DEF. A clean build places the top
with the new views from the start and needs no such step.

The ECO stage found no swap: its first path search returned the ``ring_clk``
group's worst path, which met the margin, so it stopped. Run again with the
search sorted by slack, the swaps on the routed top gave incremental worst
slacks that jumped between +2.7 and -754 ps from one swap to the next, so
that result was not used and the database went to sign-off unswapped.
The committed stage keeps the first search, which serves the tile's single
clock group, and the top's ECO stays open.

Sign-off ran three times in full. The first, on the database before the
abstract was rewritten, failed macros (the abstract), crossings (the chain
inputs, now listed as a static crossing) and every check whose pending row
had gone stale. The second failed grid and ir on the fillers' supply pins.
The third, with ``--record``, gave the verdict below. The following table
compares the two runs; the latency and skew are those of ``make
clock-report`` on the final parasitics.

=============================  ====================  =====================
Figure                         top-route-2           top-route-3
=============================  ====================  =====================
Setup WNS, func SS             +9.0 ps               -17.5 ps (32 endpoints)
Flat setup, SS / hold, FF      -5.0 / -8.9 ps        -22.2 / -9.9 ps
Hold WNS, FF                   -8.9 ps (25)          -5.8 ps (6)
Register latency, SS           554 ps                491 ps
Register skew, SS / TT / FF    75.5 / 64.7 / 63.7    52.9 / 46.4 / 44.9 ps
Hold buffers, tree + routing   4,714 + 974           1,232 + 557
Static IR drop, VDD / VSS      2.20% / 2.46%         1.15% / 1.02%
Slew over 320 ps at SS         103 pins, 411 ps      11 pins, 346 ps
Detailed routing               52 min                65 min, 0 violations
Own placed cells               29,146                28,229
Power, workload                165.8 mW              183.8 mW
Wire length                    691,298 um            674,607 um (router)
=============================  ====================  =====================

Setup fails on one port path. ``op_valid`` fans out through an input
buffer tree (44, 26 and 75 loads) to the enables of the input data
registers, and hold repair put three buffers on it for the port's 0 ps
minimum input delay, so the same path must meet its 380 ps input budget
and its hold. Hold fails on six scan hops from the pair-information queue
into the broadcast input registers, flop to flop with no cell between, by
at most 5.8 ps. Both need a buffer ECO with incremental routing, which is
not yet scripted.

The drop maps of the whole sign-off run are shown below, each scaled to
its own worst drop (8.04 mV on VDD, 7.12 mV on VSS, from 0.7 V). The worst
drops are in the north band and along the spine, and the tile rows carry
about half of it.

.. image:: img/top-route-3-ir-VDD.png

.. image:: img/top-route-3-ir-VSS.png

The project's other checks on this run: ``scan-sim``, ``reset-sim``,
``check-floorplan``, ``vt-share`` (SLVT 6.6% of the top's cells) and
``bumps`` pass. ``clock-report`` fails on the top's register skew at SS
only; every tile pin plus the tile's insertion lies within 24 ps of the
register mean at every corner. ``flat-timing`` fails on the setup and hold
figures above and on its proof of the chain-input false path: with the
exception lifted, 16 paths from ``scan_in[0..7]`` to the tiles' first scan
flops are still timed, since case analysis on ``scan_en`` does not disable a
scan flop's scan input arcs.

The final verdict was::

    SIGNOFF OPEN serchio_abw (not signed off): 27 passed; open: slack, electrical
    not applicable: frozen, antenna, rebuilt, faults, record
