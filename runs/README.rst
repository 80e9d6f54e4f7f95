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

=================  ============  ======  =======  ======  ========  =====  ======  ========
Run                Stage         WNS     TNS      Hold    Overflow  DRC    Cells   Area um2
=================  ============  ======  =======  ======  ========  =====  ======  ========
tile-synth-1       synthesis     \-      \-       \-      \-        \-     26,134  3,404
tile-gp-1          global place  -24.0   -388.6   \-      \-        \-     \-      \-
top-gp-1           global place  -148.5  -391.5   \-      \-        \-     \-      \-
tile-route-1       detail route  -1.2    -3.0     \-      0         16     28,103  \-
top-place-1        detail place  0.3     0.0      \-      \-        \-     \-      \-
tile-route-2       detail route  -15.7   -58.7    \-      0         3,256  28,498  4,010
top-place-2        detail place  -67.2   -67.2    \-      \-        \-     18,604  3,175
tile-route-3       clock tree    0.0     0.0      9.8     \-        \-     28,328  4,052
tile-route-3       global route  -2.1    -4.4     \-      0         \-     \-      \-
tile-route-3       detail route  \-      \-       \-      \-        40     \-      \-
top-place-3        detail place  -6.1    -6.1     \-      \-        \-     18,848  3,198
tile-route-4       detail route  -0.9    -0.9     6.3     0         0      28,502  4,068
tile-route-4       ECO sign-off  9.6     0.0      6.3     0         0      28,502  4,068
top-cts-1          clock tree    1.0     0.0      10.0    \-        \-     \-      \-
top-route-1        sign-off      -33.9   \-       -12.1   0         \-     \-      \-
top-route-2        sign-off      9.0     0.0      -8.9    0         1,175  29,146  4,336
tile-route-5       sign-off      4.0     0.0      6.5     0         0      27,374  4,020
top-route-3        sign-off      -17.5   -230.8   -5.8    0         0      28,229  4,733
tile-route-6       sign-off      4.0     0.0      6.5     0         0      27,374  4,020
top-route-4        detail route  -28.4   -1,057   \-      0         0      \-      \-
top-route-4        ECO sign-off  18.6    0.0      -0.02   0         0      29,067  4,757
top-route-5        detail route  -22.6   \-       \-      0         0      \-      \-
top-route-5        ECO sign-off  2.5     0.0      3.7     0         0      29,945  4,821
top-route-5b       ECO sign-off  10.2    0.0      3.7     0         0      29,945  4,821
top-grt-6          global route  0.7     0.0      \-      0         \-     \-      \-
tile-route-7       sign-off      4.0     0.0      8.4     0         0      27,314  3,998
tile-route-8       sign-off      9.4     0.0      12.0    0         0      27,146  3,981
top-route-6        ECO sign-off  14.7    0.0      2.5     0         0      26,449  4,590
tile-route-9       sign-off      4.0     0.0      8.4     0         0      27,314  3,998
top-route-7        ECO sign-off  10.4    0.0      -3.5    0         0      26,827  4,656
top-route-7b       ECO sign-off  5.5     0.0      3.3     0         0      26,827  4,656
=================  ============  ======  =======  ======  ========  =====  ======  ========

The WNS and TNS of tile-route-1 and tile-route-2 are taken at global route,
and their DRC column is the router's own count when the run was stopped.
Cells of the tile runs after the clock tree include its buffers and hold
repair. Top runs count the top's own cells; the 16 tiles and the SRAM are
macros. tile-route-3 was stopped at 40 router violations; tile-route-4
finished it. From tile-route-4 on, WNS and hold are sign-off's (hold at SS
for the tile, at FF for the top), and the top's DRC column counts the kit
deck's markers. top-route-1 used provisional tile views and was not run
through drc. tile-route-6 and top-route-4 are the release run, built from a
clean clone (`release-1.0 <release-1.0.rst>`_); the WNS and TNS of
top-route-4 and top-route-5 at detailed route are the flow's own final
report before the ECO. top-route-5 rebuilt the top from synthesis in the same
clone, with the tile's stages of tile-route-6 standing
(`release-1.1 <release-1.1.rst>`_). top-route-5b is top-route-5's routed
database taken through the GDS stage again with a new ECO
(`release-1.2 <release-1.2.rst>`_). top-grt-6 is a trial of the top's hold
repair, stopped after global routing; its WNS is the flow's own.
tile-route-7 and top-route-6 rebuilt the engine from synthesis on a new
machine (`release-1.3 <release-1.3.rst>`_); tile-route-8 is a trial of the
tile with a 4 ps hold margin that the top does not use (its hold at FF is
+1.1 ps, against +6.8 ps for tile-route-7). tile-route-9 rebuilt the tile
on another new machine from the same inputs and came out the same as
tile-route-7; top-route-7 is the top with the ring node's repair, built on its views
(`release-1.4 <release-1.4.rst>`_), whose hold misses at FF. top-route-7b is
top-route-7's routed database taken through the GDS stage again with an ECO
that times the input ports as sign-off does (`release-1.5 <release-1.5.rst>`_).

2 Records
=========

The records below give the cause and the fix of each decision.

- `tile-gp-1 <tile-gp-1.rst>`_
- `top-gp-1 <top-gp-1.rst>`_
- `tile-route-1 <tile-route-1.rst>`_
- `tile-route-2 <tile-route-2.rst>`_
- `top-place-2 <top-place-2.rst>`_
- `top-place-3 <top-place-3.rst>`_
- `tile-route-4 <tile-route-4.rst>`_
- `top-cts-1 <top-cts-1.rst>`_
- `top-route-1 <top-route-1.rst>`_
- `top-route-2 <top-route-2.rst>`_
- `tile-route-5 <tile-route-5.rst>`_
- `top-route-3 <top-route-3.rst>`_
- `release-1.0 (tile-route-6, top-route-4) <release-1.0.rst>`_
- `release-1.1 (tile-route-6, top-route-5) <release-1.1.rst>`_
- `release-1.2 (tile-route-6, top-route-5b) <release-1.2.rst>`_
- `top-grt-6 <top-grt-6.rst>`_
- `release-1.3 (tile-route-7, top-route-6, trial tile-route-8) <release-1.3.rst>`_
- `release-1.4 (tile-route-9, top-route-7) <release-1.4.rst>`_
- `release-1.5 (tile-route-9, top-route-7b) <release-1.5.rst>`_
