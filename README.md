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

![Top level after routing, run top-route-5](doc/top_layout.png)

The picture shows M5 and M7 of `serchio_abw` after detailed routing (run
top-route-5, whose routing top-route-5b keeps): the 4 x 4 tile array, whose
M5 shows in purple, and the column buses on M7 (olive) that run from the
north band down over tile rows 0 to 2.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the design
review is [doc/design_review.rst](doc/design_review.rst) and the integration
guide is [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status: release 1.2

Release 1.2 is the release run recorded in
[runs/release-1.2.rst](runs/release-1.2.rst). The top's routed database of
run top-route-5 went through the GDS stage again with the ECO of commit
`fc6d12e` (run top-route-5b), the tile's stages of tile-route-6 standing,
and `make signoff` then ran at both levels in both modes with the project's
own checks, from the flow files of commit `e891a12`.

- `abw_tile` (run tile-route-6): **SIGNOFF PASS**, 27 checks, inside the
  frozen outline.
- `serchio_abw` (run top-route-5b): **SIGNOFF PASS**, 29 checks, inside the
  frozen outline. Setup is +10.2 ps at SS, hold +3.7 ps at FF.
- Project checks: `bumps`, `reset-sim`, `scan-sim`, `check-floorplan`,
  `vt-share`, `clock-report`, `flat-timing` and `acc-ports` pass, and
  `make signoff` passes as a whole.

## Targets and results

The following table sets each target of the specification against the
figure of the release run (tile-route-6 and top-route-5b, inputs of commit
`e891a12`) and the check that gave it. Timing is sign-off's, at SS for setup,
with 5% derates and 28 ps of uncertainty.

| Target | Specification | Measured | Check | Result |
|---|---|---|---|---|
| Core clock, tile | 941 ps | setup +4.0 ps, hold +6.5 ps at FF | sign-off `slack` | closed |
| Core clock, top | 941 ps | setup +10.2 ps; hold +3.7 ps at FF, +8.1 ps at TT | sign-off `slack` | closed |
| Flat timing across the levels | 941 ps, SS setup, TT and FF hold | setup +4.0 ps at SS; hold +8.1 ps at TT, +3.7 ps at FF, both modes | `make flat-timing` | closed |
| Chain-input false path | proven | every path from `scan_in[0..7]` ends at a scan input held by SE = 0 in `func` (8 of 8), all live in `shift` | `make flat-timing` | closed |
| Accumulator-file ports | single-cycle, no exceptions | worst +41.0 ps setup, +44.8 ps hold, no exception on the file | `make acc-ports` | closed |
| Register skew | 5% of the period (47 ps) | tile 30.2 ps; top 41.5 ps at SS, 36.2 ps at TT, 45.5 ps at FF | `make clock-report` | closed |
| Tile clock offset | within 30 ps of the top's register mean | every tile within -18.9 to +16.2 ps at SS, TT and FF | `make clock-report` | closed |
| Clock-pin slew | 60 ps at TT | tile 21 ps, top 29 ps | sign-off `clocks` | closed |
| Slew | 320 ps at SS | no pin over the limit at either level | sign-off `electrical` | closed |
| Pair rate | one unskipped pair per 272 cycles | 272 cycles | top bench, `test=workload` | closed |
| Passing-bus latency | exactly 2 cycles | 2 cycles in every run, RTL and gatesim | top bench | closed |
| Engine size | about 430,000 placed cells | 467,929 (16 x 27,374 + 29,945) | sign-off | over by 9% |
| Hold buffers | few, none padded | tile 654 + 152, top 4,286 + 1,364 (tree + global route) | cells named `hold*` in the databases | see open items |
| Tile count | 16, or 12 if a tile exceeds 29,715 cells | 16 (`TILE_COLS` = 4), 25,884 at synthesis | tile-route-6 | closed |
| Tile utilization | 58% at start | 58.6% at floorplan, 64.7% routed | `make check-floorplan`, sign-off | closed |
| Channels between tiles | at most 12 um | 2.16 um between columns, 11.34 um between rows | `make check-floorplan` | closed |
| Outline | near square, frozen | 384.48 x 380.70 um, tile 88.56 x 73.44 um | sign-off `goals` | closed |
| SLVT share | at most 32% of cells | 15.3% tile, 6.9% top | `make vt-share` | closed |
| Scan | full scan, chains per domain | 2 tile chains, 9 top chains of at most 8,413 flops | `make scan-sim` | closed |
| Reset | no control output unknown after reset | 3 tile and 5 top outputs known | `make reset-sim` | closed |
| Power | from the sustained workload | 184.4 mW (each tile 9.92 mW, 4.08 mW of it clock) | sign-off `power` | closed |
| Static IR drop | 1.6% top, 0.4% tile | top 1.11% VDD, 1.09% VSS; tile 0.22% | sign-off `ir` | closed |
| DRC, LVS, routing | clean | clean at both levels | sign-off | closed |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30/30 and 20/20, top 29/30 and 18/20 | sign-off | closed |
| Coverage | 90% of lines and branches | tile 98.9% and 98.6%, top 99.4% and 99.2% | sign-off | closed |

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

Worst slack of each accumulator-file port in ps, from run tile-route-6 (ports 0 to 3 are the lanes', read port 4 the post unit's):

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

- The ECO's route mode (buffers in and out, drivers sized, the changed nets
  routed again) is scripted but not used by the flow: on the routed top its
  detailed route checks the whole die, took 24 and 23 minutes for its first
  two passes with about 500 violations left, and stopped in its third pass
  with DRT-1231 on the scan-enable pins of three flops that the ECO had not
  changed (release 1.0). Every ECO round therefore swaps Vt flavours only.
