=====================================================
Release run 1.5: tile-route-9 and top-route-7b
=====================================================

Release 1.5 closes the top's hold at FF that release 1.4 left open. The RTL
is that of release 1.4 (commit ``d90d61d``) and the tile is run tile-route-9,
unchanged, with its sign-off of release 1.4. The only change is to the
routed ECO, ``flow/scripts/eco_route.tcl`` (commit ``1970314``), which now
times the paths from input ports against the reference register that
sign-off picks at each corner. Run top-route-7b is top-route-7's routed
database (``5_route.odb``, the same to the wire, since none of the route
stage's inputs changed) taken through the GDS stage again with the new ECO:
fill, three ECO rounds with a final report after each, and the GDS. All
its changes are Vt swaps, so no wire moved. It ran on 8 threads
(``NUM_CORES``), with the checks on the other cores.

1 Steps and durations
=====================

The following table gives each step with the commit of its inputs.

==========================================  ===========  =========================
Step                                        Commit       Wall time
==========================================  ===========  =========================
top, GDS stage with the new ECO             ``1970314``  20 min
top sign-off (``--record``)                 ``1970314``  46 min on 8 jobs, 38 of
                                                         them DRC
``make signoff``, every step                ``c0da2e1``  106 min on 8 threads
==========================================  ===========  =========================

2 Cause
=======

Release 1.4's top missed hold at FF by up to 3.5 ps on 31 paths from
``op_valid`` and ``op_data`` to the broadcast's input registers. Its run
record gives the causes: the ECO's skew trim moved the clock branch above
those registers to RVT and LVT to lift early registers at SS, and the ECO's
session, which loads SS and FF together, timed the ports against the
register nearest the mean over both corners, 8 ps later at FF than the one
that sign-off picks at FF alone, so it read those paths at +4.5 ps.

Sessions set up as sign-off's, on top-route-7's database with its extracted
parasitics, showed two more things. First, the session's reference is fixed
when the SDC is read, before the trim, while sign-off picks on the final
tree; in the first ECO round of top-route-7b the two lay 21.3 ps apart at SS
and 15.7 ps at FF. Second, a swap of a capturing flop from LVT to RVT or
SLVT changes its hold requirement by about 1 ps, which would not have
mended the 31 paths.

3 Change
========

The ECO now measures, at each corner of its session and for each clock,
the offset of the register that sign-off would pick (the one nearest the
mean arrival at that corner alone, on the tree as it stands) from the
session's own reference, and asks for the paths from input ports one corner
at a time, each slack moved by that offset: a later reference lengthens an
input's hold and shortens its setup. The setup repair, the hold swaps, the
hold swaps' guard for port setup and the route mode's hold buffers use these
slacks. The skew trim records, for every register that an input port
reaches within 60 ps of the port hold target, the worst hold slack of those
paths at each corner as sign-off reads it, and takes no swap that would
leave one below the target of +4 ps, or lower than it stood if it was below
already, counting the move of sign-off's reference that the swap causes.
The offsets are measured again after the trim. The ECO's targets are
unchanged.

In top-route-7b the trim turned down 46 candidate swaps over its two rounds
(28 and 18) and made 49 and 18 swaps, against 37 and 15 in top-route-7. The
ECO's log gives the registers' spread after each round at its own session's
corners, as in the following table.

==========================  ==============================  ==============================
Point                       top-route-7                     top-route-7b
==========================  ==============================  ==============================
Before the ECO              SS 106.6 ps, FF 84.1 ps         SS 106.6 ps, FF 84.1 ps
After round 1               SS 55.6 ps, FF 49.1 ps          SS 53.7 ps, FF 50.0 ps
After round 2               SS 42.6 ps, FF 47.2 ps          SS 42.1 ps, FF 49.8 ps
==========================  ==============================  ==============================

4 Sign-off
==========

The verdict was::

    SIGNOFF PASS serchio_abw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run recorded its figures (``--record``). The tile's verdict was then
that of release 1.4 (SIGNOFF PASS, 28 checks). ``make signoff`` later ran
both levels' sign-off again on the same databases, without ``--record``,
and gave::

    SIGNOFF PASS abw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS serchio_abw: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's 30th check is ``record``, which compared 17 figures with those
that the first run recorded, and passed. The
following table gives the top's figures against top-route-7's.

================================  ==========================================  ==========================================
Figure                            top-route-7                                 top-route-7b
================================  ==========================================  ==========================================
Verdict                           FAIL (OPEN with the hold item listed)       PASS
Setup WNS                         +10.4 ps SS, +116.8 ps TT, +148.4 ps FF     +5.5 ps SS, +110.4 ps TT, +151.1 ps FF
Hold WNS, func and shift          +6.6 ps SS, +8.8 ps TT, -3.5 ps FF          +6.6 ps SS, +7.1 ps TT, +3.3 ps FF
Worst paths                       hold FF: op_valid to                        setup SS: op_valid to
                                  ``u_broadcast.input_data[139]``             ``u_broadcast.input_data[238]``;
                                                                              hold FF: op_valid to
                                                                              ``u_broadcast.input_data[139]``
Register latency, clock skew      591.3 ps at SS, 47.2 ps (FF)                588.6 ps at SS, 49.8 ps (FF)
Clock-pin slew, TT                32.4 ps                                     32.4 ps
Placed cells, cell area           26,827, 4,655.9 um2                         26,827, 4,655.9 um2
Size check (cells, bar)           16,748 of 21,000                            16,748 of 21,000
Power, workload                   165.2 mW (clock 10.9 mW)                    165.0 mW (clock 10.7 mW)
Static IR drop                    1.22%                                       1.18%
DRC, router violations            0, 0                                        0, 0
Mutants, control mutants          29 of 30, 18 of 20                          29 of 30, 18 of 20
Line and branch coverage          99.4%, 98.8%                                99.4%, 98.8%
================================  ==========================================  ==========================================

The hold item's row is gone from ``signoff/pending``. Setup at SS fell by
4.9 ps and now binds on a path from ``op_valid`` into the same input
registers: top-route-7's trim had lifted their clock branch by about 14 ps
at SS, which gave the ports' setup room, and top-route-7b's trim leaves them
earlier. The ECO read that path with sign-off's reference, above its +4 ps
target, and left it.

5 Project checks
================

The project's checks gave the results in the following table, first each
on its own and then all again in ``make signoff``, with the same results,
against top-route-7b and its sign-off folder; the tile's are those of
tile-route-9.

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
``bumps``              pass    feed points agree with the grid (VDD 61 bumps,
                               VSS 60)
``check-floorplan``    pass    0 violations
``scan-sim``           pass    tile chains of 1,922 and 1,923 flops, top chains
                               of 8,408 to 8,413 and 133
``reset-sim``          pass    every control output known after reset (3 tile,
                               5 top)
``vt-share``           pass    SLVT 15.35% of the tile's cells, 5.82% of the top's
``clock-report``       fail    top register skew 42.1 / 34.8 / 49.8 ps at SS /
                               TT / FF against 47.0; tiles -19.8 to +8.4 ps
                               from the register mean over the three corners
``flat-timing``        pass    setup +4.0 ps at SS; hold +8.5 ps at TT and
                               +3.0 ps at FF (``op_valid`` to
                               ``u_broadcast.input_data[139]``), in both modes;
                               chain-input proof passes (func 8 of 8 held,
                               shift 8 of 8 live); port reference the register
                               nearest the mean of the top's 5,768 registers
``acc-ports``          pass    worst +45.1 ps setup, +43.7 ps hold (tile-route-9),
                               no exception on the file at either level
``hold-cells``         done    tile 727 (input port 329, scan 97, function 301);
                               top 2,584 (input port 654, tile interface 5, scan
                               502, function 1,423)
``hold-gap``           done    tile as in release 1.4; top at FF: extraction gap
                               0, global-route estimate up to 37.1 ps optimistic
                               (20.5 ps at 1%, 14.6 ps at 5%), which holds the
                               ECO's tree swaps
``clock-power``        done    top clock 10.7 mW of 165.0 mW: tree buffers
                               5.0 mW, balancing buffers 3.7 mW (326)
=====================  ======  ====================================================

``bumps`` and ``check-floorplan`` ran only in ``make signoff``. ``make views TILE_RUN=tile-route-9 TOP_RUN=top-route-7b`` wrote
the hand-off views of both levels, 35 files, and its manifest, which records
both sign-off verdicts as PASS.

The clock report's skew at FF is 2.8 ps over its limit, 2.6 ps more than in
top-route-7. The trim lifts early registers at SS with RVT and LVT buffers,
which add about 1.7 times as much delay at SS as at FF. The 141 registers
under ``clkbuf_3_1_0_clk_regs`` (the column-1 drain FIFO and its
neighbours), whose branch holds four RVT and four LVT buffers, lie at 597 to
607 ps at SS, inside the spread, but at 380.7 to 389.9 ps at FF, the
earliest there, while the latest at FF, 33 registers of the broadcast's key
stage under an all-SLVT gated branch, lie at 426.0 to 430.5 ps. A model of
every single and paired Vt swap on the final tree, from the ECO's own
arrivals, found none that leaves both corners under 46.5 ps; the best pair
gives 46.6 ps at SS and 46.5 ps at FF, too close to the limit to trust, and
none was made. A trial of the trim on a scratch copy of the routed database
let a swap take registers past the latest at a corner as long as that
corner's spread stayed within the 43 ps target, or within its width before
the swap where that was wider. After its second round the ECO's log read
43.4 ps at SS and 48.7 ps at FF, against 42.1 and 49.8 here; the trial was
stopped there and is not kept.

6 Targets
=========

The following table sets each target of release 1.3, which releases 1.4 and
1.5 keep, against its result.

==================================  ========================  =============================  ========
Target                              Limit                     Release 1.5                    Result
==================================  ========================  =============================  ========
Hold cells, top                     at most 2,825             2,584                          met
Hold cells, tile                    at most 403               727                            missed
Engine power, workload              at most 175.2 mW          165.0 mW                       met
Tile power, full rate               at most 9.42 mW           8.70 mW                        met
Placed cells, engine                about 430,000, recorded   463,851                        recorded
Sign-off, both levels, both modes   PASS                      tile PASS, top PASS            met
Die area                            frozen outlines           384.48 x 380.70 um,            met
                                                              tile 88.56 x 73.44 um
Flat timing, clock report, checks   pass                      clock report fails at FF;      missed
                                                              flat timing and others pass
SLVT share                          at most 32% a level       15.35% tile, 5.82% top         met
Static IR drop                      1.6% top, 0.4% tile       1.18%, 0.22%                   met
==================================  ========================  =============================  ========

7 What failed or was not run
============================

- The clock report fails the top's register skew at FF by 2.8 ps
  (section 5). It stands in ``signoff/pending`` with its cause.
- The tile's hold cells still miss their target (727 against 403).
- ``make signoff`` ran as a whole and failed on ``clock-report`` alone
  (section 4 and 5).
- The ring node's branch in its interrupted state that waits for the
  acknowledge to fall is still not covered (``rtl/abw_ring_node.sv``, line
  251), as in release 1.4.
- The ECO's trim still works at the slow corner's targets alone; the
  registers' spread at FF rose with it (section 5).
