=====================================================
top-cts-1: the top's clock tree against the tiles
=====================================================

This run built the clock tree of ``serchio_abw`` from the placement of
top-place-3, with tile views written after the tile's own clock tree. The
stock tree builder gave the tiles' clock pins, the SRAM and the 41 clock
gates one macro tree and padded the register tree to match it. The top's
registers were then clocked between 633 and 937 ps at SS, and hold repair
stopped at its buffer limit with 5,433 buffers inserted and -56.7 ps left::

    [INFO CTS-0011]  Clock net "clk" for macros has 57 sinks.
    [INFO RSZ-0032] Inserted 5433 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Four settings of the tree builder were tried on the same placement with the
tiles and the SRAM cut off. Only turning obstruction avoidance off helped,
which the tiles covering most of the die explain, and it still left 177 ps
between the earliest and latest register leaves.

The tree is now built in three parts. The tree builder clocks the registers
and the clock gates. A buffered tree of 22 cells (port driver, trunk, root,
two halves, four quadrants and one buffer above each tile) reaches the tile
pins. A balancing pass then walks the tree from the clock port and puts a
buffer ahead of every branch whose leaves are all early, so that each leaf,
and each tile pin plus the tile's insertion delay (240.8 ps, the midpoint of
the view's clock-tree arcs), meets the latest leaf. The SRAM joins the
nearest register leaf afterwards.

Triage of the balanced tree named three causes of the remaining misses. Scan
hops between clock groups made 1,933 of the hold misses, so the top's chains
now follow clock groups. Two clock gates took their enables almost straight
from ``op_valid`` and ``fd_ready`` and missed by 99 and 29 ps, since a gate
stands well ahead of its registers in the tree; they became register
enables. Scan inputs reached tile (0,3) in function mode 86 ps late, so each
chain now starts on the top flop nearest its input pin.

The following table compares the first build with the run after these
changes. Arrivals are at SS with placement parasitics.

===========================  ===============  ===============
Figure                       stock tree       balanced tree
===========================  ===============  ===============
Register leaf arrivals ps    633 to 937       642 to 672
Tile pin + insertion ps      671 to 744       within leaves
Balancing buffers            \-               173
Setup endpoints failing      141              130, repaired
Hold endpoints failing       6,392            3,303
Hold buffers                 5,433, stopped   1,128
Hold WNS after repair ps     -56.7            +10.0
===========================  ===============  ===============

The latency of about 660 ps is set by the tile branch: 410 ps to the tile
pins over a 385 um die plus the tile's insertion delay. Every leaf of the
register tree is padded to it, and the 5% derates on that latency are the
main source of the remaining hold repair. The clock gates' enable paths
lose the depth of their gated branch, between 130 and 270 ps.