- Hold buffers at the top: 5,650 cells (`BUFx2`), 4,286 of them from the
  repair after the tree and 1,364 from global route, counted in the
  database. The resizer's line at the tree step reads 2,279, and the earlier
  top records (3,508 in top-route-4, 1,232 in top-route-3) took that line.
  About 2,000 of them lie on paths from `op_data` and `gr_in_data`, with the
  16 ps port margin among the causes. A trial that frees the library's delay
  cells for the tree step's repair (run top-grt-6, stopped at global route)
  needed 2,904 at global route, with no overflow and setup as before; the
  flow does not use it yet.
- Flat timing's port reference is not computed by the ECO. Its 12 ps setup
  target for paths from input ports rests on the gap of 6.4 ps at SS that
  flat timing showed against the ECO's own session on top-route-5's tree
  (flat timing then read +4.0 ps). A top with another tree needs that gap
  read again from `make flat-timing`.
- The tile's timing views are written from the flow's constraints, which
  keep every scan arc, rather than one for each mode (the top's are written
  for `func` and `shift` apart).
- The stages' stamps hash their inputs' names with their contents, and the
  stamps and results of earlier stages are named by absolute path, so a
  checkout at another path runs every stage from the tile's placement on
  again, even with unchanged inputs.
- The engine has 9% more placed cells than planned (467,929 (16 x 27,374 +
  29,945) against about 430,000).
- The tile's clock balancing added 0.96 mW of clock power a tile, about
  15 mW for the engine.
- Three top mutants survive that no test can catch. `signoff/pending` lists
  them with their reasons, under keys of the project's own, and the
  specification's test plan gives the same reasons.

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
levels and the floorplan check. A clean clone of commit `e891a12` passed it
in 25 minutes on 8 threads beside a sign-off run (19 minutes alone for
commit `2c56317`), with only the system paths set (no HOME, no user
Python).

`make signoff` builds both levels to GDS from a clean checkout (the tile first,
then its views, then the top), runs `signoff run` in full at each level and
then the project's own checks: `bumps` (the feed points agree with the grid),
`reset-sim`, `scan-sim`, `check-floorplan`, `vt-share`, `clock-report`,
`flat-timing` (SS setup, TT and FF hold, both modes, and the chain-input
proof) and `acc-ports`. It fails where any of them fails. In the release run
on 8 threads the tile took 74 minutes to its views, the top 111 minutes to
routing (62 of them detailed routing) and 21 minutes for its GDS stage with
the two ECO rounds; sign-off took about 10 minutes at the tile and
46 minutes at the top. `TILE_RUN=` and `TOP_RUN=` name the runs in the generated
port table and in the views' manifest; by default they name the commit.

`make views` then writes the hand-off views of both levels into
`build/views/` with a manifest (see [doc/integration.rst](doc/integration.rst)).
Other targets: `synth-tile`, `place-tile`, `route-tile`, `gds-tile`,
`abstract-tile`, `synth-top`, `place-top`, `route-top`, `gds-top`, `bench`,
`model`. Builds go to `build/`, which should be a link to a folder outside the
checkout.
