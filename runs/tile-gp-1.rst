=========================================
tile-gp-1: first tile placement at 941 ps
=========================================

The first synthesis of ``abw_tile`` gave 26,134 cells and 3,404 um\ :sup:`2`,
19.1% of them SLVT. The floorplan script sized the core to 76.5 by 76.1 um at
57.8% utilization, with all 341 north pins and the south pins on M5. Global
placement at 941 ps, before any repair and without scan flops, reported::

    global place report_wns   wns max -24.02
    global place report_tns   tns max -388.58

The failing endpoints sat in two places: lane loop stage L1 (the 16:1 read
through the exponent compare into ``l2_smaller``) and the post unit's dS
multiply. Both were within 3% of the period, so the loop cut of the
specification (section 5.4) was kept and no RTL changed. The tile SDC then
gained a minimum input delay of 25 ps, taken from the top launch flop's
clock-to-output at FF, in place of 0 ps. The next global placement of the same
netlist read the following figures.

==================  ========  ========
Figure              Before    After
==================  ========  ========
WNS (ps)            -24.0     -16.3
TNS (ps)            -388.6    -182.2
Failing endpoints   \-        11
==================  ========  ========

Not checked in this run: scan flops, the clock tree and hold.
