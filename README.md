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

The head is signed off. A fresh clone of commit c40d241 with an empty build
folder ran `make signoff` (both levels from the RTL, the four whole runs, own
checks): SIGNOFF PASS for `fp_tile_g1250`, `fp_tile`, `fp_top_g1250` and
`fp_top` (runs signoff-tile-g1250-4, signoff-tile-13, signoff-top-g1250-4,
signoff-top-11), and every own check passed; the record commit is f49baac. It holds release 1.6's power
work and the mend of three STATUS bits. Release 1.6 is not made, so release
1.5 (commit 8a63136) stays the release.

- STATUS: `CORE_BUSY` now holds from a pass's first beat to its last sums
  word, where it read 0 between two slabs of a pass whose rows all missed;
  every dropped word and every clamped update sets `OVERRUN` and
  `SATURATED`, also after a clear, where events were lost while an earlier
  one's level stood high. The tile's `stat_saturated` is a pulse for each
  clamp. Five cases show each fault (`make test-status`; on the RTL before
  the mend every run fails, `make test-status-bad`).
- Sign-off's shift mode times `scan_en` (and `scan_mode` at the top) at the
  shift clock, where both were held by case analysis in every mode, and the
  layout targets check fails a tile over 58% (it passed up to 63%).
- Power (release 1.6's work): the tile's clock gates stand at the median of
  their flops before the tree, and two flow stages give setup slack back as
  slower threshold voltages; the top gates the broadcast's payload feeders.
  The tile takes 11.30 mW on the workload at TT and 1.25 GHz (1.5: 11.66 mW;
  budget 11.5 mW) and the top 165.33 mW (1.5: 169.45 mW).
- The voxel input's pin flops are clocked one level nearer the root, 35 to
  48 ps ahead of the registers' mean arrival at SS, which is more than
  sign-off's port-skew limit of 40 ps allows a port register; the top's
  configurations list them as registers clocked apart for pin timing, with
  that arrival as the reason. Without the move the top missed setup on
  `vox_in_valid` by 3.9 ps. A clock built to a target inside the limit is not
  designed, and the top's window is +6.5/+0.6 ps at 800 ps against release
  1.5's +9.1/+9.2 ps (`runs/status-1.6.rst`).

`ID` reads 0x4650_0160. The records are `runs/status-1.6.rst` (this build)
and `runs/power-1.6.rst` (release 1.6's power work).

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

The held bench, the model and the lock's other files are unchanged; the case
`saturate` is the lock's new copy, which expects `SATURATED` set again after
its clear in pass 0. Own checks stand beside the bench: `make test-status`,
`make test-id`, `make top-diff` (1.5's top beside the top, every output in
every cycle, with the mended STATUS bits allowed to differ only in
`saturate` and only in the mend's direction), `make equiv-drain`, `make
tile-diff` (with `stat_saturated` held to release 1.1's clamps), `make
equiv-queue`, `make mapper-diff`, `make equiv-merge`. What stays open is
listed below.

## Targets and measured figures

The head's figures come from the clean build of commit c40d241 (a fresh
clone, `make -j2 signoff`), whose layouts both grades judge; release 1.5's
from the clean build of commit eb9850e. Older releases' figures are in their
records. Each names its run.

| target | specification | head (clean build of c40d241) | run | release 1.5 | run |
|---|---|---|---|---|---|
| tile at 1.25 GHz | 800 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +17.8 ps, hold +10.8 ps | signoff-tile-g1250-4 | setup +34.5 ps, hold +9.4 ps | signoff-tile-g1250-2 |
| tile at 1.125 GHz | 888 ps, the same | setup +105.2 ps, hold +10.8 ps | signoff-tile-13 | setup +71.0 ps, hold +9.4 ps | signoff-tile-11 |
| top at 1.25 GHz | 800 ps; fabric clock 2.0 ns; port budgets in ns | setup +6.5 ps, hold +0.6 ps; the voxel input's pin flops listed as clocked apart, the other port registers within 27.0 ps of the mean | signoff-top-g1250-4 | setup +9.1 ps, hold +9.2 ps | signoff-top-g1250-2 |
| top at 1.125 GHz | 888 ps, the same | setup +94.5 ps, hold +0.6 ps | signoff-top-11 | setup +97.1 ps, hold +9.2 ps | signoff-top-10 |
| flat timing across both levels | no negative slack, func and shift | 800 ps: func setup +0.3 ps at SS (a tile's mapper path; +98.4 ps across levels), hold +0.6 ps at FF (+24.8 ps across levels); 888 ps: setup +88.3 ps, hold +0.6 ps; shift met at both | check-flat-timing, clean build of c40d241 | 800 ps: setup +9.5 ps, hold +8.8 ps; 888 ps: setup +97.5 ps, hold +8.8 ps | clean build 1.5 |
| outline of the top | near-square; at most 105,700 um2 | 330.43 x 300.51 um, 99,297 um2, aspect 1.100, spine 58.05 um, channels 11.35 um (as 1.5) | check-layout | the same | signoff-top-g1250-2 |
| SLVT share | at most 32% of cells at each level | tile 9.4% (3,255 of 34,670), top 20.1% (4,644 of 23,052) | check-layout | tile 28.7%, top 20.6% | check-layout, clean build 1.5 |
| power on the workload at TT | 1.25 GHz: tile at most 11.5 mW, top at most 173 mW | tile 11.303 mW, top 165.33 mW (eight tiles 90.43, SRAMs 68.38 as in 1.5's split, own cells about 6.5); at 888 ps tile 10.19 mW, top 149.06 mW | signoff-tile-g1250-4, signoff-top-g1250-4, signoff-tile-13, signoff-top-11 | tile 11.66 mW (miss), top 169.45 mW; 10.52 and 152.81 mW at 888 ps | signoff-*-g1250-2, signoff-tile-11, signoff-top-10 |
| energy per update | beside 1.5's | 4.47 pJ at 1.25 GHz, 4.48 pJ at 1.125 GHz | signoff-top-g1250-4, signoff-top-11 | 4.59 pJ | signoff-top-g1250-2 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 a cycle: 36.95 G a second at 1.25 GHz | signoff-top-g1250-4, `test=workload` | the same | signoff-top-g1250-2 |
| tile size | requirements' estimate about 28,000 cells; size limit 56,000 | 31,453 synthesized, 34,670 placed, 315 spares, 4,891.4 um2 | signoff-tile-g1250-4 | 30,719 synthesized, 4,850.9 um2 | signoff-tile-g1250-2 |
| top size | about 14,000 cells of its own; ceiling 28,000 | 16,589 synthesized, 23,052 placed with repair, 3,389.9 um2, 192 spares | signoff-top-g1250-4 | 16,556, 23,688, 3,435 um2 | signoff-top-g1250-2 |
| tile utilization | at most 58% | 57.6% (the layout targets check, which now fails above 58%) | check-layout | 57.1% | clean build 1.5 |
| static IR drop | 1.0% in the tile, 2.0% per rail at the top | 1.25 GHz: tile 0.19% VDD, 0.22% VSS; top 1.72% VDD, 1.56% VSS. 1.125 GHz: top 1.55% VDD, 1.41% VSS | signoff-tile-g1250-4, signoff-top-g1250-4, signoff-top-11 | tile 0.28%; top 1.73% VDD, 1.57% VSS | signoff-*-g1250-2 |
| spare cells | about 1%; a flop within about 20 um (tile) and 40 um (top) of a cluster; ID ties beside their spares | tile 315, 18.9 um; top 192, 29.0 um; each ID tie 0.43 um or less from its spare | 3_place spare report | tile 315, 19.4 um; top 192, 30.2 um | clean build 1.5 |
| ID register | read OKAY, write ERROR (interface, Registers) | 0x4650_0160: held bench `id_register`, `make test-id` | signoff-top-g1250-4 (bench, gatesim) | 0x4650_0150 | signoff-top-g1250-2 |
| STATUS events | interface, STATUS | `CORE_BUSY` over a whole pass, `OVERRUN` and `SATURATED` set again after a clear: six cases pass at 800 and 888 ps, five fail on the RTL before the mend | `make test-status`, `make test-status-bad` | the faults present | \ |
| accumulator report | share of tile area, read-to-write slack per port at 800 ps | 21.8%; +61.7, +34.8, +62.1, +61.8 ps | check-accumulator | 21.5%; +101.6, +103.4, +102.0, +106.9 ps | clean build 1.5 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 100% and 99.4% | signoff-top-g1250-4, signoff-tile-g1250-4 | top 100/100; tile 99.5/98.8 | signoff-*-g1250-2 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-g1250-4, signoff-tile-g1250-4 | top 30 of 30 and 19 of 20; tile the same as now | signoff-*-g1250-2 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels on the windows drawn | the four whole runs | pass on the windows drawn | release-1.5 record |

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

- Release 1.6 is not made; the head is signed off but carries no release.
  The voxel input's pin flops are clocked one level nearer the root and
  listed in the top's configurations as registers clocked apart for pin
  timing (35 to 48 ps ahead of the registers' mean at SS); a pin-flop clock
  built to a target inside sign-off's 40 ps is not designed. The top's
  worst slack at 800 ps is +6.5 ps setup and +0.6 ps hold on the voxel
  input (signoff-top-g1250-4), under release 1.5's +9.1 and +9.2 ps, and
  flat timing reads +0.3 ps setup inside a tile and +0.6 ps hold at the top
  (`runs/status-1.6.rst`).
- The top takes 165.33 mW at 1.25 GHz, 0.12 mW over the 165.21 mW that
  release 1.6's power work aimed at (1.5's 169.45 mW less eight times the
  tile's saving); the tile's synthesis gave 734 more cells with the status
  mend alone, and the tile takes 11.303 mW against 32d6ec9's 11.133 mW.
- STATUS: an event up to about 25 core cycles before a clear can still set
  its bit after the clear; a clear and an event in the same fabric cycle
  are not aimed at by a test (the event wins in the RTL). The STATUS runs
  are not in sign-off's bench check, whose list is full, and sign-off's
  extra benches do not count at a release; `late_clear` and
  `saturated_clear` place their clears by core cycles with margins of
  about four to five cycles (`tests/stream_pause/README.rst`).
- In sign-off's shift mode the copy of `scan_en` or `scan_mode` launched on
  the other clock has only the crossing bound and no hold check; the scan
  shift simulation runs without delays; `scan_en` is not timed at the
  functional period (it stays low in functional operation).
- The top's mutant 8 (a lane's busy term) survives: it cannot show at the
  top's ports since `CORE_BUSY` holds for whole passes (`tb/README.rst`).
- The tile's timing views differ from 1.5's: the clock gates' move and
  the recovery change input hold constraints by up to 24 ps at SS where the
  tables' indices match (`make tile-model-diff`, design review P-R3).
- The split of the tile's saving between the recovery after the tree and the
  one after routing is not measured; routing's repair puts 300 to 440 cells
  back after the tree stage.
- The tile's RTL levers (the segment queue's valid-only moves, a clock gate
  per accumulator entry) were tried on a worktree and not kept
  (`runs/power-1.6.rst`).
- The spine is 58.05 um, not the plan's 55 um. A 55 um spine passed all four
  whole runs (run top-area-1.5-w55), but its die's aspect of 1.111 is outside
  the near-square bound of 0.9 to 1.1 that the layout check holds; a narrower
  die (tile channels under 10.3 um) was not tried.
- The checksums of release 1.4's hand-off were not kept in the repository, so
  the tile's equality with 1.4's hand-off rests on a rebuild of 1.4's commit,
  which gives this release's tile byte for byte, and on the same sign-off
  figures; `runs/release-1.5-tile.sha256` now keeps the checksums.
- The sign-off command's DRC runs the deck on windows it draws; the whole runs
  of the clean build drew their own windows, and the other windows were not
  checked. It leaves out 11 or 12 rules in the tile and 15 at the top
  that stock blocks break too.
- Two mutants of the tile survive: 23 (the reset term of stage 1's
  clock-gate enable) and 106 (`row_valid` of the transaxial merge without
  its reset), and one control mutant of the top, 108 (the reset term of the
  slab writer's `slab_close`, alive in 1.4 and 1.5 under other numbers).
  None was proved to change nothing at the ports; the argument is in
  `tb/README.rst`. The held bench cannot take a new test.
- The SRAMs have typical timing views only, so every figure on an SRAM path
  is an estimate with a 10% derate, and their Liberty charges every clock
  edge whatever the chip select, on top of the limits' 3.34 mW each.
- A workload made only of stacks clipped by the window gives 23.24 updates
  per cycle, under the target of 24, which the sustained workload meets
  (the specification, Throughput).
- The tile is 10% over the requirements' estimate of 28,000 cells (31,453
  synthesized); the mapper's products remain most of it
  (`runs/tile-area.rst`).
- Spare flops are RVT, and the range of metal revisions (0 to 15) is stated,
  not checked. Release 1.3's own open items stay in `runs/release-1.3.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, the early sign-off of both levels at both grades, the ID test, the STATUS cases (`make test-status`, with its bad input), the grades' design descriptions, the drain joins' proof and the lockstep bench against release 1.5's top (`make top-diff`, with its bad input `make top-diff-bad`); about 18 minutes |
| `make signoff` | every level from the sources to GDS and views, the sign-off runs of both grades at both levels and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make checks-bad` | each own check on its bad inputs, which must fail (`make check-layout-bad`: the layout targets on a routed tile with rows cut off, over 58%) |
| `make test-status`, `make test-status-bad` | the five STATUS cases at both core periods, in the held bench and in `tests/stream_pause`; the same on the status logic of commit f6aa80a, where every run must fail |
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
