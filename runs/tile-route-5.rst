=======================================================
tile-route-5: the tile rebuilt and signed off (PASS)
=======================================================

This run rebuilt ``abw_tile`` from synthesis to GDS on 8 threads
(``make gds-tile``, then ``abstract-tile`` and a whole sign-off run with
``--record``), with the three RTL changes of commit ``2a12055``, the flow
to routing of commit ``46b4e9d`` and the ECO stage of commit ``dde41f1``. It is the first tile run on the outline frozen with
the RTL. Synthesis grew from 25,459 to 25,884 cells, so the floorplan
utilization rose from 57.9% to 58.6% at the same 88.56 x 73.44 um outline.

Two changes in the flow came from the clock tree and the hold repair of
tile-route-4. The tree builder's latency balancer had padded the gated
branches with whole buffer stages from its own estimate (17 BUFx24 delay
stages, 83 clock gates on separate trees), which left the gates' outputs
74 ps apart and gave 68 ps of register skew. The builder now runs without
it, a leaf-balancing pass after the tree adds one BUFx24 where a leaf is
more than 15 ps early (113 buffers), and the clock wires are estimated on
M5 rather than with the platform's 51 ohm/um. The two scan chains now run
in groups of one clock gate each, as the top's do, so that few scan hops
cross between leaves of different gates.

The following table compares the two runs. Sign-off's figures come from
the whole runs; the skew and latency are those of ``make clock-report`` at
SS on the final parasitics.

=============================  ===============  ===============
Figure                         tile-route-4     tile-route-5
=============================  ===============  ===============
Setup WNS, func SS             +9.6 ps          +4.0 ps
Hold WNS, FF                   +7.0 ps          +6.5 ps
Register latency, SS           244 ps           231 ps
Register skew, SS / TT / FF    68.1 / 52.3 ps   30.2 / 24.6 / 22.8 ps
Clock-pin slew, TT             20 ps            21 ps
Hold buffers after the tree    1,915            654 (and 152 at routing)
Placed cells                   28,502           27,374
Power, full-rate run           8.96 mW          9.92 mW (4.08 mW clock)
Static IR drop                 0.23%            0.22%
Wire length                    142,378 um       142,554 um
Detailed routing               99 min           53 min, 0 violations
=============================  ===============  ===============

Global routing had no overflow and left setup at +0.37 ps; the ECO stage
found the worst path at +4.0 ps, above its 3 ps margin, and swapped no cell
for setup or hold. Every check passed, and the run gave::

    SIGNOFF PASS abw_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The ``rtl`` check now proves 3,928 of 3,929 registers' next states. The
last compare point (``u_mask_slots.current_slots_q[70]``) rests on 20,000
random cycles, which the check notes as not a full proof.

The tile's power rose by 0.96 mW, all of it in the clock (3.10 to
4.08 mW), from the balancing buffers. At 16 tiles this adds about 15 mW to
the engine. Balancing with smaller buffers where a leaf is only a little
early was not tried.

The tile's SS view has a clock insertion midpoint of 213.2 ps (191.6 to
267.9 ps over its slew range), against 213.2 ps for tile-route-4, and the
abstract changed only in the east edge of its obstructions (88.151 to
88.128 um).

The picture shows M3 to M5 of the routed tile.

.. image:: ../doc/tile_layout.png

The bench gained tests for surviving mutants (commit ``a61b4b4``) and the
simulation-only assertions changed (commit ``ede0b51``) after this run, so
sign-off ran once more in full on the same layout, with ``--record``, and
again gave SIGNOFF PASS (mutants 30 of 30, coverage 98.9% of lines and
98.6% of branches).
