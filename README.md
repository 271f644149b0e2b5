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

Release 1.4 is commit 5ba43e6. It is a second speed grade: the core clock at
1.25 GHz (800 ps), built from the RTL as a full implementation at release
1.3's outlines, floorplan, function and port budgets in nanoseconds, and the
same layouts also signed off at 1.125 GHz (888 ps). One part serves both
bins. Synthesis maps to LVT and RVT and layout's repair may use SLVT, which
took 28.7% of the tile's cells and 2.2% of the top's (at most 32% at each
level). The RTL is unchanged but for `ID`, which reads 0x4650_0140. A fresh
clone of commit d0dc899 with an empty build folder ran `make signoff`
(both levels built, whole runs of `fp_tile_g1250`, `fp_tile`,
`fp_top_g1250` and `fp_top`, own checks): SIGNOFF PASS in all four (signoff-tile-g1250-1, signoff-tile-10,
signoff-top-g1250-1, signoff-top-9), and every own check passed, with flat
timing at both periods. On that build, at the record commit 5ba43e6, `signoff run --release` gave
SIGNOFF PASS for all four (release-tile-g1250-1, release-tile-5,
release-top-g1250-1, release-top-5), `make handoff` wrote its 24 files with a
complete manifest, and DRC with new seeds (17 and 18 at each level) passed. The plan and the
shortfall it started from are in the specification (Speed grades), its
review in `doc/design_review.rst` (S-R1 to S-R5), the attempts in
`runs/speed-1.4.rst` and the release in `runs/release-1.4.rst`.

Release 1.3 (commit e5ff316) stays the 1.125 GHz grade's earlier release,
made by an ECO on release 1.2's layouts; its ECO stages live at its commit,
and a checkout of it with the current lock copied passes `signoff lock`.

The held bench, its cases, the model and the lock are unchanged. Own checks
stand beside the bench as before: `make test-id`, `make tile-diff`, `make
equiv-queue`, `make mapper-diff`, `make equiv-merge`. What stays open is
listed below.

## Targets and measured figures

