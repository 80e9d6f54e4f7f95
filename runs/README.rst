==========
Run record
==========

1 Runs
======

Each run that decided something is listed in the following table. Timing is
setup at SS (0.63 V, 100 C) with 5% derates and 28 ps of setup uncertainty,
in ps. Hold is the worst hold slack at FF where the run reached the clock
tree. Cells count placed standard cells without taps and fillers. A dash marks
a figure that the run did not produce.

=================  ============  =====  =======  ======  ========  =====  ======  ========
Run                Stage         WNS    TNS      Hold    Overflow  DRC    Cells   Area um2
=================  ============  =====  =======  ======  ========  =====  ======  ========
tile-synth-1       synthesis     \-     \-       \-      \-        \-     26,134  3,404
tile-gp-1          global place  -24.0  -388.6   \-      \-        \-     \-      \-
top-gp-1           global place  -148.5 -391.5   \-      \-        \-     \-      \-
tile-route-1       detail route  -1.2   -3.0     \-      0         16     28,103  \-
top-place-1        detail place  0.3    0.0      \-      \-        \-     \-      \-
tile-route-2       global route  -15.7  -58.7    \-      0         \-     28,498  4,010
top-place-2        detail place  -67.2  -67.2    \-      \-        \-     18,604  3,175
=================  ============  =====  =======  ======  ========  =====  ======  ========

The figures of tile-route-1 at the clock tree and global route stages come
from the timing of the post-clock-tree repair. Its DRC column is the router's
own count when the run was stopped. The cells of tile-route-2 are counted
after the clock tree and its repair.

2 Records
=========

The records below give the cause and the fix of each decision.

- :doc:`tile-gp-1`
- :doc:`top-gp-1`
- :doc:`tile-route-1`
- :doc:`top-place-2`
