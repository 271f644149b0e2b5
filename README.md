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

Release 1.1 is commit fa26d30, and main's design is that release's. Its
boundary mapper keeps a row two cycles behind normalisation and uses its
Newton, numerator and shift units twice a row, so the tile synthesizes to
31,794 cells and 4,299.8 um2 of cells, 10.1% less area than 1.0's 34,849 and
4,782.6 um2, and its outline is 74.09 x 121.23 um (8,981.7 um2) against
74.09 x 135.81 um; the top follows at 330.43 x 319.68 um (105,630.6 um2)
against 330.43 x 348.84 um. A fresh clone of commit 65b342d (the same design,
bench, constraints and flow) with an empty build folder ran `make signoff`:
SIGNOFF PASS for the tile (signoff-tile-7) and the top (signoff-top-6), and
every own check passed. On that build, at the release commit, `signoff run
--release` gave SIGNOFF PASS at both levels (release-tile-2,
release-top-2), with `signoff/pending` empty. Records:
`runs/tile-area.rst` (area by unit and function, the plan, each change's
saving), `doc/design_review.rst` (the plan's review, findings A1 to A11, and
their outcome), `runs/release-1.1.rst` (clean build, release runs, paths by
class, DRC windows, hand-off), `rtl/CHANGES.rst`. The pictures in runs/ show
the 1.1 layouts.

Before the area work, main signed off again: whole runs with `--record` of
the tile and then the top on commit cc66223 gave SIGNOFF PASS
(signoff-tile-6, signoff-top-5) and added the tile's clipped-stack figure to
`runs/signoff.csv`, whose absence had failed a fresh clone's whole run. A
commit that changes what a run measures lands only after a whole run of each
level that it touches.

The held bench (`tb/*.sv` and the case folders of commit f154bbd) passes
unchanged on 1.1 in every run. After the release the tile's list of runs
gained a new case, `mapper_edges` (run mut-tile-2). Two checks of our own
stand beside the bench: `make mapper-diff` compares the mapper with 1.0's on
random rows, and `make equiv-merge` proves the transaxial merge equal to
1.0's. What stays open is listed below.

## Targets and measured figures

Release 1.1's figures come from the clean build of commit 65b342d, whose
layouts the release runs on commit fa26d30 judged; release 1.0's from its
release runs on commit 89868f3 (layouts of the clean build of commit
10ea185). Each names its run.

| target | specification | release 1.1 | run | release 1.0 | run |
|---|---|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +30.8 ps, hold +10.3 ps | signoff-tile-7, release-tile-2 | setup +37.8 ps, hold +9.8 ps | release-tile-1 |
| core clock, top | the same; fabric clock 2.0 ns | setup +40.7 ps, hold +13.0 ps | signoff-top-6, release-top-2 | setup +64.3 ps, hold +10.4 ps | release-top-1 |
| flat timing across both levels | no negative slack | func setup +30.7 ps at SS, hold +10.4 ps at FF (+36.5 ps across levels), shift met | check-flat-timing, clean build 1.1 | setup +27.1 ps, hold +9.9 ps (+19.7 ps across levels) | check-flat-timing, clean build 1.0 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 | signoff-top-6, `test=workload` | 29.72 | release-top-1 |
| workload of clipped stacks only | (no target of its own) | 23.24 (model 24.27) | bench-long, the specification's Throughput | 23.29 | bench-long |
| tile size | requirements' estimate about 28,000 cells; corrected plan about 32,000 at W = 6 (35,000 in 1.0); size limit 56,000 | 31,629 cells (31,794 synthesized) | signoff-tile-7 | 34,678 (34,849) | release-tile-1 |
| top size | about 14,000 cells of its own; size limit 28,000 | 15,680 cells (15,690 synthesized) | signoff-top-6 | 15,568 (15,578) | release-top-1 |
| outline | tile and top from the tile's placed area at 58% | 8,981.7 um2 (74.09 x 121.23 um), 105,630.6 um2 (330.43 x 319.68 um) | signoff-tile-7, signoff-top-6 | 10,061.9 um2 (74.09 x 135.81), 115,265.8 um2 (330.43 x 348.84) | release-tile-1, release-top-1 |
| tile utilization | 58% | 57.7% | check-layout, clean build 1.1 | 57.0% | check-layout, clean build 1.0 |
| SLVT share | at most 32% of cells | 0% | check-layout | 0% | check-layout |
| static IR drop | 3% per rail: 1.0% in the tile, 2.0% at the top | tile 0.14%; top 1.40% VDD, 1.69% VSS | signoff-tile-7, signoff-top-6 | tile 0.13%; top 1.26% VDD, 1.78% VSS | release-tile-1, release-top-1 |
| power | reported | tile 12.4 mW, top 168 mW on the workload at TT | signoff-tile-7, signoff-top-6 | 11.5 mW, 161 mW | release-tile-1, release-top-1 |
| floorplan | near-square, channels at most 12 um | aspect 1.034 (width over height), channels 11.35 um, spine 77 um | check-layout | 0.947, 11.35 um, 77 um | check-layout |
| accumulator report | share of tile area, read-to-write slack per port | 22.0%; +112.0, +92.1, +116.9, +122.6 ps | check-accumulator, clean build 1.1 | 19.3%; +108.6, +112.7, +81.9, +99.7 ps | check-accumulator on release-tile-1 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 99.5% and 97.6% | signoff-top-6, signoff-tile-7 | top 100%; tile 99.5% and 97.4% | release-top-1, release-tile-1 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 28 of 30 and 18 of 20 | signoff-top-6, signoff-tile-7 | top 29 and 19; tile 27 and 19 | release-top-1, release-tile-1 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on the windows drawn (three draws at each level) | signoff-*-7/6 and review-* in runs/release-1.1.rst | pass (one draw) | release-tile-1, release-top-1 |
| clock trees | insertion delay and skew at each level | tile flops 196.1 to 222.5 ps; top flops 428.4 to 448.3 ps, tile pins 235.7 to 252.9 ps | clock-trees, clean build 1.1 | 222.6 to 249.1; 425.9 to 439.8; 187.0 to 215.3 ps | clock-trees, clean build 1.0 |

