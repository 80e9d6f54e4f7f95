======================================================================
Release run 1.3: tile-route-7 and top-route-6, with trial tile-route-8
======================================================================

Release 1.3 rebuilds the whole engine from synthesis on a new machine, with
the flow of commits ``9736d04`` to ``406a0a2``. Run tile-route-7 is the tile
and top-route-6 the top, built on tile-route-7's views. Run tile-route-8 is
a trial of the tile with a smaller hold margin, built to its GDS and signed
off, which the top does not use. Both levels were built on 6 or 8 threads
(``NUM_CORES``), with other runs beside them.

1 Steps and durations
=====================

The following table gives each step with the commit of its inputs.

=================================================  ===========  ===========================================
Step                                               Commit       Wall time
=================================================  ===========  ===========================================
tile, synthesis to views (tile-route-7)            ``9736d04``  71 min
tile sign-off (``--record``)                       ``9736d04``  14 min on 3 jobs
top, synthesis to GDS (top-route-6)                ``9736d04``  115 min, about 60 of them detailed routing
top, GDS stage again with the SRAM-branch ECO      ``406a0a2``  24 min
top sign-off (``--record``)                        ``406a0a2``  37 min on 10 jobs
tile-route-8 from the tile's placement to GDS      ``9736d04``  about 80 min, in a second work tree
=================================================  ===========  ===========================================

The flow's routing steps named ``do-grt`` ahead of ``do-route``, which runs
global routing again, so both levels routed globally twice in these runs.
The list no longer names it (commit ``5f0bd95``).

2 Causes and fixes
==================

2.1 Hold margins
----------------

Both levels repair hold after the clock tree and after global routing to
``HOLD_SLACK_MARGIN`` = 10 ps beyond the SDC's 8 ps hold uncertainty, and
up to release 1.2 the top's input ports had another 16 ps in the flow's SDC.
``make hold-gap`` (``flow/scripts/hold_gap.tcl``) now measures the margin's
cause: it times every hold endpoint of a level in sign-off's own layout and
parasitics and in three views of the flow (its extraction, its global-route
estimate on ``5_1_grt.odb`` and its placement estimate after the tree on
``4_cts.odb``), and gives the spread of each view's slack over sign-off's
at the endpoints under 60 ps. The following table gives the tile's figures
on tile-route-7, in ps, where a positive gap is the flow's optimism.

===========================  ===========  ===========  ===========  ===========
View, corner                 Worst gap    1% over      5% over      Median
===========================  ===========  ===========  ===========  ===========
extraction, FF               0.0          0.0          0.0          0.0
global route, FF             9.0          6.0          4.0          0.6
after the tree, FF           18.7         7.8          4.0          0.0
extraction, TT               0.0          0.0          0.0          0.0
global route, TT             13.1         6.7          4.2          1.0
after the tree, TT           21.0         7.6          3.0          0.1
===========================  ===========  ===========  ===========  ===========

Sign-off reads the flow's own ``6_final.spef``, so the extraction's gap is
nil, and the margin has to cover the estimates at the two repairs. At FF the
global-route estimate was at most 5.8 ps optimistic among the endpoints that
it left under 15 ps, and at most 9.0 ps anywhere, so the tile keeps its
10 ps. Both modes gave the same figures.

At the top the same measurement on top-route-6 read the global-route
estimate up to 51.5 ps optimistic at FF (19.6 ps at the 1% point, 12.0 ps at
the 5% point) and 51.2 ps at TT (24.1 and 12.3 ps). The routed ECO moved 27
buffers of the register and tile trees and 5 of the SRAM's branch to another
Vt after global routing, so the top's gap holds those clock moves as well as
the estimate's, and a margin sized from it would be buffers for the ECO's
changes. The top keeps 10 ps, and the ECO's hold swaps mend the rest: its
hold at sign-off is +2.5 ps at FF.

Trial tile-route-8 took the margin down to 4 ps, the 5% point of the
global-route gap at FF. Its hold repair put in 556 cells against 727, its
flow's final hold was +1.1 ps at FF, and sign-off passed 26 checks with
hold at +1.08 ps at FF. Its ``record`` check compared against the figures of
release 1.2 in its own work tree and failed on power alone, and ``lock`` did
not apply there. The margin sits
below the measured gap of some endpoints, and the release keeps 10 ps, since
a top on tile-route-8's views would have meant a second top build.

2.2 Two port references
-----------------------

Flat timing read the top's SDC on the flat netlist, where
``at_mean_arrival`` counted the tiles' registers into the mean clock arrival
and so chose another reference register than the top's sign-off, its flow
and its timing views, which see the tiles as views. That gap (12 ps of hold
at FF in top-route-4, 6.4 ps of setup at SS in top-route-5) was why the
flow's SDC gave the top's inputs 16 ps more hold and the ECO gave paths from
input ports a 12 ps setup target. Flat timing now defines
``top_mean_arrival``, which takes the mean of the top's own registers only
and picks the register nearest it as ``at_mean_arrival`` does, and the SDC
calls it where it is defined (commit ``9736d04``). Flat timing's report names
the reference and both register counts. The flow's SDC lost its 16 ps, and
the ECO's port target is its internal one, 4 ps.

