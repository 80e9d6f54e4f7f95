=====================================================
tile-route-2: scan flops in a core sized without them
=====================================================

This was the first tile run with full scan, the gated result FIFO and the
wider outline of top-gp-1. Global placement reached a worst slack of -8.0 ps
and detailed placement -9.3 ps. After the clock tree, hold repair inserted 2,214
buffers for 1,942 endpoints, and global route ended at -15.7 ps with no
overflow. Detailed routing started from 14,145 violations, against 9,781 in
tile-route-1, and was still at 3,256 after its second pass.

The scan flops explained both. The floorplan script sized the core from the
synthesized netlist, whose flops are the smaller DFFHQN cells, and the swap to
SDFH after the floorplan raised the utilization from 57.8% to 62.7%. The
floorplan check reported::

    FAIL  tile utilization at floorplan is 62.65% (3619 of 5777 um2)

The run was stopped in detailed routing. The floorplan script now counts each
flop at the size of its scan flop, which gave a core of 87.7 by 71.3 um in
tile-route-3.

==========================  ============  ============
Figure                      tile-route-2  tile-route-3
==========================  ============  ============
Utilization at floorplan    62.7%         57.9%
WNS at detailed place (ps)  -9.3          -0.6
Hold buffers after CTS      2,214         1,915
WNS at global route (ps)    -15.7         -2.1
Route violations, pass 1    14,145        13,552
==========================  ============  ============
