=====================================================
tile-route-1: first tile through clock tree and route
=====================================================

This run took the tile of tile-gp-1 (no scan, square outline) through the
clock tree, global route and detailed route with 6 threads, to learn what the
later stages cost. The clock tree report printed before the post-tree hook
read -61.8 ps, on a mask-to-slot-table path whose launch flop sat 63 ps later
on the tree than the capture flop behind its clock gate. After the hook re-read
the SDC against the built tree and repaired, the timing triage script
(``flow/scripts/timing_triage.py``) found two failing endpoints, at -0.3 and
-0.2 ps.

==================  =================  ============
Stage               WNS (ps)           TNS (ps)
==================  =================  ============
Clock tree report   -61.8              -5,821
After repair        -0.3               -0.5
Global route        -1.2               -3.0
==================  =================  ============

Global route used 29.9% of the routing resources with no overflow. The
worst slack of each accumulator-file port after the clock tree
(``flow/scripts/acc_port_slack.tcl``) was:

=======  =================  ========
Port     Path               Slack ps
=======  =================  ========
read 0   entry to lane L2   33.6
read 1   entry to lane L2   100.1
read 2   entry to lane L2   82.1
read 3   entry to lane L2   77.5
read 4   entry to post      602.1
write 0  lane L4 to entry   29.7
write 1  lane L4 to entry   120.7
write 2  lane L4 to entry   130.4
write 3  lane L4 to entry   80.6
=======  =================  ========

Detailed routing fell from 9,781 violations after the first pass to 115 after
the fourth optimization pass, and then spent over half an hour of guide-tile
passes between 24 and 16 violations. The run was stopped there, after 80
minutes of routing, because its netlist had no scan and was already replaced.
The lesson for later runs is that detailed routing of the tile converges but
its last violations are slow, so it is started only from a clean global route.
