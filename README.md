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

![Top level after routing, run top-route-2](doc/top_layout.png)

The picture shows `serchio_abw` after detailed routing (run top-route-2): the
4 x 4 tile array, the SRAM in the west band, the north and south bands and
the spine with the two passing-bus stages.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

Both levels are routed to GDS and have had a whole `signoff run` in both modes
(`func` and `shift`). Neither is signed off:

- `abw_tile` (run tile-route-4): SIGNOFF OPEN. Every check passes but `rtl`,
  which is pending (three registers that synthesis removed as constant).
- `serchio_abw` (run top-route-2): SIGNOFF FAIL. gatesim, equiv, rtl, ir, drc,
  slack, clocks and electrical fail and are listed in `signoff/pending` with
  their figures and planned fixes; levels is open through the tile.

The figures below come from runs tile-route-4 and top-route-2, whose inputs
are those of commit `fec1a1f`, and from the sign-off runs
recorded in `runs/signoff.csv`.

## Targets and results

The following table sets each target of the specification against the latest
measured figure and the run or check that gave it. Timing is sign-off's, at SS
for setup, with 5% derates and 28 ps of uncertainty.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Core clock, tile | 941 ps | setup +9.6 ps, hold +6.3 ps | tile-route-4, sign-off |
| Core clock, top | 941 ps | setup +9.0 ps, hold -8.9 ps at FF (25 endpoints) | top-route-2, sign-off |
| Flat timing across the levels | 941 ps | setup -5.0 ps (2 endpoints), hold -8.9 ps (32 endpoints) | `make flat-timing` |
| Accumulator-file ports | single-cycle, no exceptions | worst +17.7 ps (lane 0 write), every port positive | `make acc-ports` |
| Tile clock pins | lead the top registers by the tile's insertion | within 14 ps at every corner | `make clock-report` |
| Clock skew and pin slew | skew 5% of the period, slew 60 ps | tile 68.1 ps skew; top 75.5 ps skew, 162.6 ps slew | `make clock-report` (fails) |
| Pair rate | one unskipped pair per 272 cycles | 272 cycles | top bench, `test=workload` |
| Passing-bus latency | exactly 2 cycles | 2 cycles in every run | top bench |
| Engine size | about 430,000 placed cells | 485,178 (16 x 28,502 + 29,146) | tile-route-4, top-route-2 |
| Tile count | 16, or 12 if a tile exceeds 29,715 cells | 16 (`TILE_COLS` = 4), 25,459 at synthesis | tile-route-4 |
| Tile utilization | 58% at start | 57.9% at floorplan, 65.5% routed | `make check-floorplan`, sign-off |
| Channels between tiles | at most 12 um | 2.16 um between columns, 11.34 um between rows | `make check-floorplan` |
| Outline | near square | 384.48 x 380.70 um, tile 88.56 x 73.44 um | specification, section 9.3 |
| SLVT share | at most 32% of cells | 13.9% tile, 5.0% top | `make vt-share` |
| Scan | full scan, chains per domain | 2 tile chains, 9 top chains, every chain shifts | `make scan-sim` |
| Reset | no control output unknown after reset | 3 tile and 5 top outputs known | `make reset-sim` |
| Power | from the sustained workload | 165.8 mW (tiles 149.3 mW); tile alone 8.96 mW | sign-off |
| Static IR drop | 1.6% top, 0.4% tile | top 2.20% VDD, 2.46% VSS; tile 0.23% | sign-off |
| DRC, LVS, routing | clean | tile clean; top lvs and routing clean, 1,175 M6.W.2 markers | sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | tile 29/30 and 20/20, top 29/30 and 17/20 | sign-off |
| Coverage | 90% of lines and branches | tile 99.6% and 99.5%, top 99.8% and 99.2% | sign-off |

## RTL freeze

The RTL is frozen at commit `18157bd`, and the frozen outline is given in the
specification, section 9.3. From freeze on, an RTL change needs a reason from a
report, a review or a failing test. The following changes were made, each for
the reason given:

