# Fujieda-FP

Fujieda-FP is the distance-driven cone-beam forward projector of a helical CT
reconstruction accelerator, built in ASAP7 for a 1.25 GHz and a 1.125 GHz speed
grade from one layout. Voxel rows stream in
from the west edge into ping-pong slab buffers and are broadcast to eight
identical tiles, each of which projects them for its own view onto a window of
6 x 4 detector cells and keeps the sums in flip-flops. At the end of a pass the
sums stream out of the east edge. Configuration goes through an AHB-Lite slave
on its own clock. The tile `fp_tile` is hardened once and placed eight times
under the top `fp_top`, which also holds ten SRAMs.

![routed top](runs/fp_top.png)

## Status

Release 1.6, the power-recovery release at the 1.25 GHz grade, is in
progress and not made yet; release 1.5 (commit 8a63136) stays the release.
The tile of 1.6 is done: its clock gates stand at the median of their flops
before the tree, and two flow stages give setup slack back as slower
threshold voltages after the tree and after routing, away from the port
paths. A fresh clone of commit 32d6ec9 with an empty build folder ran `make
signoff`: SIGNOFF PASS for `fp_tile_g1250` (11.133 mW on the workload at TT
and 1.25 GHz against 1.5's 11.663 mW and the budget of 11.5 mW; setup
+17.5 ps, hold +11.7 ps, IR 0.21%, SLVT 10.1% of the cells) and for
`fp_tile`. The top of that build gates the broadcast's payload feeders
(`make top-diff` against 1.5's top passes) and failed one item of its whole
run at 1.25 GHz, the clocks check's port skew: the voxel input's pin flops,
which the flow now clocks one level nearer the root to open their window,
came out 49 ps ahead of the registers' mean arrival against a limit of 40
ps. The plan is in the specification (Power in release 1.6, Clock trees),
its review in `doc/design_review.rst` (P-R1 to P-R12) and the attempts in
`runs/power-1.6.rst`.

Release 1.5 is commit 8a63136. It recovers area at the top: the spine
between the two rows of tiles is 58.05 um in place of 77.22 um, so the die is
330.43 x 300.51 um (99,297 um2, 6.0% less than release 1.4's 105,630.6 um2)
with the same function, tile, port budgets in nanoseconds and both speed
grades. The eight drain buses are joined column by column near the tiles
(`fp_drain_join`) instead of at the result collector, the slab sets start
28 um from the west edge so that the egress zone holds the view table, and
repair's hold buffers at the top are SLVT. The tile is release 1.4's: its
RTL, flow and layout are unchanged, and its GDS, abstract and timing views
came out byte for byte the same in a build of release 1.4's commit and in
this release's clean build (`runs/release-1.5-tile.sha256`). `ID` reads
0x4650_0150. A fresh clone of commit eb9850e with an empty build folder
ran `make signoff` (both levels built, whole runs of `fp_tile_g1250`,
`fp_tile`, `fp_top_g1250` and `fp_top`, own checks): SIGNOFF PASS in all
four (signoff-tile-g1250-2, signoff-tile-11, signoff-top-g1250-2,
signoff-top-10), and every own check passed. On that build, at the record
commit 8a63136, `signoff run --release` gave SIGNOFF PASS for all four
(release-tile-g1250-2, release-tile-6, release-top-g1250-2, release-top-6),
`make handoff` wrote the hand-off with its manifest, and DRC with new seeds
(19 and 20 at the top) passed. The plan is in
the specification (Floorplan, Spine height in release 1.5), its review in
`doc/design_review.rst` (A-R1 to A-R10), the attempts in
`runs/top-area-1.5.rst` and the release in `runs/release-1.5.rst`.

Release 1.4 (commit 5ba43e6) stays buildable: a checkout of it passes
`signoff lock` with the lock as it is. Release 1.3 (commit e5ff316) is the
1.125 GHz grade's earlier release, made by an ECO on release 1.2's layouts.

The held bench, its cases, the model and the lock are unchanged. Own checks
stand beside the bench as before: `make test-id`, `make top-diff` (1.5's top
beside the top, every output in every cycle), `make equiv-drain`, `make
tile-diff`, `make equiv-queue`, `make mapper-diff`, `make equiv-merge`. What
stays open is listed below.

## Targets and measured figures

Release 1.5's figures come from the clean build of commit eb9850e, whose
layouts the release runs judged, at both grades; release 1.4's from the clean
build of commit d0dc899. The tile is the same layout in both. Older
releases' figures are in their records. Each names its run.

| target | specification | release 1.5 | run | release 1.4 | run |
|---|---|---|---|---|---|
| tile at 1.25 GHz | 800 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +34.5 ps, hold +9.4 ps (the same layout as 1.4's) | signoff-tile-g1250-2 | setup +34.5 ps, hold +9.4 ps | signoff-tile-g1250-1 |
| tile at 1.125 GHz | 888 ps, the same | setup +71.0 ps, hold +9.4 ps | signoff-tile-11 | setup +71.0 ps, hold +9.4 ps | signoff-tile-10 |
| top at 1.25 GHz | 800 ps; fabric clock 2.0 ns; port budgets in ns | setup +9.1 ps, hold +9.2 ps | signoff-top-g1250-2 | setup +5.2 ps, hold +1.0 ps | signoff-top-g1250-1 |
| top at 1.125 GHz | 888 ps, the same | setup +97.1 ps, hold +9.2 ps | signoff-top-10 | setup +93.2 ps, hold +1.0 ps | signoff-top-9 |
| flat timing across both levels | no negative slack, func and shift | 800 ps: func setup +9.5 ps at SS (+93.7 ps across levels), hold +8.8 ps at FF (+45.2 ps across levels); 888 ps: setup +97.5 ps, hold +8.8 ps; shift met at both | check-flat-timing, clean build 1.5 | 800 ps: setup +6.4 ps, hold +9.4 ps; 888 ps: setup +94.4 ps, hold +9.4 ps | clean build 1.4 |
| outline of the top | near-square; at most 105,700 um2; issue's goal at most 102,000 um2 | 330.43 x 300.51 um, 99,297 um2, aspect 1.100, spine 58.05 um, channels 11.35 um | signoff-top-g1250-2, check-layout | 330.43 x 319.68 um, 105,630.6 um2, aspect 1.034, spine 77.22 um | signoff-top-g1250-1 |
| nets across the spine | within the tracks at the fullest cut | 682 nets against 1,359 tracks (50%), no gcell edge over after routing | top-area-1.5-e58 | 1,029 against 2,335 (44%) | top-area-1.5-base |
| SLVT share | at most 32% of cells at each level | tile 28.7% (9,778 of 34,084), top 20.6% (4,880 of 23,688; hold buffers) | check-layout, clean build 1.5 | tile 28.7%, top 2.2% (505 of 22,754) | check-layout, clean build 1.4 |
| power on the workload at TT | 1.25 GHz: tile at most 11.5 mW, top at most 173 mW; the issue's goal: the top no more than 1.4's | tile 11.66 mW (miss, 1.4% over); top 169.45 mW (miss of the issue's goal by 0.18 mW, 0.1%); at 888 ps tile 10.52 mW, top 152.81 mW | signoff-tile-g1250-2, signoff-top-g1250-2, signoff-tile-11, signoff-top-10 | tile 11.66 mW, top 169.27 mW; 10.52 and 152.7 mW at 888 ps | signoff-*-g1250-1, signoff-tile-10, signoff-top-9 |
| energy per update | beside 1.4's | 4.59 pJ at 1.25 GHz and at 1.125 GHz | signoff-top-g1250-2, signoff-top-10 | 4.58 pJ (4.59 at 1.125 GHz) | signoff-top-g1250-1 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 a cycle: 36.95 G a second at 1.25 GHz | signoff-top-g1250-2, `test=workload` | the same | signoff-top-g1250-1 |
| tile size | requirements' estimate about 28,000 cells; size limit 56,000 | 30,719 synthesized, 315 spares, 4,850.9 um2 | signoff-tile-g1250-2 | the same | signoff-tile-g1250-1 |
| top size | about 14,000 cells of its own; ceiling 28,000 | 16,556 synthesized, 23,688 placed with repair, 3,435 um2, 192 spares | signoff-top-g1250-2 | 16,541 synthesized, 22,754 placed, 3,331.3 um2, 192 spares | signoff-top-g1250-1 |
| tile utilization | at most 58% | 57.1% | check-layout, clean build 1.5 | 57.1% | clean build 1.4 |
| static IR drop | 1.0% in the tile, 2.0% per rail at the top | 1.25 GHz: tile 0.28%; top 1.73% VDD, 1.57% VSS. 1.125 GHz: top 1.56% VDD, 1.42% VSS | signoff-tile-g1250-2, signoff-top-g1250-2, signoff-top-10 | 1.25 GHz: top 1.53% VDD, 1.85% VSS | signoff-top-g1250-1 |
| spare cells | about 1%; a flop within about 20 um (tile) and 40 um (top) of a cluster; ID ties beside their spares | tile 315, 19.4 um; top 192, 30.2 um; each ID tie 0.49 um or less from its spare | 3_place spare report, clean build 1.5 | tile 315, 19.4 um; top 192, 32.6 um; 0.54 um | clean build 1.4 |
| ID register | 0x4650_0150, read OKAY, write ERROR | held bench `id_register`, `make test-id`, RTL and gate level | signoff-top-g1250-2 (bench, gatesim) | 0x4650_0140 | signoff-top-g1250-1 |
| accumulator report | share of tile area, read-to-write slack per port at 800 ps | 21.5%; +101.6, +103.4, +102.0, +106.9 ps | check-accumulator, clean build 1.5 | the same | clean build 1.4 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 99.5% and 98.8% | signoff-top-g1250-2, signoff-tile-g1250-2 | the same | signoff-top-g1250-1 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-g1250-2, signoff-tile-g1250-2 | the same | signoff-top-g1250-1 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels on the windows drawn (top: 378 of 1,054 over the whole runs and seeds 19 and 20; the tile is 1.4's layout, 70 of 104) | release-1.5 record | pass on the windows drawn (tile 70 of 104, top 409 of 1,088) | release-1.4 record |

## Releases

Each release is named by its commit; the repository holds no tags.

Release 1.5 is commit 8a63136, the area-recovery release of the top at both
speed grades, around release 1.4's tile. To rebuild it, clone the repository
(with its history, which `make top-diff` and `make equiv-drain` read), `git
checkout 8a63136`, link or make an empty build folder, and run `make -j2
signoff` (both levels from the RTL, the four whole runs, own checks; about 90
minutes on 15 cores), then `signoff run signoff/NAME.toml --release --out
build/release/NAME` for `fp_tile_g1250`, `fp_tile`, `fp_top_g1250` and
`fp_top`, and `make handoff` (runs/release-1.5.rst).

Release 1.4 is commit 5ba43e6, the 1.25 GHz grade, whose layouts also serve
the 1.125 GHz grade. To rebuild it, clone the repository, `git checkout
5ba43e6`, link or make an empty build folder, and run `make -j2 signoff`
(both levels from the RTL, the four whole runs, own checks; about two hours
on 15 cores), then `signoff run signoff/NAME.toml --release --out
build/release/NAME` for `fp_tile_g1250`, `fp_tile`, `fp_top_g1250` and
`fp_top`, and `make handoff` (runs/release-1.4.rst).

Release 1.3 is commit e5ff316, the 1.125 GHz grade's earlier release. Its layouts are an ECO on release
1.2's, so building it also builds 1.2: clone the repository (with its
history, which the base's export needs), `git checkout e5ff316`, link
or make an empty build folder, and run `make -j2 signoff` (about 100
minutes on 15 cores: 1.2 rebuilt from commit 53eb014 in
`build/base-1.2` and checked against its hand-off checksums, the ECO
stages, both whole runs, own checks), then `signoff run
signoff/fp_tile.toml --release --out build/release/fp_tile`, the same for
`fp_top`, and `make handoff` (runs/release-1.3.rst). The metal-only trials
are `make tile-trial top-trial trial-configs trial-signoff`.

Release 1.2 is commit 53eb014. To rebuild it, clone the repository, `git
checkout 53eb014`, link or make an empty build folder, and run `make -j2
signoff` (about 65 minutes on 15 cores: flows, both whole runs, own checks),
then `signoff run signoff/fp_tile.toml --release --out
build/release/fp_tile`, the same for `fp_top`, and `make handoff`
(runs/release-1.2.rst).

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

- Release 1.6 is not made. Its top failed the clocks check's port skew at
  1.25 GHz in the clean build of commit 32d6ec9 (49 ps against 40 ps, the
  voxel input's pin flops); on the same layout the top's slack was +3.7 ps
  setup and +4.6 ps hold at 800 ps, under release 1.5's +9.1 and +9.2 ps
  (`runs/power-1.6.rst`). The voxel input's window came out between 13 and
  31 ps from one build of the top to the next with the same flow.
- The 1.6 tile's timing views differ from 1.5's: the clock gates' move and
  the recovery change input hold constraints by up to 24 ps at SS where the
  tables' indices match (`make tile-model-diff`, design review P-R3).
- The split of the tile's saving between the recovery after the tree and the
  one after routing is not measured; routing's repair puts 300 to 440 cells
  back after the tree stage.
- The tile's RTL levers (the segment queue's valid-only moves, a clock gate
  per accumulator entry) were tried on a worktree and not kept
  (`runs/power-1.6.rst`).
- The top's power on the workload at 1.25 GHz is 169.45 mW (signoff-top-g1250-2),
  0.18 mW (0.1%) more than release 1.4's 169.27 mW, which the area-recovery
  release was to match; 152.81 mW against 152.7 mW at 1.125 GHz. The tiles and
  SRAMs are unchanged; the top's own cells take 7.76 mW against 7.59 mW, of
  which 0.33 mW in SLVT: the hold buffers of the pin flops' window are SLVT
  (`runs/top-area-1.5.rst`), and 934 more cells were placed. Wire length fell
  by 16% (335,420 um against 401,330 um). Energy per update is 4.59 pJ
  against 4.58 pJ.
- The tile's power at 1.25 GHz is 11.66 mW on the workload (signoff-tile-g1250-2),
  1.4% over the budget of 11.5 mW, as in release 1.4 (`runs/speed-1.4.rst`).
  The top meets its budget of 173 mW.
- The spine is 58.05 um, not the plan's 55 um. A 55 um spine passed all four
  whole runs (run top-area-1.5-w55), but its die's aspect of 1.111 is outside
  the near-square bound of 0.9 to 1.1 that the layout check holds; a narrower
  die (tile channels under 10.3 um) was not tried.
- The checksums of release 1.4's hand-off were not kept in the repository, so
  the tile's equality with 1.4's hand-off rests on a rebuild of 1.4's commit,
  which gives this release's tile byte for byte, and on the same sign-off
  figures; `runs/release-1.5-tile.sha256` now keeps the checksums.
- The top's port paths hold its thinnest margins at 1.25 GHz: +9.1 ps setup
  and +9.2 ps hold on the voxel input's pin flops (signoff-top-g1250-2),
  against +5.2 and +1.0 ps in 1.4; the window is set by the clock derate on
  about 430 ps of insertion, and a shorter trunk was not tried.
- The sign-off command's DRC runs the deck on windows it draws; see the
  release record for the windows drawn on the 1.5 top. The other windows were
  not checked. It leaves out 11 or 12 rules in the tile and 15 at the top
  that stock blocks break too.
- Two mutants of the tile survive: 23 (the reset term of stage 1's
  clock-gate enable) and 106 (`row_valid` of the transaxial merge without
  its reset), and one control mutant of the top, 107 (the reset term of the
  slab writer's `slab_close`, also alive in 1.4 as 102 and 106). Neither of
  the tile's was proved to change nothing at the ports; the argument is in
  `tb/README.rst`. The held bench cannot take a new test.
- The SRAMs have typical timing views only, so every figure on an SRAM path
  is an estimate with a 10% derate, and their Liberty charges every clock
  edge whatever the chip select, on top of the limits' 3.34 mW each.
- A workload made only of stacks clipped by the window gives 23.24 updates
  per cycle, under the target of 24, which the sustained workload meets
  (the specification, Throughput).
- The tile is 10% over the requirements' estimate of 28,000 cells (30,719
  synthesized); the mapper's products remain most of it
  (`runs/tile-area.rst`).
- Spare flops are RVT, and the range of metal revisions (0 to 15) is stated,
  not checked. Release 1.3's own open items stay in `runs/release-1.3.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, the early sign-off of both levels at both grades, the ID test, the grades' design descriptions, the drain joins' proof and the lockstep bench against release 1.5's top (`make top-diff`, with its bad input `make top-diff-bad`); about 18 minutes |
| `make signoff` | every level from the sources to GDS and views, the sign-off runs of both grades at both levels and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make bench-long` | the bench's long cases, outside CI and sign-off |
| `make mapper-diff`, `make equiv-merge`, `make equiv-queue` | the mapper against release 1.0's on random rows, the transaxial merge proved equal to 1.0's, the segment queue proved equal to 1.1's; each with its bad input (`make mapper-diff-bad`) |
| `make tile-diff` | the tile beside release 1.1's in every distinct bench run, all outputs compared in every cycle, valid or not; with its bad input (`make tile-diff-bad`) |
| `make area-table`, `make path-classes` | the tile's area by unit and function at synthesis; the worst slack by class of path on the sign-off netlists |
| `make power-table` | a sign-off run's power by unit, function and kind, and the flops clocked without new data (`POWER_RUN`, `POWER_BASE`); with its bad input (`make power-table-bad`) |
| `make power-table-kinds` | the same tables by kind, and the flops clocked without new data, for a top run as well |
| `make tile-slack-cells` | the tile's cells by worst setup slack at SS and hold slack at FF, by threshold voltage and drive, port paths apart (`SLACK_RUN`, `SLACK_SETUP_PS`); with its bad inputs (`make tile-slack-cells-bad`) |
| `make tile-model-diff` | the tile's timing views against a base release's, arc by arc at each corner (`MODEL_BASE`); with its bad inputs (`make tile-model-diff-bad`) |
| `make tile-recover-bad` | the tile's recovery stage run with no path given back, which must fail |
| `make tile-clock-tree`, `make top-clock-tree` | clock arrival at every sink of the final layout |
| `make tile-clock-image RUN=name`, `make top-clock-image RUN=name` | a picture of the level's clock tree as built, in `runs/` |
| `make tile-gate-enables` | setup and hold slack into the clock gates' enables at the placed stage |
| `make grade-designs`, `make grade-designs-check` | the 1.25 GHz grade's design descriptions, written from the levels' own, and their check |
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
