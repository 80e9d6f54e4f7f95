==========================================================
Release run: tile-route-6 and top-route-5b from a clone
==========================================================

Run top-route-5b is the routed database of top-route-5 taken through the GDS
stage again with the ECO of commit ``fc6d12e``. Only the ECO script had
changed among the top's inputs, so the stages up to detailed routing stood
and the GDS stage ran again from the routed database. The tile is run
tile-route-6, whose stages stood as well. ``make signoff`` then ran at both
levels with the project's checks, in the release clone on 8 threads
(``NUM_CORES=8``).

1 Steps and durations
=====================

The following table gives each step with the commit of its inputs.

=================================================  ===========  ===========================================
Step                                               Commit       Wall time
=================================================  ===========  ===========================================
top, GDS stage (three swap rounds)                 ``fc6d12e``  16 min
``make signoff`` (``--record``), first pass        ``fc6d12e``  105 min, failed on ``scan-sim`` alone
``make signoff`` (``--record``), second pass       ``e891a12``  105 min: tile 8, top 46, checks 51
``make views``                                     ``80acca0``  9 min
=================================================  ===========  ===========================================

The second pass shared the machine with a CI run and a trial build, which
slowed its project checks. Between ``fc6d12e`` and ``80acca0`` only the scan
simulation's build steps and the views' makefile changed, so no stage of
either level ran again.

2 Cause and fix
===============

In release 1.1, flat timing missed setup at SS by up to 1.9 ps on five
endpoints from ``op_valid`` and ``fd_ready``. On the final database of
top-route-5 the ECO's own session (the flow's SDC, slow and fast corners)
read the same paths 6.4 ps better, as the following table shows. Flat timing
counts the tiles' registers into the mean clock arrival, so its reference
for the input ports lies later at SS.

=====================================================  ============  ==========
Path                                                   ECO session   Flat, SS
=====================================================  ============  ==========
``op_valid`` to ``u_broadcast.input_data[210]``        +4.5 ps       -1.9 ps
``op_valid`` to ``u_broadcast.input_data[247]``        +5.4 ps       -1.0 ps
``fd_ready`` to ``u_scheduler.pair_count[15]``         +5.5 ps       -0.8 ps
``op_valid`` to ``u_broadcast.input_data[196]``        +6.0 ps       -0.3 ps
=====================================================  ============  ==========

The ECO's setup target for paths from input ports was 10 ps (commit
``2c56317``), but its hold swaps judged every cell against the 4 ps internal
target and could slow a buffer on a port path below the port target. A trial
on a copy of the database did that to ``input351`` on ``fd_ready``. The port
setup target is now 12 ps, and a hold swap also checks the worst port path
through the cell against it.

3 The top's ECO
===============

The following table gives the three rounds, with the ECO's own figures on
the flow's parasitics.

======================================  ===============  =================  ==============
Figure                                  Round 1          Round 2            Round 3
======================================  ===============  =================  ==============
Register spread before, SS / FF         81.9 / 70.8 ps   43.3 / 45.7 ps     no trim
Register spread after, SS / FF          43.3 / 45.7 ps   41.5 / 45.5 ps     \-
Tile offsets after, SS                  -22.0 to +12.6   -18.3 to +16.2 ps  \-
Tree swaps, registers and tiles         56 and 7         3 and 1            0
Setup swaps (to SLVT)                   216              6                  0
Hold swaps (to a slower Vt)             34               79                 0
Slew swaps                              6                0                  0
Setup and hold before the round         -22.6, -3.8 ps   +6.6, -1.4 ps      +12.2, -0.7 ps
======================================  ===============  =================  ==============

After round 2 every path from an input port read at least +12.2 ps in the
ECO's session, and round 3 changed nothing. Its worst hold, -0.7 ps, is
``scan_en`` into a tile's scan enable, which the flow's SDC leaves free and
both sign-off modes hold by case analysis.

4 Sign-off
==========

