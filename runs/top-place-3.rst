========================================================
top-place-3: top placement after the scan and halo fixes
========================================================

This run placed ``serchio_abw`` with tile views written after the clock tree
of tile-route-3, the scan chains ending on top flops (top-place-2) and a row
halo of 2.16 um around every macro. A placement blockage over the SRAM's
keep-out was tried first and dropped, because global placement counted the
blockage's area inside both pass-bus regions::

    [INFO GPL-0019] Utilization:                   151.855 %
    [ERROR GPL-0301] Utilization 151.855 % exceeds 100%.

The keep-out is now the tapcell step's row halo (``MACRO_ROWS_HALO_X`` and
``_Y``), which leaves no row within 2.16 um of a macro. The platform's 2 um
halo had let cells stand between 2.0 and 2.16 um of the SRAM.

====================  ===========  ===========
Figure                top-place-2  top-place-3
====================  ===========  ===========
WNS at placement ps   -67.2        -6.1
Failing endpoints     1            1
Cells in keep-out     72           0
Die (um)              370.7 x      384.5 x
                      369.9        380.7
Own cells placed      18,604       18,848
====================  ===========  ===========

The remaining endpoint is an input of tile (0,3), 6.1 ps short, which the
repair after the clock tree is expected to close. Hold at this stage, with
ideal clocks and before any hold repair, read -11.8 ps.
