======================================================
Release run: tile-route-6 and top-route-5 from a clone
======================================================

This run rebuilt the top from synthesis in the clone of the release-1.0
run, on 8 threads (``NUM_CORES=8``), and ran ``make signoff`` at both
levels with the project's checks. The tile is run tile-route-6: its inputs
are unchanged since release 1.0, so its stages stood (the stages rerun only
when their inputs' content changes) and only its sign-off ran again. The top
is run top-route-5.

1 Steps and durations
=====================

The following table gives each step with the commit of its inputs.

==================================================  ===========  ======================================
Step                                                Commit       Wall time
==================================================  ===========  ======================================
top, synthesis and placement                        ``a8b9027``  9 min
top, clock tree and routing (``route-top``)         ``a8b9027``  97 min, 61 of them detailed routing
top, GDS stage (three swap rounds)                  ``88101e5``  19 min
top, GDS stage again (``tile_insertion.tcl`` read   ``fc6cac9``  20 min, the same ``6_final.odb``
either edge)                                                     byte for byte
``make signoff`` (``--record``), both levels and    ``fc6cac9``  tile 10 min, top 46 min, checks about
the project's checks                                             35 min
==================================================  ===========  ======================================

Between ``a8b9027`` and ``fc6cac9`` only the ECO script, the shared
liberty reader of the tiles' tree arcs, the top's view script, CI and the
pending list changed, so no stage before the GDS stage ran again.

2 Changes against top-route-4
=============================

Flat timing read hold from input ports at FF 12 ps worse than the top's own
sign-off in top-route-4 (``op_data[40]``, -12.2 ps), since its mean clock
arrival counts the tiles' registers and so takes an earlier reference. The
flow's SDC now gives every input port a minimum delay of -16 ps (0 in
sign-off's modes and in the timing views), and the flow's hold repair
covers both readings.

The routed ECO lifted the registers in top-route-4 but left the tile
branches, so five tiles lay more than 30 ps before the register mean at SS.
The trim now also moves buffers that feed tiles alone to a slower Vt, one at
a time and timed again after each swap, until every tile lies within 20 ps
of the mean. A third ECO round, without trim, reads the ports' reference on
the final tree.

3 The top's ECO
===============

The flow's hold repair put in 2,279 buffers after the tree and 1,364 at
global route (3,508 and 1,269 in top-route-4), with the port margin in
place. After routing, the flow's report gave -22.6 ps of setup and -3.8 ps
of hold (in the flow's mode, with the port margin). The following table
gives the three rounds, with the ECO's own register and tile figures on the
flow's parasitics.

======================================  ===============  =================  ==============
Figure                                  Round 1          Round 2            Round 3
======================================  ===============  =================  ==============
Register spread before, SS / FF         81.9 / 70.8 ps   43.3 / 45.7 ps     no trim
Register spread after, SS / FF          43.3 / 45.7 ps   41.5 / 45.5 ps     \-
Tile offsets after, SS                  -22.0 to +12.6   -18.3 to +16.2 ps  \-
Tree swaps, registers and tiles         56 and 7         3 and 1            0
Setup swaps (to SLVT)                   151              10                 0
Hold swaps (to a slower Vt)             35               80                 0
Slew swaps                              7                0                  0
Setup and hold after (flow report)      \-               \-                 +4.5, -0.7 ps
======================================  ===============  =================  ==============

4 Sign-off
==========

The verdicts were::

    SIGNOFF PASS abw_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS serchio_abw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tile's figures are those of release 1.0 (setup +4.0 ps, hold +6.5 ps,
27,374 placed cells, 9.92 mW). The clone has no lock folder beside it, so
``lock`` did not compare the limits here; CI compares them. The top's
figures, from its report, are given in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup WNS, func                   +2.5 ps SS, +91.2 ps TT, +131.4 ps FF
Hold WNS, func and shift          +4.9 ps SS, +8.1 ps TT, +3.7 ps FF
Register latency, clock skew      553.6 ps at SS, 45.5 ps
Port skew                         22.1 ps
Placed cells, cell area           29,945, 4,820.9 um2
Wire length, vias                 680,612 um, 311,729
Power, workload                   184.4 mW (clock 9.9 mW, macros 164.7 mW)
Static IR drop                    7.79 mV VDD (1.11%), 7.62 mV VSS (1.09%)
DRC, router violations            0, 0
Mutants, control mutants          29 of 30, 18 of 20
Line and branch coverage          99.4%, 99.2%
================================  ==========================================

The worst setup path runs from ``op_valid`` through its input buffer, a
NAND2, three repeaters of its 74-load enable net and an AO21 into
``u_broadcast.input_data[210]``. The two hold buffers on it take 52 ps of
the path at SS::

    op_valid (in)                           0.9727
    hold15892/Y (BUFx2_ASAP7_75t_SL)        0.9967
    input881/Y (BUFx8_ASAP7_75t_SL)         1.0266
    _21497_/Y (NAND2x1_ASAP7_75t_SL)        1.0881
    place9549/Y (BUFx12f_ASAP7_75t_SL)      1.2891
    _21625_/Y (AO21x1_ASAP7_75t_R)          1.3728
    hold14859/Y (BUFx2_ASAP7_75t_R)         1.4009  data arrival
    required (clock 1.4660, uncertainty -0.028, setup -0.0346)  1.4034
    slack                                   +0.0025

5 Project checks
================

The project's checks gave the results in the following table.

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
``bumps``              pass    feed points agree with the grid (VDD 61 bumps,
                               VSS 60)
``reset-sim``          pass    every control output known after reset
``scan-sim``           pass    every chain of both levels shifts
``check-floorplan``    pass    0 violations
``vt-share``           pass    SLVT 15.3% of the tile's cells, 6.7% of the top's
``clock-report``       pass    top registers 41.5 / 36.2 / 45.5 ps at SS / TT /
                               FF; tiles -18.3 to +16.2 ps (SS), -16.4 to +13.0
                               (TT), -18.9 to +10.4 (FF) from the register mean
``flat-timing``        fail    setup -1.9 ps at SS on 5 endpoints from input ports
                               (``op_valid``, ``fd_ready``); hold +8.1 ps at TT,
                               +3.7 ps at FF in both modes; chain-input proof
                               passes (func 8 of 8 held, shift 8 of 8 live)
``acc-ports``          pass    worst +41.0 ps setup, +44.8 ps hold, no exception
                               on the file
=====================  ======  ====================================================

6 What is left
==============

``make signoff`` ran for 89 minutes and failed on ``flat-timing`` alone.
``make views`` (``TILE_RUN=tile-route-6 TOP_RUN=top-route-5``) wrote the
32 files of both levels with their manifest, no failure. The top's views now
carry clock-tree arcs from the registers' latency (``clk`` 487.8 to 565.6
ps rise at SS, without a driver on the port).

Flat timing counts the tiles' registers into the mean clock arrival, and
its reference for the input ports lies about 4.4 ps later at SS than the
top's own; the five endpoints from ``op_valid`` and ``fd_ready`` that sign-off
reads at +2.5 to +4.1 ps fall to -1.9 to -0.3 ps there. The ECO's test for
input ports (``get_cells`` of the startpoint) had never found one, since it
returns the top instance for a port's pin, so no port target had applied in
any run. With that fixed and a 10 ps target for port setup paths (commit
``2c56317``), a fourth round on a copy of this database swapped 12 cells to
SLVT and left one endpoint at -0.8 ps in flat timing (``fd_ready`` into
``pair_count[15]``): the three hold buffers on that input had no hold slack
to give. That copy is not a recorded build. The flow's SDC gives input ports
a hold margin but no setup margin, so the placement and tree repairs leave
these paths at the bare target; the setup side of the margin is the next
change to build.

The flow's hold repair added 3,643 buffers at the top, with the port margin
among the causes. The ECO's route mode was not used.
