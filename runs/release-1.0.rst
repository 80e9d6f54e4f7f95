=====================================================
Release run: tile-route-6 and top-route-4 from a clone
=====================================================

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

===============================================  ==========  ===============
Step                                             Commit      Wall time
===============================================  ==========  ===============
tile, synthesis to views (``make abstract-tile``)  ``aea5dc8``  74 min
tile sign-off (``make signoff-tile``)            ``aea5dc8``  10 min
top, synthesis and placement                     ``528fad8``  12 min
top, clock tree and routing (``route-top``)      ``528fad8``  99 min, 62 of them detailed routing
top, GDS stage, first try (mode route)           ``1f14738``  37 min, stopped
top, GDS stage, second try (mode route)          ``d91aa3c``  70 min, stopped
top, GDS stage (two swap rounds)                 ``4231a8f``  XX min
top sign-off (``make signoff-top``)              ``4231a8f``  XX min
project checks                                   ``4231a8f``  XX min
===============================================  ==========  ===============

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

XX results of the final rounds.

3 Sign-off
==========

XX

4 Project checks
================

XX
