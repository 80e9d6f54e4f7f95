==================================================
top-place-2: top placement with scan and the views
==================================================

This run placed ``serchio_abw`` with scan flops, using tile views written from
the tile of tile-route-2 after its clock tree. The die was 370.7 by 369.9 um,
near square after the tile aspect change of top-gp-1. Global placement read a
worst slack of -0.7 ps. After placement repair and detailed placement one
endpoint failed::

    Endpoint          Required  Actual   Slack
    scan_out[6] (output)  533.00  600.23  -67.23 (VIOLATED)

The chain of ``scan_out[6]`` ended on the last flop of tile (3,3), so the
output budget of 380 ps had to cover the tile's clock-tree latency, its output
path and a wire across the die to the west edge. The stitcher now runs each
core chain through its tile column first and ends it on a segment of the top's
own flops, reversed so that its last flop sits on the segment's westmost
stripe. The path into the segment is then a register-to-register path with a
full cycle.

The floorplan check of this run also found 72 cells inside the SRAM's 2.16 um
keep-out, because the keep-out was only used to size the west band. The top
floorplan now places a blockage over it.

The figures after both fixes are in top-place-3.