The verdicts were::

    SIGNOFF PASS abw_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS serchio_abw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone now has the locked limits beside it, so ``lock`` compared them at
both levels. The tile's figures are those of release 1.0 (setup +4.0 ps,
hold +6.5 ps, 27,374 placed cells, 9.92 mW). The top's figures, from its
report, are given in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup WNS, func                   +10.2 ps SS, +96.5 ps TT, +133.0 ps FF
Hold WNS, func and shift          +4.9 ps SS, +8.1 ps TT, +3.7 ps FF
Register latency, clock skew      553.6 ps at SS, 45.5 ps
Port skew                         22.1 ps
Placed cells, cell area           29,945, 4,820.9 um2
Wire length, vias                 680,612 um, 311,729
Power, workload                   184.4 mW (clock 9.9 mW, macros 164.7 mW)
Static IR drop                    7.78 mV VDD (1.11%), 7.62 mV VSS (1.09%)
DRC, router violations            0, 0
Mutants, control mutants          29 of 30, 18 of 20
Line and branch coverage          99.4%, 99.2%
================================  ==========================================

The worst setup path is now ``fd_ready`` into the scheduler's pair count,
through its input buffer, three hold buffers and a chain of OR gates::

    fd_ready (in)                           0.9703
    hold15889/Y (BUFx2_ASAP7_75t_R)         0.9951
    hold15488/Y (BUFx2_ASAP7_75t_R)         1.0197
    input351/Y (BUFx2_ASAP7_75t_L)          1.0406
    hold15489/Y (BUFx2_ASAP7_75t_R)         1.0774
    _22885_/Y (OR5x1_ASAP7_75t_L)           1.1749
    _22887_/Y (OR5x1_ASAP7_75t_SL)          1.2970
    _25677_/Y (AND2x2_ASAP7_75t_SL)         1.3841  data arrival
    required (clock 1.4453, uncertainty -0.028, setup -0.0230)  1.3943
    slack                                   +0.0102

5 Project checks
================

The project's checks gave the results in the following table.

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
``bumps``              pass    feed points agree with the grid (VDD 61 bumps,
                               VSS 60)
``reset-sim``          pass    every control output known after reset
``scan-sim``           pass    every chain of both levels shifts (second pass;
                               the first failed, see below)
``check-floorplan``    pass    0 violations
``vt-share``           pass    SLVT 15.3% of the tile's cells, 6.9% of the top's
``clock-report``       pass    top registers 41.5 / 36.2 / 45.5 ps at SS / TT /
                               FF; tiles -18.3 to +16.2 ps (SS), -16.4 to +13.0
                               (TT), -18.9 to +10.4 (FF) from the register mean
``flat-timing``        pass    setup +4.0 ps at SS; hold +8.1 ps at TT, +3.7 ps
                               at FF, in both modes; chain-input proof passes
                               (func 8 of 8 held, shift 8 of 8 live)
``acc-ports``          pass    worst +41.0 ps setup, +44.8 ps hold, no exception
                               on the file
=====================  ======  ====================================================

6 What failed or was not run
============================

The first pass of ``make signoff`` failed on ``scan-sim`` alone, at the top.
Verilator's block makefile makes the tile's sources and its makefile in one
rule with two targets, and under ``make -j 8`` both ran at once: the second
verilation overwrote ``Vabw_tile___024root.h`` while the first build was
compiling it (``unterminated #ifndef``). The simulation now verilates first
and builds in parallel after (commit ``e891a12``). A 4-job run on the same
databases passed, and so did the second pass of ``make signoff``, with the
same sign-off verdicts and figures as the first.

``make views`` wrote the top's timing views for ``func`` and for ``shift``
apart (commit ``80acca0``), 35 files with their manifest.

The ECO's route mode was not used, and the flow's hold repair at the top is
that of top-route-5: 4,286 cells after the tree and 5,650 after global
routing, counted in the database (the resizer's line at the tree step reads
2,279).
