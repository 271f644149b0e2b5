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

Main signs off again. On commit cc66223, whose design, bench and
constraints are those of the release with the bench's later tests, a whole
run of the tile with `--record` and then of the top gave SIGNOFF PASS at both
levels (signoff-tile-6, signoff-top-5). A fresh clone of the previous head
had stopped at the tile's record check, because the tile's bench list had
gained `clipped_stacks` after the release and only `--only` runs had
followed, which leave that check out; `runs/signoff.csv` now holds its figure
(`bench_clipped_updates_per_cycle` 20.47, run signoff-tile-6), and the
other figures came out as recorded. From here on, a commit that changes what
a run measures lands only after a whole run of each level that it touches.

Release 1.0 is commit 89868f3. A fresh clone of commit 10ea185
with an empty build folder ran `make signoff` to the end: both levels from
the sources to GDS, SIGNOFF PASS for the tile (signoff-tile-5) and the top
(signoff-top-4), and every own check passed (runs/clean-build.rst). On the
release commit, whose sources of the design, bench, constraints and flow are
those of 10ea185, `signoff run --release` on the same build gave SIGNOFF PASS
for both levels (release-tile-1, release-top-1; runs/release-1.0.rst), with
`signoff/pending` empty. `make handoff` then wrote the hand-off views of both
levels from that build at commit fdd02f9, which changed only how the build
handles stamps, GDS dates and the top's own views (the manifest is in the
build folder; its file list is in runs/release-1.0.rst).

The final DEFs and the tile's views of the clean build are byte for byte those
of commit 2659a64, so the pictures in runs/ show the released layouts. RTL
freeze is declared at commit 29121d2, with the outline in the table below;
the two RTL
changes since (the reset synchronizer's scan bypass as a kit cell, and the
top's assertions waiting for a reset) each came from a failing sign-off
check and are described in runs/top-ir-reset.rst.

Since the release the bench has tests that catch four of the release's six
surviving mutants (runs/mutant-tests.rst); the whole runs signoff-tile-6 and
signoff-top-5 judged that bench. What stays open is listed below.

## Targets and measured figures

Figures are from the release runs on commit 89868f3 (layouts of the clean
build of commit 10ea185) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +37.8 ps, hold +9.8 ps (SS, TT, FF, both modes) | release-tile-1 |
| core clock, top | the same; fabric clock 2.0 ns | setup +64.3 ps, hold +10.4 ps (SS, TT, FF, both modes) | release-top-1 |
| flat timing across both levels | no negative slack | func setup +27.1 ps at SS, hold +9.9 ps at FF (+19.7 ps across levels), shift met | check-flat-timing in clean-build |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.72, every sums word compared | release-top-1, bench `test=workload` |
| workload of clipped stacks only | (no target of its own) | 23.29 (model 24.34), bit-exact | bench-long in doc/spec.rst, Throughput |
| tile size | requirements' estimate about 28,000 cells; corrected plan about 35,000 at W = 6; size limit 56,000 | 34,678 cells (34,849 synthesized) | release-tile-1 |
| top size | requirements' estimate about 14,000 cells of its own; size limit 28,000 | 15,568 cells (15,578 synthesized) | release-top-1 |
| outline, frozen at RTL freeze | tile at most 10,070 um2, top at most 115,300 um2 | 10,061.9 um2 (74.09 x 135.81 um), 115,265.8 um2 (330.43 x 348.84 um) | release-tile-1, release-top-1 |
| tile utilization | 58% | 57.0% | check-layout in clean-build |
| SLVT share | at most 32% of cells | 0% | check-layout in clean-build |
| static IR drop | 3% per rail: 1.0% in the tile, 2.0% at the top | tile 0.13%; top 1.26% VDD, 1.78% VSS | release-tile-1, release-top-1 |
| power | reported | tile 11.5 mW, top 161 mW on the workload at TT | release-tile-1, release-top-1 |
| floorplan | near-square, channels at most 12 um | aspect 0.947, channels 11.35 um | check-layout in clean-build |
| accumulator report | share of tile area, read-to-write slack per port | 19.3%; +108.6, +112.7, +81.9, +99.7 ps | check-accumulator on release-tile-1 |
| coverage | 90% of lines and branches | top 100% of lines and branches; tile 99.5% and 97.4% | release-top-1, release-tile-1 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; tile 27 of 30 and 19 of 20 | release-top-1, release-tile-1 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (DRC on the windows the command draws) | release-tile-1, release-top-1 |
| clock trees | insertion delay and skew at each level | tile flops 222.6 to 249.1 ps; top flops 425.9 to 439.8 ps, tile pins 187.0 to 215.3 ps | clock-trees in clean-build |

## Release 1.0

Release 1.0 is commit 89868f3; the repository holds no tags, so the commit
names it. To rebuild it, check out that commit into a checkout of its own
(`git worktree add ../fujieda-fp-1.0 89868f3`, or `git checkout 89868f3` in
a fresh clone), link or make an empty build folder there, and run `make
signoff`, then `make top-views` and `make handoff` from the commit after it,
fdd02f9 (at 89868f3 itself `make signoff` does not build the top's own
views). `make signoff` takes about 75 minutes on 15 cores and ends with both
sign-off verdicts and the own checks; `make handoff` writes `build/handoff/`
with its manifest. Its open
items are those below.

## Open items

- The sign-off command's DRC ran the deck on 238 of the top's 1,190 windows
  and 36 of the tile's 112, which it draws itself. The other windows were not
  checked. It leaves out 14 rules at the top and 10 in the tile that stock
  blocks break too.
- In the release runs six mutants survived (tile 6, 14, 24 and control 99,
  top 23 and control 101; runs/clean-build.rst). After the release the bench
  gained tests that catch four of them (`test=issue_rate`, the tile's own
  `clipped_stacks` and `stream_edges` runs, and a scan-mode phase of
  `test=core_reset`); runs mut-tile-1 and mut-top-1 in runs/README.rst. One
  control mutant still survives at each level, a flop without its reset, and
  `tb/README.rst` (Survivors that the ports cannot show) gives the argument
  that neither changes anything at the ports under a reset of the
  specification's length. Neither is proved.
- A workload made only of stacks clipped by the window gives 23.29 updates per
  cycle, 3% under the target of 24, which the sustained workload meets. The
  cause is lane packing on the tiles that see 1 and 7 axial segments; the RTL
  also takes 4.5% more cycles than the model there, and where it loses them
  has not been traced (doc/spec.rst, Throughput).
- The tile is 25% over the requirements' estimate of 28,000 cells, because the
  boundary mapper alone is about 17,000 cells and no window width in 6 to 9
  changes that.
- The spine is 77 um rather than the planned 55 um (run top-spine).
- The clock of the top is the tool's tree, balanced against the tile's
  insertion delay from its Liberty, not a hand-built trunk.
- The SRAMs have typical timing views only, so every figure on an SRAM path is
  an estimate with a 10% derate.
- VSS drop at the top leaves 0.22 points to its 2.0% share, at the result
  SRAMs. The drop figures assume the bump map of `doc/integration.rst`.
- The hand-off views were written at commit fdd02f9, not at the release
  commit 89868f3, because that commit's `make signoff` does not build the
  top's own views.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, and the early sign-off of both levels; about 13 to 17 minutes |
| `make signoff` | every level from the sources to GDS and views, both sign-off runs and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make bench-long` | the bench's long cases, outside CI and sign-off |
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
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/README.rst`: the runs table, with a record of each run that decided something
