=======================================================
top-grt-6: hold repair with the library's delay cells
=======================================================

Run top-grt-6 is a trial of the top, built from synthesis to global routing
in a second clone on 7 threads and then stopped. Its one change against
top-route-5 frees the library's hold delay cells (``HB1xp67`` to
``HB4xp67``, which the platform's ``*xp*`` pattern in ``DONT_USE_CELLS``
bars) for the hold repair after the clock tree, in
``flow/scripts/top_post_cts.tcl``::

    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

The global-route stage sets ``DONT_USE_CELLS`` again before its own repair,
so that repair still used ``BUFx2``. The change is not committed.

1 Cause
=======

Counted in the databases, the top of top-route-5 holds 4,286 cells named
``hold*`` after the clock tree and 5,650 after global routing, all
``BUFx2_ASAP7_75t_R``. The resizer's summary line at the tree step reads
``Inserted 2279 hold buffers``, and the records of earlier top runs took
their hold-buffer counts from that line. The global-route step's line (1,364)
agrees with the databases. The cause of the difference was not traced. Of the
5,650 cells, about 2,000 lie on paths from ``op_data`` and ``gr_in_data``
(about four for each bit, for the 16 ps port margin and the 10 ps hold
margin of the flow) and the rest on paths between registers. Each violating endpoint took at least one ``BUFx2``, whose delay at
FF is about 10 ps.

2 Figures
=========

The following table compares the two runs, counted in each database, with
timing from the flow's own reports (the flow's mode, with its port
margins).

=========================================  ===============  ================================
Figure                                     top-route-5      top-grt-6
=========================================  ===============  ================================
Hold endpoints at the tree step            2,194            2,194
Hold cells after the tree step             4,286            2,007 (``HB4xp67``)
Hold endpoints at global route             1,532            875
Hold cells after global route              5,650            2,904 (1,876 ``HB4xp67``, 1,028
                                                            ``BUFx2``/``BUFx4``)
Setup WNS after global-route repair        +1.8 ps          +0.7 ps
Hold WNS after global-route repair         +10.0 ps         +10.0 ps
Global-route overflow                      0                0
Design area after global route             109,437 um2      109,294 um2
=========================================  ===============  ================================

The delay cells halve the top's hold cells at global route for the same
margins, with no overflow and setup within a picosecond of top-route-5 at
that stage.

3 What was not run
==================

The trial was stopped after global routing, so detailed routing, the ECO and
sign-off did not run on it, and the tile was built again in the trial clone
(its stamps name absolute paths). Using the delay cells in the flow needs
them freed in the global-route stage's repair too, and a full rebuild of the
top with its sign-off. The resizer's summary line at the tree step
(``Inserted 1 hold buffers`` here, against 2,007 cells) does not count them.
