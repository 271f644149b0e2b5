# Fujieda-FP

Fujieda-FP is the distance-driven cone-beam forward projector of a helical CT
reconstruction accelerator, built in ASAP7 at 1.125 GHz. Voxel rows stream in
from the west edge into ping-pong slab buffers and are broadcast to eight
identical tiles, each of which projects them for its own view onto a window of
6 x 4 detector cells and keeps the sums in flip-flops. At the end of a pass the
sums stream out of the east edge. Configuration goes through an AHB-Lite slave
on its own clock. The tile `fp_tile` is hardened once and placed eight times
under the top `fp_top`, which also holds ten SRAMs.

![routed top](runs/fp_top.png)

## Status

The tile is signed off: its whole sign-off run gave SIGNOFF PASS
(runs/signoff-tile-2.txt, commit 29121d2's layout). The top reaches GDS and
meets timing in the flow; its whole sign-off run and what it left open are in
runs/signoff-top-1.txt and `signoff/pending`. The design as a whole is
**not signed off**.

RTL freeze is declared at commit 29121d2. Later RTL changes need a reason from
a report, a review or a failing test. The outline that the tile's 58%
utilization gives, from the routed top, is a die of 330.43 x 348.84 um
(115,265 um2), with tiles of 74.09 x 135.81 um.

## Targets and measured figures

Figures are from commit 29121d2 and the run named beside each.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +37.8 ps, hold +9.8 ps (SS, TT, FF, both modes) | signoff-tile-2 |
| core clock, top | the same; fabric clock 2.0 ns | setup +39.9 ps, hold +11.5 ps (flow's extraction) | top-final |
| flat timing across both levels | no negative slack | func SS setup +22.4 ps, hold +10.0 ps at FF | check-flat-timing (tile layout of signoff-tile-1) |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.72, every sums word compared | bench `test=workload` |
| tile size | about 28,000 cells | 34,849 cells synthesized at W = 6 | tile-width |
| tile utilization | 58% | 57.0% | signoff-tile-2 |
| SLVT share | at most 32% of cells | 0% | check-layout |
| static IR drop | 3% per rail, 1.0% in the tile | tile 0.13% | signoff-tile-2 |
| outline | near-square, channels at most 12 um | aspect 0.947, channels 11.35 um | check-layout |
| accumulator report | share of tile area, read-to-write slack per port | 19.3%; +108.6, +112.7, +81.9, +99.7 ps | doc/accumulator.rst |
| coverage | 90% of lines and branches | 99.5% lines, 97.4% branches | signoff-tile-2 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | mutant check on the bench of commit f0b99ba |

## Open items

- The top's own sign-off items that failed stand in `signoff/pending` with
  their figures (runs/signoff-top-1.txt).
- The locked cell counts (56,000 for the tile, 28,000 for the top) are twice
  the requirements' plan; they are listed in `signoff/pending`.
- The tile is 25% over its planned 28,000 cells, because the boundary mapper
  alone is about 17,000 cells and no window width in 6 to 9 changes that.
- The spine is 77 um rather than the planned 55 um (run top-spine).
- The clock of the top is the tool's tree, balanced against the tile's
  insertion delay from its Liberty, not a hand-built trunk.
- The SRAMs have typical timing views only, so every figure on an SRAM path is
  an estimate with a 10% derate.
- One control mutant survives; `tb/README.rst` gives the argument that it
  changes nothing at the ports.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, and the early sign-off of both levels; about 19 minutes |
| `make signoff` | every level from the sources to GDS and views, both sign-off runs and the project's own checks |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make tile-route`, `make top-place`, ... | single stages; see `flow/README.rst` |

The project needs the installed `signoff` command, which is the sign-off; the
team's tools, described in `tools/README.rst`; OpenROAD, KLayout and
Verilator; and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/accumulator.rst`: the accumulator report
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the runs table, with a record of each run that decided something