Release 1.4's figures come from the clean build of commit d0dc899, whose
layouts the release runs judged, at both grades; release 1.3's from the clean
build of commit a9e0c6a (only at 1.125 GHz; its layouts missed 1.25 GHz by
the figures of the specification's Speed grades). Older releases' figures are
in their records. Each names its run.

| target | specification | release 1.4 | run | release 1.3 | run |
|---|---|---|---|---|---|
| tile at 1.25 GHz | 800 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +34.5 ps, hold +9.4 ps | signoff-tile-g1250-1 | setup -52.6 ps (1.3's layout at 800 ps) | path-classes-1.3-800 |
| tile at 1.125 GHz | 888 ps, the same | setup +71.0 ps, hold +9.4 ps | signoff-tile-10 | setup +35.4 ps, hold +10.8 ps | signoff-tile-9 |
| top at 1.25 GHz | 800 ps; fabric clock 2.0 ns; port budgets in ns | setup +5.2 ps, hold +1.0 ps | signoff-top-g1250-1 | setup -58.7 ps (1.3's layout at 800 ps) | path-classes-1.3-800 |
| top at 1.125 GHz | 888 ps, the same | setup +93.2 ps, hold +1.0 ps | signoff-top-9 | setup +29.6 ps, hold +13.2 ps | signoff-top-8 |
| flat timing across both levels | no negative slack, func and shift | 800 ps: func setup +6.4 ps at SS (+50.4 ps across levels), hold +9.4 ps at FF (+46.1 ps across levels); 888 ps: setup +94.4 ps, hold +9.4 ps; shift met at both | check-flat-timing, clean build 1.4 | 888 ps: setup +30.1 ps, hold +10.8 ps | clean build 1.3 |
| SLVT share | at most 32% of cells at each level | tile 28.7% (9,778 of 34,084), top 2.2% (505 of 22,754) | check-layout, clean build 1.4 | 0%, 0% | check-layout |
| power on the workload at TT | 1.25 GHz: tile at most 11.5 mW, top at most 173 mW | tile 11.66 mW (miss, 1.4% over), top 169.3 mW; at 888 ps tile 10.52 mW, top 152.7 mW | signoff-tile-g1250-1, signoff-top-g1250-1, signoff-tile-10, signoff-top-9 | tile 9.89 mW, top 147.8 mW | signoff-tile-9, signoff-top-8 |
| energy per update | beside 1.3's | 4.58 (4.59 at 1.125 GHz) pJ at 1.25 GHz | signoff-top-g1250-1 | 4.44 pJ at 1.125 GHz | signoff-top-8 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 a cycle: 36.95 G a second at 1.25 GHz | signoff-top-g1250-1, `test=workload` | 29.56: 33.26 G a second at 1.125 GHz | signoff-top-8 |
| tile size | requirements' estimate about 28,000 cells; size limit 56,000 | 30,719 synthesized, 315 spares, 4,850.9 um2 | signoff-tile-g1250-1 | 30,003 synthesized, 315 spares, 4,754.0 um2 | signoff-tile-9 |
| top size | about 14,000 cells of its own; ceiling 28,000 | 16,543 synthesized, 22,754 placed with repair, 192 spares | signoff-top-g1250-1 | 16,568 synthesized, 192 spares | signoff-top-8 |
| outline | tile at most 8,990 um2, top 105,700 um2 | 8,981.7 um2 (74.09 x 121.23 um), 105,630.6 um2 (330.43 x 319.68 um) | signoff-tile-g1250-1, signoff-top-g1250-1 | the same | signoff-tile-9, signoff-top-8 |
| tile utilization | at most 58% | 57.1% | check-layout, clean build 1.4 | 56.0% | clean build 1.3 |
| static IR drop | 1.0% in the tile, 2.0% per rail at the top | 1.25 GHz: tile 0.28%; top 1.53% VDD, 1.85% VSS. 1.125 GHz: tile 0.26%; top 1.38% VDD, 1.67% VSS | signoff-tile-g1250-1, signoff-top-g1250-1 | tile 0.18%; top 1.38% VDD, 1.67% VSS | signoff-tile-9, signoff-top-8 |
| floorplan | channels at most 12 um | aspect 1.034, channels 11.35 um, spine 77 um | check-layout | the same | check-layout |
| spare cells | about 1%; a flop within about 20 um (tile) and 40 um (top) of a cluster; ID ties beside their spares | tile 315, 19.4 um; top 192, 32.6 um; each ID tie 0.54 um or less from its spare | 3_place spare report, clean build 1.4 | tile 315, 18.5 um; top 192, 36.3 um; not reported | eco-tile-1, eco-top-6 |
| ID register | 0x4650_0140, read OKAY, write ERROR | held bench `id_register`, `make test-id`, RTL and gate level | signoff-top-g1250-1 (bench, gatesim) | 0x4650_0130 | signoff-top-8 |
| accumulator report | share of tile area, read-to-write slack per port at 800 ps | 21.5%; +101.6, +103.4, +102.0, +106.9 ps | check-accumulator, clean build 1.4 | 21.7% at 888 ps | clean build 1.3 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 99.5% and 98.8% | signoff-top-g1250-1, signoff-tile-g1250-1 | the same | signoff-top-8, signoff-tile-9 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-g1250-1, signoff-tile-g1250-1 | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-8, signoff-tile-9 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels on the windows drawn (tile six draws, 70 of 104 windows; top five draws, 409 of 1,088) | release-1.4 record | pass on the windows drawn | runs/release-1.3.rst |

## Releases

Each release is named by its commit; the repository holds no tags.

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

- The tile's power at 1.25 GHz is 11.66 mW on the workload (signoff-tile-g1250-1),
  1.4% over the budget of 11.5 mW. Against 1.3's 9.89 mW scaled by the clock
  (10.99 mW), the datapath logic that synthesis maps at 800 ps takes 17 to
  25% more in the mapper, lanes and accumulator file, and leakage rose from
  0.02 to 0.10 mW, mostly in the SLVT cells. Keeping the clock gates off SLVT
  took 0.12 mW back; power recovery after the tree took another 0.07 mW but
  spent the tile's port slack and broke the top, and was undone
  (`runs/speed-1.4.rst`). The top meets its budget.
- The top's port paths hold the thinnest margins of the 1.25 GHz grade: setup +5.2 ps and hold +1.0 ps at the top (signoff-top-g1250-1), +6.4 ps flat
  on the ingress' pin flops. The window between setup at SS and hold at FF
  there is set by the 5% clock derate on about 430 ps of the top's insertion
  (review S-R1); a shorter trunk was not tried.
- VSS drop at the top is 1.86% of its 2.0% share at 1.25 GHz (VDD 1.53%), at
  the east result SRAMs.
- The sign-off command's DRC runs the deck on windows it draws (36 of the
  tile's 104 and 218 of the top's 1,088 in each whole run); with the release runs and seeds 17 and 18 at each level, all passing, the draws on the 1.4 layouts reached 70 of the tile's windows and 409 of the top's (runs/release-1.4.rst). The other
  windows were not checked. It leaves out 11 or 12 rules in the tile and 15
  at the top that stock blocks break too. The top's seed 16 on the 1.3
  layouts never finished.
- Two mutants of the tile survive: 23 (the reset term of stage 1's
  clock-gate enable) and 106 (`row_valid` of the transaxial merge without
  its reset). Neither was proved to change nothing at the ports; the
  argument is in `tb/README.rst`.
- The SRAMs have typical timing views only, so every figure on an SRAM path
  is an estimate with a 10% derate, and their Liberty charges every clock
  edge whatever the chip select, on top of the limits' 3.34 mW each.
- A workload made only of stacks clipped by the window gives 23.24 updates
  per cycle, under the target of 24, which the sustained workload meets
  (the specification, Throughput).
- The tile is 10% over the requirements' estimate of 28,000 cells (30,719
  synthesized at 800 ps; 30,003 at 888 ps in 1.3); the mapper's products
  remain most of it (`runs/tile-area.rst`).
- The spine stays 77 um, which routing sets.
- Spare flops are RVT, and the range of metal revisions (0 to 15) is stated,
  not checked. Release 1.3's own open items (its ECO patch, the base's tool
  versions, its trial without gate-level simulation) stay in
  `runs/release-1.3.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, the early sign-off of both levels at both grades, the ID test, the grades' design descriptions, the drain joins' proof and the lockstep bench against release 1.4's top; about 18 minutes |
| `make signoff` | every level from the sources to GDS and views, the sign-off runs of both grades at both levels and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make bench-long` | the bench's long cases, outside CI and sign-off |
| `make mapper-diff`, `make equiv-merge`, `make equiv-queue` | the mapper against release 1.0's on random rows, the transaxial merge proved equal to 1.0's, the segment queue proved equal to 1.1's; each with its bad input (`make mapper-diff-bad`) |
| `make tile-diff` | the tile beside release 1.1's in every distinct bench run, all outputs compared in every cycle, valid or not; with its bad input (`make tile-diff-bad`) |
| `make area-table`, `make path-classes` | the tile's area by unit and function at synthesis; the worst slack by class of path on the sign-off netlists |
| `make power-table` | a sign-off run's power by unit, function and kind, and the flops clocked without new data (`POWER_RUN`, `POWER_BASE`); with its bad input (`make power-table-bad`) |
| `make tile-clock-tree`, `make top-clock-tree` | clock arrival at every sink of the final layout |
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