## Releases

Each release is named by its commit; the repository holds no tags.

Release 1.1 is commit fa26d30. To rebuild it, clone the repository, `git
checkout fa26d30`, link or make an empty build folder, and run `make -j2
signoff` (about 65 minutes on 15 cores: flows, both whole runs, own checks),
then `signoff run signoff/fp_tile.toml --release --out
build/release/fp_tile`, the same for `fp_top`, and `make handoff`
(runs/release-1.1.rst).

Release 1.0 is commit 89868f3. To rebuild it, check out that commit into a
checkout of its own (`git worktree add ../fujieda-fp-1.0 89868f3`, or `git
checkout 89868f3` in a fresh clone), link or make an empty build folder
there, and run `make signoff`, then `make top-views` and `make handoff` from
the commit after it, fdd02f9 (at 89868f3 itself `make signoff` does not
build the top's own views). Its record is runs/release-1.0.rst; the whole
runs signoff-tile-6 and signoff-top-5 of commit cc66223, with the same
design, passed again in this work.

## Open items

- The sign-off command's DRC runs the deck on windows it draws: 36 of the
  tile's 104 and 218 of the top's 1,088 in each whole run; with two further
  seeds at each level, all passing, the draws reached 75 of the tile's windows
  and 387 of the top's (runs/release-1.1.rst, DRC windows). The other windows
  were not checked. It leaves out 10 rules in the tile and 15 at the top that
  stock blocks break too.
- Release 1.1's tile runs left mutants 26 (a bit of the Mz product's upper
  part) and 109 (the sign of d left out of the miss flag) alive, since no
  case of the tile's list reached either. The new case `mapper_edges`
  catches both, and the tile's mutants check gives 29 of 30 and 19 of 20
  with it (run mut-tile-2, `runs/mutant-tests.rst`); the table above keeps
  the release's figures. Mutants 24 (a clock gate's reset term) and 99 (a
  flop without its reset) change nothing at the ports under a reset of the
  specification's length, by the argument of `tb/README.rst`; not proved.
- The tile takes 12.4 mW on the workload against 11.5 mW in 1.0, though it is
  10% smaller. The mapper accounts for +0.85 mW of the +0.86 mW: its shared
  multipliers and shifters take operands that change in both cycles of a
  row, and its held registers are clocked every cycle (run power-1.1, in
  "Power by unit and kind (1.1)" in runs/). Glitch power is not in either
  figure.
- A workload made only of stacks clipped by the window gives 23.24 updates per
  cycle (1.0: 23.29), under the target of 24, which the sustained workload
  meets; the cause is lane packing (the specification, Throughput), and where
  the RTL loses 4.4% of cycles against the model has not been traced.
- The tile is 14% over the requirements' estimate of 28,000 cells (24% in
  1.0); the mapper's eleven products remain most of it (runs/tile-area.rst).
- The top's setup slack is +40.7 ps against +64.3 ps in 1.0, at the voxel
  input ports' hold buffers; the tile's is +30.8 against +37.8 ps. Both meet
  the same constraints.
- The spine stays 77 um: routing sets it (at 66 and 58 um global routing
  fails, runs top-spine-66 and top-spine-58).
- The clock of the top is the tool's tree, balanced against the tile's
  insertion delay from its Liberty, not a hand-built trunk.
- The SRAMs have typical timing views only, so every figure on an SRAM path is
  an estimate with a 10% derate.
- VSS drop at the top leaves 0.31 points to its 2.0% share and VDD 0.60, at
  the result SRAMs, on a 7 x 6 bump map (`doc/integration.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, and the early sign-off of both levels; about 13 to 17 minutes |
| `make signoff` | every level from the sources to GDS and views, both sign-off runs and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make bench-long` | the bench's long cases, outside CI and sign-off |
| `make mapper-diff`, `make equiv-merge` | the mapper against release 1.0's on random rows, and the transaxial merge proved equal to 1.0's; each with its bad input (`make mapper-diff-bad`) |
| `make tile-diff` | the tile beside release 1.1's in every distinct bench run, all outputs compared in every cycle, valid or not; with its bad input (`make tile-diff-bad`) |
| `make area-table`, `make path-classes` | the tile's area by unit and function at synthesis; the worst slack by class of path on the sign-off netlists |
| `make power-table` | a sign-off run's power by unit, function and kind, and the flops clocked without new data (`POWER_RUN`, `POWER_BASE`); with its bad input (`make power-table-bad`) |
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
