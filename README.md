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

![Top level after routing, run top-route-7b](doc/top_layout.png)

The picture shows M5 and M7 of `serchio_abw` after detailed routing and the
ECO (run top-route-7b): the 4 x 4 tile array, whose M5 shows in purple, and
the column buses on M7 (olive) that run from the north band down over tile
rows 0 to 2.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the design
review is [doc/design_review.rst](doc/design_review.rst) and the integration
guide is [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status: release 1.5, both levels signed off

Release 1.5 is the run recorded in [runs/release-1.5.rst](runs/release-1.5.rst).
It closes the top's hold at FF that release 1.4 left open. The RTL is that
of release 1.4 (commit `d90d61d`, with the ring node's repair for accesses
that meet a core reset) and the tile is run tile-route-9 of release 1.4. The
one change is to the routed ECO (commit `1970314`): it now times the paths
from input ports against the reference register that sign-off picks at each
corner alone, on the tree as it stands, and its skew trim takes no swap that
would leave such a path below its hold target. Run top-route-7b is
top-route-7's routed database taken through the GDS stage again with the new
ECO; every change is a Vt swap, so no wire moved. The release 1.4 ECO, which
produced top-route-7, runs at commit `15245e3`. The top was laid out again
for the ring node's RTL change in release 1.4, so no functional ECO patch of
an earlier layout was made, and none is kept.

- `abw_tile` (run tile-route-9): **SIGNOFF PASS**, 28 checks (release 1.4):
  27,314 cells, setup +4.0 ps, hold +6.8 ps at FF, 8.70 mW, size check
  23,983 cells against a bar of 39,000.
- `serchio_abw` (run top-route-7b): **SIGNOFF PASS**, 29 checks. Setup is
  +5.5 ps at SS and hold +6.6 ps at SS, +7.1 ps at TT and +3.3 ps at FF, in
  both modes (estimates, since the SRAM's paths rest on its typical view).
  The size check passed (16,748 cells, buffers and ties aside, against a bar
  of 21,000).
- `make signoff` ran as a whole on these databases (`TILE_RUN=tile-route-9
  TOP_RUN=top-route-7b`, 106 minutes on 8 threads): both sign-offs passed
  again, the top's with its `record` check against the figures recorded by
  its first run, and `bumps`, `reset-sim`, `scan-sim`, `check-floorplan`,
  `vt-share`, `flat-timing` (setup +4.0 ps at SS, hold +8.5 ps at TT and
  +3.0 ps at FF, both modes) and `acc-ports` passed, with `hold-cells`,
  `hold-gap` and `clock-power` reporting. The target failed on one step:
  `clock-report` finds the top's register skew at FF 49.8 ps against 47.0
  (42.1 ps at SS, 34.8 ps at TT).

## Targets and results

The following table sets each target of the specification against the
figure of release 1.5 (tile-route-9 and top-route-7b, flow of commit
`1970314`, RTL of commit `d90d61d`) and the check that gave it. Timing is sign-off's, at SS for setup,
with 5% derates and 28 ps of uncertainty.

| Target | Specification | Measured | Check | Result |
|---|---|---|---|---|
| Core clock, tile | 941 ps | setup +4.0 ps, hold +6.8 ps at FF (tile-route-9) | sign-off `slack` | closed |
| Core clock, top | 941 ps | setup +5.5 ps at SS; hold +6.6 ps at SS, +7.1 ps at TT, +3.3 ps at FF (top-route-7b; estimates, since sign-off times the SRAM's paths from its typical view, derated by 10%) | sign-off `slack` | closed |
| Flat timing across the levels | 941 ps, SS setup, TT and FF hold | setup +4.0 ps at SS; hold +8.5 ps at TT, +3.0 ps at FF, both modes (top-route-7b; estimates, as the SRAM's paths rest on its typical view) | `make flat-timing` | closed |
| Chain-input false path | proven | every path from `scan_in[0..7]` ends at a scan input held by SE = 0 in `func` (8 of 8), all live in `shift` | `make flat-timing` | closed |
| Accumulator-file ports | single-cycle, no exceptions | worst +45.1 ps setup, +43.7 ps hold, no exception on the file | `make acc-ports` | closed |
| Register skew | 5% of the period (47 ps) | tile 27.6 ps at SS; top 42.1 ps at SS, 34.8 ps at TT, 49.8 ps at FF | `make clock-report` | open at FF |
| Tile clock offset | within 30 ps of the top's register mean | every tile within -19.8 to +8.4 ps at SS, TT and FF | `make clock-report` | closed |
| Clock-pin slew | 60 ps at TT | tile 30 ps, top 32 ps | sign-off `clocks` | closed |
| Slew | 320 ps at SS | no pin over the limit at either level | sign-off `electrical` | closed |
| Pair rate | one unskipped pair per 272 cycles | 272 cycles | top bench, `test=workload` | closed |
| Passing-bus latency | exactly 2 cycles | 2 cycles in every run, RTL and gatesim | top bench | closed |
| Engine size | about 430,000 placed cells | 463,851 (16 x 27,314 + 26,827) | sign-off | over by 8% |
| Hold buffers | release 1.3: at most 403 a tile and 2,825 at the top | tile 727, top 2,584 | `make hold-cells` | top closed, tile open |
| Tile count | 16, or 12 if a tile exceeds 29,715 cells | 16 (`TILE_COLS` = 4), 25,884 at synthesis | tile-route-9 | closed |
| Synthesized size | at most 1.5 times the estimates of 26,000 (tile) and 14,000 (top) cells | tile 23,983 and top 16,748 cells, buffers and ties aside (bars 39,000 and 21,000) | sign-off `size` | closed |
| Tile utilization | 58% at start | 58.6% at floorplan, 64.4% routed | `make check-floorplan`, sign-off | closed |
| Channels between tiles | at most 12 um | 2.16 um between columns, 11.34 um between rows | `make check-floorplan` | closed |
| Outline | near square, frozen | 384.48 x 380.70 um, tile 88.56 x 73.44 um | sign-off `goals` | closed |
| SLVT share | at most 32% of cells | 15.4% tile, 5.8% top | `make vt-share` | closed |
| Scan | full scan, chains per domain | 2 tile chains of 1,922 and 1,923 flops, 9 top chains of at most 8,413 flops (the ring chain 133) | `make scan-sim` | closed |
| Reset | no control output unknown after reset | 3 tile and 5 top outputs known | `make reset-sim` | closed |
| Power | from the sustained workload; release 1.3: at most 175.2 mW, tile 9.42 mW | 165.0 mW (each tile 8.70 mW, 2.94 mW of it clock) | sign-off `power` | closed |
| Static IR drop | 1.6% top, 0.4% tile | top 1.18%, tile 0.22% | sign-off `ir` | closed |
| DRC, LVS, routing | clean | clean at both levels | sign-off | closed |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30/30 and 20/20, top 29/30 and 18/20 | sign-off | closed |
| Coverage | 90% of lines and branches | tile 98.9% and 98.6%, top 99.4% and 98.8% | sign-off | closed |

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
| `d90d61d` | the ring node settles an access that a core reset catches one ring cycle after it sees the reset, and one taken while it sees the reset after at most 3 ring cycles | a core reset kept the crossing busy until its end, so frames that kept the master's rules were discarded and a read was never answered (top bench, `test=reset_ring`, which fails on the earlier RTL) |

The change of `ede0b51` is outside synthesis, so neither level's netlist
changed with it. The change of `d90d61d` is in the top alone (2 flops and
their logic), and the top was laid out again for it (top-route-7).

## Accumulator file

The accumulator file is built from library flops and multiplexers only, every
one of its nine ports is single-cycle, and neither level's SDC holds an
exception that touches it. `make acc-ports` shows all three on the tile's
sign-off netlist (cell types of the file, the worst path of each port, and
every exception that sign-off applied at both levels), and writes the full
table of each port's worst setup and hold paths into the specification,
section 5.3.

<!-- acc-ports begin: written by flow/scripts/acc_port_slack.tcl -->

Worst slack of each accumulator-file port in ps, from run tile-route-9 (ports 0 to 3 are the lanes', read port 4 the post unit's):

| Port | Setup, SS | Hold, FF | Hold, TT |
|---|---|---|---|
| read 0 | 82.8 | 82.7 | 118.1 |
| read 1 | 46.9 | 79.9 | 112.7 |
| read 2 | 63.2 | 55.4 | 81.2 |
| read 3 | 45.1 | 73.7 | 105.0 |
| read 4 | 487.0 | 70.2 | 102.3 |
| write 0 | 91.7 | 56.0 | 78.7 |
| write 1 | 69.0 | 43.7 | 67.2 |
| write 2 | 123.2 | 49.8 | 74.3 |
| write 3 | 76.0 | 46.7 | 73.2 |

<!-- acc-ports end -->

## Open items

- The top's register skew at FF: 49.8 ps against 47.0 (`make clock-report`;
  42.1 ps at SS, 34.8 ps at TT), 2.6 ps more than in top-route-7. The
  routed ECO trims the tree at SS with RVT and LVT buffers, which add about
  1.7 times as much delay at SS as at FF, so the 141 registers under one
  such branch (the drain FIFO of column 1 and its neighbours) lie mid-range
  at SS but earliest at FF, while the latest at FF sit under an all-SLVT
  gated branch. A model of single and paired Vt swaps on the final tree
  found none that leaves both corners under 46.5 ps, and a trial trim that
  let registers pass the latest within each corner's target reached
  43.4 ps at SS and 48.7 ps at FF (release 1.5's run record). A tree that
  needs less trimming is not done. Listed in `signoff/pending`.
- Hold from the input ports at FF is +3.3 ps at sign-off, under the ECO's
  own +4 ps target, on the paths from `op_valid` and `op_data` to the
  broadcast's input registers: their cells are all RVT, so no Vt swap can
  lengthen them, and the trim may not lower them further.
- Hold cells in a tile: 727 (tile-route-7, and tile-route-9, the same) against the target of 403 for
  release 1.3. The delay cells mend each endpoint with one cell, so the count
  follows the endpoints: 329 on the tile's input ports, whose capturing
  registers lie up to 16 ps after the reference register at FF, 301 between
  registers with no logic between them and 97 on scan paths. Trial
  tile-route-8, with a 4 ps margin in place of 10, needed 556 and signed off
  with hold at +1.1 ps at FF; the top was not rebuilt on it. The two attempts
  are listed in `signoff/pending`.
- The hold margin of 10 ps rests on the tile's measured gap (the global-route
  estimate up to 9.0 ps optimistic at FF). At the top the measured gap
  (release 1.3: up to 51.5 ps, 12.0 ps at the 5% point) holds the routed
  ECO's clock-tree swaps, so it sizes no margin there, and the ECO's hold
  swaps mend what is left (top-route-7b: up to 37.1 ps at FF, 14.6 ps at
  the 5% point).
- The ECO's route mode (buffers in and out, drivers sized, the changed nets
  routed again) is scripted but not used by the flow: on the routed top its
  detailed route checks the whole die, took 24 and 23 minutes for its first
  two passes with about 500 violations left, and stopped in its third pass
  with DRT-1231 on the scan-enable pins of three flops that the ECO had not
  changed (release 1.0). Every ECO round therefore swaps Vt flavours only.
- The clock trees' own buffers are now most of the clock power: 2.15 mW of
  the tile's 2.94 mW are its 498 `BUFx24`, and 3.7 mW of the top's 10.7 mW
  are the 326 balancing buffers that delay the top's registers to the tile
  branch (register latency 589 ps at SS, top-route-7b).
- The tile's timing views are written from the flow's constraints, which
  keep every scan arc, rather than one for each mode (the top's are written
  for `func` and `shift` apart).
- The stages' stamps hash their inputs' names with their contents, and the
  stamps and results of earlier stages are named by absolute path, so a
  checkout at another path runs every stage from the tile's placement on
  again, even with unchanged inputs.
- The engine has 8% more placed cells than planned (463,851 (16 x 27,314 +
  26,827) against about 430,000); sign-off's size check counts 400,476
  synthesized cells, buffers and ties aside (16 x 23,983 + 16,748).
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
levels and the floorplan check. A clean clone of commit `ae1f487` passed
`.ci/run` in 19 minutes on 8 threads beside a run of the top's ECO, with
only the system paths set (no HOME, no user Python).

`make signoff` builds both levels to GDS from a clean checkout (the tile first,
then its views, then the top), runs `signoff run` in full at each level and
then the project's own checks: `bumps` (the feed points agree with the grid),
`reset-sim`, `scan-sim`, `check-floorplan`, `vt-share`, `clock-report`,
`flat-timing` (SS setup, TT and FF hold, both modes, and the chain-input
proof), `acc-ports`, and the reports `hold-cells` (hold cells by path
class), `hold-gap` (the flow's hold timing against sign-off's, endpoint by
endpoint) and `clock-power` (clock power by part and the clock gates'
enable duty). It fails where any of them fails. In release 1.4, on 8
threads beside other runs, the tile took 51 minutes to its views and the top
101 minutes from synthesis to its GDS (about 45 of them detailed routing,
about 20 the GDS stage with its three ECO rounds); sign-off took 8 minutes at
the tile on 6 jobs and 41 minutes at the top on 8, most of it the deck's
DRC. In release 1.5 the top's GDS stage alone took 20 minutes and its
sign-off 46, and `make signoff` on the built databases took 106 minutes. `TILE_RUN=` and `TOP_RUN=` name the runs in the generated
port table and in the views' manifest; by default they name the commit.

`make views` then writes the hand-off views of both levels into
`build/views/` with a manifest (see [doc/integration.rst](doc/integration.rst)).
Other targets: `synth-tile`, `place-tile`, `route-tile`, `gds-tile`,
`abstract-tile`, `synth-top`, `place-top`, `route-top`, `gds-top`, `bench`,
`model`. Builds go to `build/`, which should be a link to a folder outside the
checkout.
