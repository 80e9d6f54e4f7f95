=========================================
top-gp-1: first top placement and the die
=========================================

The first top placement used tile views from a tile at global placement and
the plan's bands. Global placement reported a worst slack of -209 ps, on paths
from ``scan_en``. The flow's SDC leaves ``scan_en`` free so that shift paths
get hold repair, which timed the enable as a core-clock input with a 380 ps
budget into every scan flop. The flow SDC now gives ``scan_en`` a multicycle
of 10 for setup and 9 for hold, written with its reason, because the enable
only changes between shift cycles of 10 ns. Sign-off's modes hold ``scan_en``
by case analysis and never read that exception.

==================  ========  ========
Figure              Before    After
==================  ========  ========
WNS (ps)            -209      -148.5
TNS (ps)            \-        -391.5
==================  ========  ========

The worst remaining path was an unbuffered column launch flop driving tile row
3, which the placement repair that follows global placement buffers.

The die came out 337.8 um wide and 400.1 um high, an aspect of 1.18. The bands,
channels and spine added about 95 um to four tile heights and the west band
and channels about 32 um to four tile widths. The tile is therefore made 1.23
times as wide as high (``TILE_ASPECT`` in the tile's flow settings), which
gives a die of 370.7 by 369.9 um in top-place-2.
