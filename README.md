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

The picture shows M5 and M7 of `serchio_abw` after detailed routing (run
top-route-3): the 4 x 4 tile array, whose M5 shows in purple, and the column
buses on M7 (olive) that run from the north band down over tile rows 0 to 2.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

Both levels were rebuilt with the RTL changes listed below and had a whole
`signoff run` in both modes (`func` and `shift`):

- `abw_tile` (run tile-route-5): **SIGNOFF PASS**, inside the frozen outline.
- `serchio_abw` (run top-route-3): SIGNOFF OPEN. Every check passes but `slack`
  (setup -17.5 ps at SS on 32 endpoints, hold -5.8 ps at FF on 6) and
  `electrical` (11 pins over the slew limit), which are pending with their
  figures in `signoff/pending`.

The figures below come from runs tile-route-5 (inputs of commit `dde41f1`,
RTL of `2a12055`, signed off again at `ede0b51`) and top-route-3 (inputs of
commit `41f5cfc`, placement from `6691c5c`), and from the sign-off runs
recorded in `runs/signoff.csv`. Release 1.0 is not made: it waits for the
top to pass.

## Targets and results

The following table sets each target of the specification against the latest
measured figure and the run or check that gave it. Timing is sign-off's, at SS
for setup, with 5% derates and 28 ps of uncertainty.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Core clock, tile | 941 ps | setup +4.0 ps, hold +6.5 ps at FF | tile-route-5, sign-off |
| Core clock, top | 941 ps | setup -17.5 ps (32 endpoints, `op_valid`), hold -5.8 ps at FF (6 scan hops) | top-route-3, sign-off |
| Flat timing across the levels | 941 ps | setup -22.2 ps (45 endpoints, `op_valid`), hold -9.9 ps at FF (68 endpoints, mostly `gr_in_data` into the passing bus) | top-route-3, `make flat-timing` |
| Accumulator-file ports | single-cycle, no exceptions | worst +41.0 ps setup, +44.8 ps hold, no exception | tile-route-5, `make acc-ports` |
| Register skew | 5% of the period (47 ps) | tile 30.2 ps; top 52.9 ps at SS (fails), 46.4 ps at TT, 44.9 ps at FF, register latency 491 ps at SS | `make clock-report` |
| Clock-pin slew | 60 ps at TT | tile 21 ps, top 28 ps | sign-off |
| Pair rate | one unskipped pair per 272 cycles | 272 cycles | top bench, `test=workload` |
| Passing-bus latency | exactly 2 cycles | 2 cycles in every run, RTL and gatesim | top bench |
| Engine size | about 430,000 placed cells | 466,213 (16 x 27,374 + 28,229) | tile-route-5, top-route-3 |
| Hold buffers | few, none padded | tile 654 + 152, top 1,232 + 557 (tree + routing) | tile-route-5, top-route-3 |
| Tile count | 16, or 12 if a tile exceeds 29,715 cells | 16 (`TILE_COLS` = 4), 25,884 at synthesis | tile-route-5 |
| Tile utilization | 58% at start | 58.6% at floorplan, 64.7% routed | `make check-floorplan`, sign-off |
| Channels between tiles | at most 12 um | 2.16 um between columns, 11.34 um between rows | `make check-floorplan` |
| Outline | near square, frozen | 384.48 x 380.70 um, tile 88.56 x 73.44 um | sign-off `goals` |
| SLVT share | at most 32% of cells | 15.3% tile, 6.6% top | `make vt-share` |
| Scan | full scan, chains per domain | 2 tile chains, 9 top chains of at most 8,413 flops | `make scan-sim` passes at both levels |
| Reset | no control output unknown after reset | 3 tile and 5 top outputs known | `make reset-sim` |
| Power | from the sustained workload | 183.8 mW (each tile 9.92 mW, 4.08 mW of it clock) | top-route-3, sign-off |
| Static IR drop | 1.6% top, 0.4% tile | top 1.15% VDD, 1.02% VSS; tile 0.22% | sign-off |
| DRC, LVS, routing | clean | clean at both levels | sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30/30 and 20/20, top 29/30 and 18/20 | sign-off |
| Coverage | 90% of lines and branches | tile 98.9% and 98.6%, top 99.4% and 99.2% | sign-off |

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

- Top setup: -17.5 ps at SS on 32 endpoints. `op_valid` fans out through an
  input buffer tree to the enables of the input data registers, and hold
  repair put buffers on the same path for the port's 0 ps minimum input
  delay (`signoff/pending`).
- Top hold: -5.8 ps at FF on 6 scan hops from the pair-information queue into
  the broadcast input registers, flop to flop (`signoff/pending`). Both
  timing misses need a buffer ECO with incremental routing, which is not yet
  scripted. The Vt-swap ECO stage (`eco_vt_swap.tcl`) takes the first path
  that the search returns rather than the worst, which suits the tile's one
  clock but not the top's two; sorted by slack on the routed top, its swaps
  gave incremental worst slacks that jumped by hundreds of picoseconds, so
  that version is not used.
- Top register skew: 52.9 ps at SS against 47 ps in the project's clock
  report (`make clock-report`); TT and FF pass, as do all tile-pin offsets.
  One SLVT balancing buffer (about 25 ps) is the finest step of the balancing.
- Flat timing across the levels misses setup by 22.2 ps on the same `op_valid`
  paths and hold by 9.9 ps at FF on 68 endpoints, mostly `gr_in_data` into
  the passing bus's first stage, which the top's own run sees at no worse
  than -5.8 ps.
- The proof of the chain-input false path fails in `make flat-timing`: with
  the exception lifted, the tiles' first scan flops are still timed from
  `scan_in[0..7]`, because case analysis on `scan_en` does not disable the
  scan input arcs of the library's scan flops. The exception rests on the
  flop's function (`scan_en` low selects D), which no check of the project
  yet shows.
- Top slew: 11 pins over the 320 ps limit at SS, worst 346 ps, on long
  north-band nets (`signoff/pending`).
- The top of top-route-3 was placed with the tile views of tile-route-4 and
  its finished database read back with the tile-route-5 abstract (see the
  run record); a clean `make signoff` places it with the new views directly
  and has not been run.
- The tile's clock balancing added 0.96 mW of clock power a tile, about
  15 mW for the engine.
- The engine has 8% more placed cells than planned (466,213 against about
  430,000).
- The top's timing views do not bound the register latency of `clk`
  (integration notes, section 3.2).
- Three top mutants survive that no test can catch; the specification's test
  plan gives the reasons.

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
levels and the floorplan check. A clean clone of commit `5b79e03` passed it in 25 minutes on 8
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
