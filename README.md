# Serchio-ABW

Serchio-ABW is the attention-backward score engine of one attention core. It
takes operand beats from the core's shared operand buffer, recomputes S = q.k
and dP = dO.v for an 8-row query block against a 16-key block over head
dimension 64, and sends P = exp2(S - LSE) and dS = P(dP - D) in BF16 to the
tensor engine. A scheduler walks the block pairs of a packed batch of up to 256
sequences against an offset table in one 256x32 SRAM and requests only the
pairs that share a sequence and are not wholly above the causal diagonal. The
engine is hardened in ASAP7 at 941 ps (1.0625 GHz) at SS as 16 copies of one
macro-free tile (`abw_tile`) under a top level (`serchio_abw`).

![Top level after placement, run top-place-3](doc/top_layout.png)

The picture shows `serchio_abw` after detailed placement (run top-place-3):
the 4 x 4 tile array, the SRAM in the west band, the north and south bands and
the spine with the two passing-bus stages.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Targets and results

The following table sets each target of the specification against the latest
measured figure and the run or check that gave it. Timing is setup at SS with
5% derates and 28 ps of uncertainty, with scan flops and clock gates in.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Core clock, tile placed | 941 ps, WNS within 47 ps | WNS -0.6 ps, TNS -0.6 ps | tile-route-3, detailed placement |
| Core clock, tile after clock tree | 941 ps | WNS 0.0 ps, hold +9.8 ps | tile-route-3 |
| Core clock, top placed | 941 ps, WNS within 47 ps | WNS -6.1 ps, TNS -6.1 ps | top-place-3, detailed placement |
| Accumulator-file ports | single-cycle, no exceptions | worst +5.2 ps (lane 0 read), every port positive | tile-route-3 after the clock tree |
| Pair rate | one unskipped pair per 272 cycles | 272 cycles | top bench, `test=workload` |
| Passing-bus latency | exactly 2 cycles | 2 cycles in every run | top bench |
| Tile size | about 26,000 cells | 26,134 at first synthesis, 25,568 placed, 28,328 after the clock tree | tile-synth-1, tile-route-3 |
| Top size | about 14,000 cells | 15,531 at first synthesis, 18,848 placed | top-place-3 |
| Engine size | about 430,000 placed cells | 427,936 placed (16 x 25,568 + 18,848) | tile-route-3, top-place-3 |
| Tile count | 16, or 12 if a tile exceeds 29,715 cells | 16 (`TILE_COLS` = 4) | first synthesis |
| Tile utilization | 58% at start | 57.9% at floorplan, scan flops counted | tile-route-3 |
| Channels between tiles | at most 12 um | 2.16 um between columns, 11.34 um between rows | top-place-3 |
| Outline | near square | 384.5 x 380.7 um, tile 88.6 x 73.4 um | top-place-3 |
| SLVT share | at most 32% of cells | 14.0% tile, 2.8% top, placed | tile-route-3, top-place-3 |
| Scan | full scan, chains per domain | 2 tile chains of 1,922 and 1,923 flops, 9 top chains | `make scan-sim` |
| Mutants | 26 of 30, and 14 of 20 in control | tile 29/30 and 20/20, top 29/30 and 17/20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | tile 99.6% and 99.5%, top 99.8% and 99.1% | `signoff --only coverage` |
| Static IR drop | 1.6% top, 0.4% tile | not run | |
| Routing, DRC, LVS, full sign-off | SIGNOFF PASS at both levels | not run | |

The design is not signed off. The tile has been routed only in trial runs, and
the top not at all, so no level has a GDS or a full `signoff run` yet.

## Open items

- Routing and GDS at both levels, the top's clock tree built against the
  tile's insertion delay, flat timing, power, IR drop, DRC and LVS.
- Hold repair after the tile's clock tree adds 1,915 buffers, most of them on
  scan paths between flops on different clock-gate branches. Chains ordered by
  clock gate are expected to need far fewer.
- Detailed routing of the tile converges slowly: tile-route-1 still had 16
  violations after 80 minutes of routing, and tile-route-3 had 40 after its
  fifth optimization pass.
- The RTL is not frozen.

## Building and testing

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off tool. `.ci/run` installs what is missing and runs the test command:

    make ci

`make ci` takes about 25 minutes on 8 threads. It runs the lock, design, bench, coverage and mutants checks of
`signoff` at both levels, the model's unit tests, the tile through global
placement, `signoff run --early` at both levels and the floorplan check. Other
targets: `make synth-tile`, `place-tile`, `route-tile`, `gds-tile`,
`abstract-tile`, `synth-top`, `place-top`, `bench`, `model`, `scan-sim`.
Builds go to `build/`, which should be a link to a folder outside the
checkout.
