=====================================================
top-route-1: first routed top, with provisional views
=====================================================

This run took ``serchio_abw`` from the clock tree of top-cts-1 through global
and detailed routing to GDS, on 6 threads, with the tile views written after
the tile's clock tree (the tile was still routing). It served to find the
top's sign-off faults before the run with the final views (top-route-2).

Global routing had no overflow (M2 21%, M4 22%, M7 16% of the resources),
and its repair left setup at +2.0 ps and hold at +7.0 ps. Detailed routing
reached no violations after 80 minutes. The final report then read
-26.1 ps of setup from ``fd_ready`` into the pair-information queue.

The first GDS merge failed because the flow did not know the tile's GDS
(``LEF Cell 'abw_tile' has no matching GDS/OAS cell``); the top's flow now
passes it as ``ADDITIONAL_GDS``.

A sign-off run of the layout checks gave the following misses. Those that
come from the provisional views (the tile LEF's obstructions, the hold
misses from the tiles into the drain) do not apply to top-route-2.

=============  ======================================================================
Check          Miss and action
=============  ======================================================================
structure      20 reserved descriptor bits are constant outputs: listed under
               ``[[allow]]``. Eight tile scan nets kept the ``scan_out`` ports' names
               and were written as second drivers: renamed in the final report.
crossings      79 clock-domain crossings had no entry: the ring handshake's
               synchronizers, resets and held data are now listed, and the check
               passes on this layout.
equiv          The 8 scan inputs of the first tile row differ from the synthesized
               netlist, because each chain now enters its tiles through a top flop.
               ``[[inserted]]`` takes top ports only. Pending.
slack          Setup -33.9 ps at SS, 25 endpoints (``fd_ready`` into the queue
               entries); hold -12.1 ps at FF, 37 endpoints (tile result words into
               the drain, from the provisional tile views).
clocks         Clock-pin slew 137.9 ps at TT against 60 ps, 16 pins.
electrical     94 pins over the slew limit at SS, worst 438 ps at clock leaf
               buffer inputs.
ir             2.14% on VDD and 2.47% on VSS against 1.6%: worst at the north band
               and at the SRAM.
macros         The tile LEF differed from the one the layout was made with (the
               provisional views).
=============  ======================================================================

Power at the top's workload was 166.4 mW, of which the 16 tiles take 143.3 mW.