| Commit | Change | Reason |
|---|---|---|
| `2a12055` | the tile's constant slot bit and exp2 table bits are driven outside their registers | sign-off `rtl` at the tile compared the removed constant registers from free start states (tile-route-4) |
| `2a12055` | the pair-information queue entry is written from the registered descriptor valid, not from `fd_ready` | `fd_ready`'s fan-out set the top's worst flat setup path (top-route-1, flat timing) |
| `2a12055` | the accumulator file's single-writer assertion waits for the tile's reset | it fired in top gatesim before the top's reset pipeline reached the tiles (top-route-2) |
| `ede0b51` | that assertion and the result FIFO's overrun assertion wait for a reset of 16 consecutive cycles | top gatesim from random start seed 2 failed every test while the reset pipeline was filling |

The last change is outside synthesis, so neither level's netlist changed.

## Accumulator file

The accumulator file is built from library flops and multiplexers only, every
one of its nine ports is single-cycle, and neither level's SDC holds an
exception that touches it. `make acc-ports` shows all three on the tile's
sign-off netlist (cell types of the file, the worst path of each port, and
every exception that sign-off applied at both levels), and writes the full
table of each port's worst setup and hold paths into the specification,
section 5.3.

<!-- acc-ports begin: written by flow/scripts/acc_port_slack.tcl -->

Worst slack of each accumulator-file port in ps, from run tile-route-5 (ports 0 to 3 are the lanes', read port 4 the post unit's):

| Port | Setup, SS | Hold, FF | Hold, TT |
|---|---|---|---|
| read 0 | 100.2 | 87.1 | 122.4 |
| read 1 | 41.0 | 81.7 | 114.9 |
| read 2 | 58.9 | 59.3 | 85.1 |
| read 3 | 48.7 | 74.4 | 106.4 |
| read 4 | 489.3 | 70.7 | 103.8 |
| write 0 | 83.5 | 54.1 | 76.9 |
| write 1 | 89.7 | 44.8 | 67.3 |
| write 2 | 130.2 | 47.4 | 70.8 |
| write 3 | 54.0 | 47.6 | 71.2 |

<!-- acc-ports end -->

## Open items

- The top's failed checks, each with its figure and fix in `signoff/pending`:
  the power grid and bump plan (IR drop and the M6 width rule), clock-pin slew
  on a few leaves, 25 hold endpoints at FF, slew on long north-band nets, the
  scan entry flops ahead of the tiles (equiv and rtl), and gatesim.
- The project's clock report fails on register skew at both levels (tile
  68.1 ps, top 75.5 ps, against 47 ps) and on the top's clock-pin slew.
- Flat timing misses setup by 5.0 ps on two endpoints and hold by 8.9 ps on
  32, which the per-level runs see as well or within a few picoseconds.
- Tile hold repair after its tree still adds 1,915 buffers, mostly on scan
  paths; the top's chains now follow clock groups, the tile's not yet.
- The engine has 13% more placed cells than planned, most of it hold buffers
  at the top (5,688) and repair in the tile.

## Building and testing

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off tool. `.ci/run` installs what is missing and runs the test
command:

    make ci

`make ci` runs the lock, design, bench, coverage and mutants checks of
`signoff` at both levels, the model's unit tests, the four-state reset
simulation, the tile through global placement, `signoff run --early` at both
levels and the floorplan check. A clean clone passed it in 28 minutes on 4
threads.

`make signoff` builds both levels to GDS from a clean checkout (the tile first,
then its views, then the top), runs `signoff run` in full at each level and
then the project's own checks: `bumps` (the feed points agree with the grid),
`reset-sim`, `scan-sim`, `check-floorplan`, `vt-share`, `clock-report`,
`flat-timing` and `acc-ports`. It fails where any of them fails. On 8 threads
the tile takes about 1.5 hours and the top about 2.5 hours, most of it
detailed routing. `TILE_RUN=` and `TOP_RUN=` name the runs in the generated
port table and in the views' manifest; by default they name the commit.

`make views` then writes the hand-off views of both levels into
`build/views/` with a manifest (see [doc/integration.rst](doc/integration.rst)).
Other targets: `synth-tile`, `place-tile`, `route-tile`, `gds-tile`,
`abstract-tile`, `synth-top`, `place-top`, `route-top`, `gds-top`, `bench`,
`model`. Builds go to `build/`, which should be a link to a folder outside the
checkout.
