=========================================================
top-route-2: the top routed to GDS with the final views
=========================================================

This run built ``serchio_abw`` from synthesis to GDS on 8 threads, with the
RTL of the operand input and queue enables, the clock-group scan order, the
tile tree and balancing pass of top-cts-1, and the tile views written from
the routed tile of tile-route-4 (insertion midpoint 213.2 ps at SS).

After balancing, the 472 register leaves arrived between 612.4 and 638.9 ps
at SS with placement parasitics. Hold repair after the tree took 4,714
buffers, many of them on the SRAM's write data, whose pins need about 50 ps
of hold; global routing had no overflow and added 974 more. Detailed routing
reached no violations in 52 minutes. The Vt-swap ECO found no cell left to
swap on the worst path (-13.7 ps with the final report's extraction read for
each corner), and sign-off's own extraction then gave +9.0 ps.

The following table gives the figures of the whole sign-off run
(``--record``) and of the project's own checks.

============================  ==========================================
Figure                        Value
============================  ==========================================
Setup WNS, func SS            +9.0 ps
Hold WNS                      -8.9 ps at FF (25 endpoints), -2.9 ps at TT
Flat timing, func SS          setup -5.0 ps, 2 endpoints
Flat timing, func/shift FF    hold -8.9 ps, 32 endpoints
Clock latency, SS             554 ps, register skew 75.5 ps
Tile pins + insertion         within 14 ps of the register mean
Clock-pin slew, TT            162.6 ps worst (9 pins over 60 ps)
Own placed cells              29,146 (synthesis 17,960)
All placed cells              485,178 (16 x 28,502 + 29,146)
Power, workload               165.8 mW (tiles 149.3 mW)
Static IR drop                2.20% VDD, 2.46% VSS (limit 1.6%)
DRC                           1,175 markers of M6.W.2
Wire length                   691,298 um
Pair rate, passing latency    272 cycles a pair, 2 cycles
============================  ==========================================

The run is SIGNOFF FAIL. The pending list gives the cause and the planned
fix of each failed check (gatesim, equiv, rtl, ir, drc, slack, clocks,
electrical); levels is open because the tile is open. The checks that pass
include routing, lvs, crossings, structure, macros, grid, power, bench,
coverage (99.8% lines, 99.2% branches) and mutants (96.7%, control 85%).
