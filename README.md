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

Both levels are signed off. The whole sign-off runs of commit 2659a64 gave
SIGNOFF PASS for the tile (runs/signoff-tile-4.txt) and then for the top
(runs/signoff-top-3.txt), in both modes at every corner, and the top's figures
are recorded in runs/signoff.csv. The project's own checks (`make checks`)
passed on the same layouts. What stays open is listed below and in
`signoff/pending`.

RTL freeze is declared at commit 29121d2. Later RTL changes need a reason from
a report, a review or a failing test, and two have been made since: the
reset synchronizer's scan bypass became a kit cell (the crossing check), and
the top's assertions wait for a reset (the tile's gate-level run). Both are
described in runs/top-ir-reset.rst. The outline that the tile's 58%
utilization gives, from the routed top, is a die of 330.43 x 348.84 um
(115,265 um2), with tiles of 74.09 x 135.81 um.

## Targets and measured figures

Figures are from commit 2659a64 and the run named beside each.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +37.8 ps, hold +9.8 ps (SS, TT, FF, both modes) | signoff-tile-4 |
| core clock, top | the same; fabric clock 2.0 ns | setup +64.3 ps, hold +10.4 ps (SS, TT, FF, both modes) | signoff-top-3 |
| flat timing across both levels | no negative slack | func SS setup +27.1 ps, hold +9.9 ps at FF, shift met | check-flat-timing on signoff-tile-4 and signoff-top-3 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.72, every sums word compared | signoff-top-3, bench `test=workload` |
| tile size | about 28,000 cells | 34,849 cells synthesized at W = 6 | tile-width, signoff-tile-4 |
| top size | about 14,000 cells of its own | 15,578 cells synthesized | signoff-top-3 |
| tile utilization | 58% | 57.0% | signoff-tile-4 |
| SLVT share | at most 32% of cells | 0% | check-layout |
| static IR drop | 3% per rail: 1.0% in the tile, 2.0% at the top | tile 0.13%; top 1.26% VDD, 1.78% VSS | signoff-tile-4, signoff-top-3 |
| power | reported | tile 11.5 mW, top 161 mW on the workload at TT | signoff-tile-4, signoff-top-3 |
| outline | near-square, channels at most 12 um | aspect 0.947, channels 11.35 um | check-layout |
| accumulator report | share of tile area, read-to-write slack per port | 19.3%; +108.6, +112.7, +81.9, +99.7 ps | doc/accumulator.rst |
| coverage | 90% of lines and branches | 100% of 943 lines, 100% of 362 branches | signoff-top-3 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one proved equivalent), 19 of 20 | signoff-top-3 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | signoff-tile-4, signoff-top-3 |
| clock trees | insertion delay and skew at each level | tile 222.6 to 249.1 ps (26.5 ps); top flops 425.9 to 439.8 ps, tile pins 187.0 to 215.3 ps | clock-trees |

## Open items

- The sign-off command's DRC ran the deck on 238 of the top's 1,190 windows,
  which it draws itself, and leaves out 16 rules that stock blocks break too.
  The other windows were not checked.
- The locked cell counts (56,000 for the tile, 28,000 for the top) are twice
  the requirements' plan; they are listed in `signoff/pending`.
- The tile is 25% over its planned 28,000 cells, because the boundary mapper
  alone is about 17,000 cells and no window width in 6 to 9 changes that.
- The spine is 77 um rather than the planned 55 um (run top-spine).
- The clock of the top is the tool's tree, balanced against the tile's
  insertion delay from its Liberty, not a hand-built trunk.
- The SRAMs have typical timing views only, so every figure on an SRAM path is
  an estimate with a 10% derate.
- VSS drop at the top leaves 0.22 points to its 2.0% share, at the result
  SRAMs. The drop figures assume the bump map of `doc/integration.rst`.
- A long workload made only of stacks clipped by the window has not been run.
  The model puts its steady state at about 24.5 updates per cycle, close to
  the target, and the bench's short clipped case gives 20.47 with its fill and
  drain counted (doc/spec.rst, Throughput).
- One control mutant survives at each level, a flop without its reset;
  `tb/README.rst` (Survivors that the ports cannot show) gives the argument
  that neither changes anything at the ports under a reset of the
  specification's length. Neither is proved.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, and the early sign-off of both levels; about 13 to 17 minutes |
| `make signoff` | every level from the sources to GDS and views, both sign-off runs and the project's own checks |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make tile-clock-tree`, `make top-clock-tree` | clock arrival at every sink of the final layout |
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