Hold cells on paths from input ports at the top went from about 2,000 in
top-route-5 to 780 in top-route-6 (after global routing), with the delay
cells of section 2.3 in the same run.

2.3 Delay cells barred
----------------------

The platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` also bars
``HB1xp67`` to ``HB4xp67``. ``flow/scripts/delay_cells.tcl`` frees them for
every call of ``repair_timing_helper``, after the tree from the project's
hook and at global routing as the step's ``PRE_GLOBAL_ROUTE_TCL``, since the
flow's global-route script sets ``DONT_USE_CELLS`` again before its repair.
Synthesis, placement and slew repair keep them barred. The resizer chose
``HB4xp67_ASAP7_75t_R`` for every hold fix at the tile and for all but 98 at
the top. A delay cell mends an endpoint that took up to four ``BUFx2``
before, but an endpoint still takes one cell, so the count fell where
endpoints had taken several, as the following table shows (database counts
of cells named ``hold*``).

=============================  ================  ================
Level and step                 Release 1.2       Release 1.3
=============================  ================  ================
tile, after the tree           654               661
tile, after global route       806               727
top, after the tree            4,286             1,862
top, after global route        5,650             2,386
=============================  ================  ================

2.4 Tile clock power
--------------------

The tile's leaf balancing (``flow/scripts/tile_clock_balance.tcl``) added a
``BUFx24`` for each step of about 30 ps that a leaf lay early, 113 of them
in tile-route-5 (0.96 mW of the tile's 9.92). Each balancing buffer now is
the weakest of ``BUFx2`` to ``BUFx24`` whose delay leaves no leaf more than
5 ps past the target, with the clock pins' slew under 45 ps at SS, and
``BUFx24`` only where no smaller one fits. tile-route-7 has 120 balancing
buffers, 87 of them ``BUFx2``, and the leaves lie within 251.5 to 276.7 ps
at SS after balancing (placement estimate). ``make clock-power``
(``flow/scripts/clock_power.py``) splits sign-off's clock power into parts,
as the following table gives for tile-route-7 (workload ``tile_schedule``,
TT).

========================  ======  =========  =========  ================
Part                      Cells   Power, mW  Of clock   Of the tile
========================  ======  =========  =========  ================
tree buffers              498     2.146      73.0%      24.7%
tree dummy loads          305     0.119      4.1%       1.4%
balancing buffers         120     0.326      11.1%      3.7%
clock gates               83      0.082      2.8%       0.9%
register clock pins       3,845   0.265      9.0%       3.0%
clock in all              1,006   2.938      100%       33.7%
========================  ======  =========  =========  ================

A row holds its cells' internal and leakage power and the switching power of
the nets that they drive, less the register clock pins' share, which the
last row holds. Of the 3,845 registers, 3,626 (94.3%) sit behind one of the
83 clock gates, whose enables are on for 22.5% of the workload's cycles,
weighted by register count. The largest gates hold 207 and 136 registers of
the mask slots (enabled 0.4% of cycles) and 192 operand registers (31.4%).
The tile's power fell from 9.92 to 8.70 mW, and its clock from 4.08 to
2.94 mW. The tree's own ``BUFx24`` buffers are now most of the clock.

2.5 Hold cells by path class
----------------------------

``make hold-cells`` (``flow/scripts/hold_cells.py``) sorts each level's hold
cells by the path that the chain of buffers around them serves: from an input
port, at a tile's pins, ending at scan inputs only, or else function. Release
1.2's databases did not move to this machine, so its figures are the totals
of section 2.3. The following table gives this build's figures after global
routing, which the final databases keep.

================  ==============  ==============  ==============
Class             tile-route-7    tile-route-8    top-route-6
================  ==============  ==============  ==============
input port        329             325             780
tile interface    \-              \-              19
scan shift        97              34              343
function          301             197             1,244
in all            727             556             2,386
================  ==============  ==============  ==============

The tile's input-port cells do not follow the margin. The tile's inputs
arrive no earlier than 25 ps after its reference register's clock, and the
registers that capture them lie up to 16 ps later at FF (the operand
registers behind their clock gate), so with the 8 ps of uncertainty and 5 ps
of hold time a path with one buffer reads about +10 ps, and the repair puts a
delay cell on each. Most function cells at both levels sit between two
registers with no logic between them.

2.6 The top's register latency
------------------------------

The top's registers lie at 519 to 561 ps at SS after the ECO's trim in
top-route-6 (554 ps in release 1.2), set by the tile branch (the tile's
insertion delay is 214.5 ps at SS in its view). It was not shortened in
this release: the hold and power targets were met without it.

The SRAM's branch led the registers by 221 ps at SS, so seven of its read
paths missed hold at SS by up to 9.2 ps in sign-off of the first GDS stage,
with no cell on the path for the ECO to swap. The ECO now moves the
branch's own buffers one Vt step slower, nearest the SRAM first, while the
SRAM's input hold and its read setup keep their targets (commit
``406a0a2``). Five swaps from SLVT to LVT took the read hold to +6.3 ps in
the ECO's session.

3 Sign-off
==========

The verdicts were::

    SIGNOFF PASS abw_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS serchio_abw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv`` (``--record``).
The first top sign-off, on the GDS stage before commit ``406a0a2``, failed
``slack`` alone (the SRAM's read hold at SS, section 2.6) and was stopped.
The following table gives the figures of both levels from their reports.

================================  =============================  ==========================================
Figure                            tile-route-7                   top-route-6
================================  =============================  ==========================================
Setup WNS                         +4.0 ps SS                     +14.7 ps SS, +113.0 ps TT, +168.2 ps FF
Hold WNS, func and shift          +8.4 ps SS, +9.3 TT, +6.8 FF   +6.3 ps SS, +10.5 ps TT, +2.5 ps FF
Register latency, clock skew      231.1 ps at SS, 27.6 ps        540.0 ps at SS, 42.7 ps
Clock-pin slew, TT                30.5 ps                        29.2 ps
Placed cells, cell area           27,314, 3,998.2 um2            26,449, 4,590.0 um2
Power, workload                   8.70 mW (clock 2.94 mW)        163.4 mW (clock 9.2 mW, macros 145.3 mW)
Static IR drop                    0.22%                          1.17%
DRC, router violations            0, 0                           0, 0
Mutants, control mutants          30 of 30, 20 of 20             29 of 30, 18 of 20
Line and branch coverage          98.9%, 98.6%                   99.4%, 99.2%
================================  =============================  ==========================================

The top's worst hold path at FF, +2.5 ps, runs from
``u_broadcast.input_data[249]`` to ``u_broadcast.header_lse[249]`` with no
cell between the registers, which the ECO's swaps cannot lengthen.

4 Project checks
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
                               of 8,408 to 8,413 and 131
``check-floorplan``    pass    0 violations
``vt-share``           pass    SLVT 15.35% of the tile's cells, 6.66% of the top's
``clock-report``       pass    top registers 42.0 / 41.1 / 42.7 ps at SS / TT /
                               FF; tiles -19.4 to +15.6 ps from the register
                               mean over the three corners
``flat-timing``        pass    setup +4.0 ps at SS; hold +10.5 ps at TT, +2.5 ps
                               at FF, in both modes; chain-input proof passes
                               (func 8 of 8 held, shift 8 of 8 live); port
                               reference the register nearest the mean of the
                               top's 5,768 registers
``acc-ports``          pass    worst +45.1 ps setup, +43.7 ps hold, no exception
                               on the file
``hold-cells``         done    tile 727, top 2,386 (section 2.5)
``hold-gap``           done    section 2.1
``clock-power``        done    section 2.4; top clock 9.2 mW, of which 4.9 mW
                               tree buffers and 2.1 mW balancing buffers
=====================  ======  ====================================================

``make views`` wrote the hand-off views of both levels, 35 files with their
manifest.

5 Targets of release 1.3
========================

The following table sets each target of release 1.3 against its result.

==================================  ========================  =============================  ========
Target                              Limit                     Release 1.3                    Result
==================================  ========================  =============================  ========
Hold cells, top                     at most 2,825             2,386                          met
Hold cells, tile                    at most 403               727 (trial tile-route-8: 556)  missed
Engine power, workload              at most 175.2 mW          163.4 mW                       met
Tile power, full rate               at most 9.42 mW           8.70 mW                        met
Placed cells, engine                about 430,000, recorded   463,473 (16 x 27,314 + 26,449) recorded
Sign-off, both levels, both modes   PASS                      PASS                           met
Die area                            frozen outlines           384.48 x 380.70 um,            met
                                                              tile 88.56 x 73.44 um
Flat timing, clock report, checks   pass                      pass                           met
SLVT share                          at most 32% a level       15.35% tile, 6.66% top         met
Static IR drop                      1.6% top, 0.4% tile       1.17%, 0.22%                   met
==================================  ========================  =============================  ========

The engine's placed cells fell by 4,456 against release 1.2, without any
change of function: the top has 3,496 fewer (3,264 of them hold cells) and
a tile 60 fewer.

6 What failed or was not run
============================

- The tile's hold cells miss their target. Two attempts were made, the
  delay cells in every repair (727) and a 4 ps margin (tile-route-8, 556);
  the item stands in ``signoff/pending`` with its cause (section 2.5).
- The first top sign-off failed ``slack`` on the SRAM's read hold at SS and
  was stopped before its end; the GDS stage ran again with the ECO of commit
  ``406a0a2`` and the second sign-off passed.
- ``make signoff`` was not run as a whole. Each of its steps ran on its own
  on the same databases, as listed above; ``signoff-tile`` ran before the
  top's ECO change, which does not touch the tile.
- Release 1.2's databases were not on this machine, so the classes of its
  hold cells were not counted, and the before figures are its totals.
- The top's register latency (section 2.6) was not shortened.
- tile-route-8's ``record`` check failed in its own work tree, which held
  release 1.2's figures; its other 26 checks passed. The release does not
  use it.
