======================================================
Release run: tile-route-6 and top-route-4 from a clone
======================================================

This run built both levels from a clean clone of the repository, with an
empty build folder, on 8 threads (``NUM_CORES=8``), and ran sign-off and the
project's checks on the result. The tile is run tile-route-6, the top run
top-route-4.

1 Steps and durations
=====================

The clone started at commit ``aea5dc8`` for the tile. The top's synthesis,
placement, clock tree and routing ran at commit ``528fad8``, whose flow
files up to routing are those of the final commit. The top's GDS stage (fill,
final report, the two ECO rounds, GDS) ran three times, since the ECO stage
changed while the top was being routed; the third ran at commit
``4231a8f``. Only the ECO script and the Makefile changed between
``528fad8`` and ``4231a8f`` for the flow, so no stage before the GDS stage
ran again (the stages rerun only when their inputs' content changes).

=================================================  ===========  ===================================
Step                                               Commit       Wall time
=================================================  ===========  ===================================
tile, synthesis to views (``make abstract-tile``)  ``aea5dc8``  74 min
tile sign-off (``make signoff-tile``)              ``aea5dc8``  10 min
top, synthesis and placement                       ``528fad8``  12 min
top, clock tree and routing (``route-top``)        ``528fad8``  99 min, 62 of them detailed routing
top, GDS stage, first try (mode route)             ``1f14738``  37 min, stopped
top, GDS stage, second try (mode route)            ``d91aa3c``  70 min, stopped
top, GDS stage (two swap rounds)                   ``4231a8f``  21 min
top sign-off (``make signoff-top``, ``--record``)  ``843ad78``  46 min
project checks and views                           ``843ad78``  about 50 min, beside sign-off
=================================================  ===========  ===================================

The tile reproduced run tile-route-5 exactly: its abstract and its three
timing views are the same files byte for byte (sha256), and sign-off gave
the same figures (setup +4.0 ps, hold +6.5 ps, 27,374 placed cells, 9.92 mW).
Its sign-off verdict was SIGNOFF PASS.

2 The top's ECO
===============

After routing, the flow's own report gave a worst setup slack of -28.4 ps,
and the register tree spread 76.1 ps at SS and 63.8 ps at FF, against 52.9
and 44.9 ps in top-route-3. The first ECO round moved 29 tree buffers to a
slower Vt, which brought the registers to 46.4 ps at SS and 45.6 ps at FF;
with the capture registers later, setup came out at +30.1 ps in the flow's
extraction. It then moved 29 cells of failing hold paths to a slower Vt (23
launching scan flops, 6 buffers) and the drivers of the 3 nets over 300 ps
of slew (scan flops) to SLVT.

The second round first ran in mode route. After 19 further tree swaps
(42.8 ps at SS, 43.4 ps at FF) and 9 hold swaps it put 5 delay buffers in
front of endpoints within 1.5 ps of their targets. Its detailed route over
the whole die took 24 and 23 minutes for its first two passes, stayed at
466 violations, and stopped in its third pass with DRT-1231 (no access
point) on the SE pins of three flops that no ECO round had changed; the
stage's retry, with those nets' wires removed, would have started the
router over. The commit message of ``4231a8f`` says that the first round had
swapped those flops; the ECO logs show that it had not. The round was stopped
and the flow changed to swap in both rounds.

The final GDS stage ran both rounds in mode swap. The first round made the
same 29 tree swaps, 29 hold swaps and 3 slew swaps as before (the stage
repeats exactly), the second the same 19 tree swaps and 9 hold swaps and no
buffer. The following table gives the figures before and after, the
register spread from the ECO's own measurement on the flow's parasitics and
the slack from sign-off.

================================  ===================  ===================
Figure                            before the ECO       after both rounds
================================  ===================  ===================
Register spread, SS               76.1 ps              42.8 ps
Register spread, FF               63.8 ps              43.4 ps
Setup WNS, SS (flow report)       -28.4 ps             \-
Setup WNS, SS (sign-off)          \-                   +18.6 ps
Hold WNS, FF (sign-off)           \-                   -0.02 ps, 1 endpoint
Slew over 320 ps (sign-off)       \-                   none
Cells swapped                     \-                   48 tree buffers, 38 hold-path cells, 3 slew drivers
================================  ===================  ===================

The one hold miss is ``op_data[40]`` into ``u_broadcast.input_data[40]``:
its input buffer, AND3, two repeaters and AO21 are all RVT already, and the
flow's extraction read the path about 10 ps better than sign-off's, so it
stood above the ECO's 12 ps target for port paths. A delay buffer needs the
route mode. An ECO-only sign-off run on the database after the first round
(``--only parasitics,slack,electrical,clocks``, then a full run) showed the
same endpoint at -0.6 ps and every other check passing, drc included.

The trim lifted the top's registers but, by design, not the tiles' clock
pins, so the tiles' offsets from the register mean grew: 5 tiles lie more
than 30 ps before it at SS (worst -43.7 ps, tile 2,3) and one at TT.

The flow's hold repair put in 3,508 buffers after the tree and 1,269 at
global route, against 1,232 and 557 in top-route-3, because the release
run's tree was wider before the ECO.

3 Sign-off
==========

Sign-off ran at commit ``843ad78``, whose pending list holds only the top's
hold endpoint; commits after ``4231a8f`` change no flow input. The verdicts
were::

    SIGNOFF PASS abw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN serchio_abw (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's figures, from its report:

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup WNS, func SS                +18.6 ps (TT +117.0, FF +153.5)
Hold WNS, func                    +5.0 ps SS, +11.4 ps TT, -0.02 ps FF
Register latency, clock skew      546.6 ps at SS, 43.4 ps
Port skew                         25.2 ps
Placed cells, cell area           29,067, 4,756.8 um2
Wire length, vias                 677,204 um, 303,660
Power, workload                   184.1 mW (clock 10.0 mW, macros 164.7 mW)
Static IR drop                    7.84 mV VDD (1.12%), 7.66 mV VSS (1.09%)
DRC, router violations            0, 0
Mutants, control mutants          29 of 30, 18 of 20
Line and branch coverage          99.4%, 99.2%
================================  ==========================================

The worst hold path, from the FF report::

    op_data[40] (in)                      0.3489
    input815/Y (BUFx2_ASAP7_75t_R)        0.3611
    _22018_/Y (AND3x1_ASAP7_75t_R)        0.3780
    wire17939/Y (BUFx3_ASAP7_75t_R)       0.3976
    wire17938/Y (BUFx3_ASAP7_75t_R)       0.4197
    _22019_/Y (AO21x1_ASAP7_75t_R)        0.4389
    u_broadcast.input_data[40]$_DFFE_PP_/D  0.4390  data arrival
    required (clock 0.4244, uncertainty 0.0080, hold 0.0066)  0.4390
    slack                                 -0.0000 (-0.024 ps)

4 Project checks
================

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
``bumps``              pass    feed points agree with the grid
``reset-sim``          pass    every control output known after reset
``scan-sim``           pass    tile chains 1,922 and 1,923; top chains 8,408 to
                               8,413 and 131; 5,898 top flops shifted
``check-floorplan``    pass
``vt-share``           pass    SLVT 15.3% of the tile's cells, 6.5% of the top's
``clock-report``       fail    register skew passes (42.8 / 36.5 / 43.4 ps at SS /
                               TT / FF); tile offsets fail: 5 tiles at SS (worst
                               -43.7 ps), 1 at TT (-30.5 ps)
``flat-timing``        fail    setup +4.0 ps at SS; hold +2.5 ps at TT, -12.2 ps
                               at FF on 62 endpoints from input ports; chain-input
                               proof passes (func 8 of 8 held, shift 8 of 8 live)
``acc-ports``          pass    worst +41.0 ps setup, +44.8 ps hold, no exception
                               on the file (after the parser fix below)
=====================  ======  ====================================================

``acc-ports`` failed first in this run: its exception check read sign-off's
``-from [list [get_ports ...] ...]`` as objects without an option and
counted the chain-input false path as touching the accumulator file. The
parser was fixed (commit ``dea3ba6``) and the check run again on the same
sign-off outputs.

``make views`` (``TILE_RUN=tile-route-6 TOP_RUN=top-route-4``) wrote the 32
files of both levels with their manifest, no failure.

5 What limits the top
=====================

- One hold endpoint at FF, and 62 in flat timing at FF, all on input-port
  paths. Their cells are RVT already; delay buffers need the ECO's route
  mode, whose detailed route on the routed top has not completed (about 25
  minutes a pass over the whole die, DRT-1231 in the third pass). The flow's
  extraction reads these paths about 10 ps better at FF than sign-off, so a
  target taken from sign-off's parasitics would have found them.
- The register-tree trim leaves the tiles' clock pins where they were, so
  the tiles moved away from the raised register mean.
