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

Release 1.3 is commit e5ff316. It adds a read-only identification
register, `ID` at 0x010 (0x4650_0130: code 0x4650, release 1.3, metal
revision 0), whose bits 15:0 each come from a tie cell of their own with a
spare tie of the other value beside it, and spare cells at both levels for
metal-only fixes (tile 315 in 21 clusters, top 192 in 16 clusters and beside
the ID bits). Both came by an ECO on release 1.2's routed layouts: release
1.2 is rebuilt from its own commit in the build folder and checked against
its hand-off checksums, and scripted stages add the spares and the ID's
logic with every 1.2 cell locked, route incrementally and put fill back.
Sign-off's frozen check holds 1.2's ports, pins, pin order, outline and
placement at both levels, the logic in the tile and the clock tree at the
top, with only the spares excepted: 0 cells moved, resized or removed. A
fresh clone of commit a9e0c6a with an empty build folder ran `make signoff`
(base, ECO stages, both whole runs, own checks): SIGNOFF PASS for the tile
(signoff-tile-9) and the top (signoff-top-8), and every own check passed;
on that build, at the record commit e5ff316, `signoff run --release` gave
SIGNOFF PASS for the tile (release-tile-4) and the top (release-top-4), and
`make handoff` wrote its 22 files with a complete manifest. The metal-only
trials (ID bit 0 flipped through its spare tie, and a spare buffer on a tile
path) passed every check asked of them with `[frozen]` holding the base
layers. Records: `runs/eco-1.3.rst` (the ECO's runs and the
three methods tried at the top), `runs/eco-trial-1.3.rst` (metal-only trials
at both levels), `runs/release-1.3.rst`, `doc/design_review.rst` (findings
E-R1 to E-R17 and their outcome), `rtl/CHANGES.rst`. The pictures in runs/
show the 1.3 layouts.

The held bench passes unchanged. The top's list of runs is at the sign-off
command's limit of twelve, so the new case `id_register` (the case
`view_change` with eight reads of ID, written by the model's case generator)
rides on the back-pressure run of seed 1. `make test-id` tests what the
held bench cannot say (the write's ERROR, sizes and alignment at 0x010), in
CI with `make test-id-bad`. Own checks stand beside the bench as before:
`make tile-diff`, `make equiv-queue`, `make mapper-diff`, `make
equiv-merge`. What stays open is listed below.

## Targets and measured figures

Release 1.3's figures come from the clean build of commit a9e0c6a, whose
layouts the release runs judged; release 1.2's from the clean build of
commit 014580f (release runs on 53eb014). Older releases' figures are in
their records (`runs/release-1.1.rst`, `runs/release-1.0.rst`). Each names
its run.

| target | specification | release 1.3 | run | release 1.2 | run |
|---|---|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +35.4 ps, hold +10.8 ps | signoff-tile-9 | setup +35.4 ps, hold +10.7 ps | signoff-tile-8 |
| core clock, top | the same; fabric clock 2.0 ns | setup +29.6 ps, hold +13.2 ps | signoff-top-8 | setup +29.5 ps, hold +13.2 ps | signoff-top-7 |
| flat timing across both levels | no negative slack | func setup +30.1 ps at SS (+56.9 ps across levels), hold +10.8 ps at FF (+35.7 ps across levels), shift met | check-flat-timing, clean build 1.3 | setup +28.4 ps, hold +10.7 ps | clean build 1.2 |
| held layout | 1.2's placement held by the ECO | tile 0 cells moved, resized or removed, 273 added, 61 nets rerouted; top 0, 195 added, 266 rerouted | signoff-tile-9, signoff-top-8 (frozen) | \ | \ |
| spare cells | about 1%; a flop within about 20 um (tile) and 40 um (top) of a cluster | tile 315, 18.5 um; top 192, 36.3 um | eco-tile-1, eco-top-6 | none | \ |
| ID register | 0x4650_0130, read OKAY, write ERROR | held bench `id_register` and `make test-id`, RTL and gate level | signoff-top-8 (bench, gatesim) | \ | \ |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 | signoff-top-8, `test=workload` | 29.56 | signoff-top-7 |
| workload of clipped stacks only | (no target of its own) | 23.24 (model 24.27); RTL of the tile unchanged | bench-long on 1.2's RTL | 23.24 | bench-long |
| power | reported; within 1% of 1.2 | tile 9.89 mW (+0.3%), top 147.8 mW (+0.2%) on the workload at TT | signoff-tile-9, signoff-top-8 | 9.86 mW, 147.5 mW | signoff-tile-8, signoff-top-7 |
| tile size | requirements' estimate about 28,000 cells; size limit 56,000 | 30,000 cells (30,003 synthesized) and 315 spares, 4,754.0 um2 | signoff-tile-9 | 30,000 (30,003), 4,718 um2 | signoff-tile-8 |
| top size | about 14,000 cells of its own; size limit 28,000 | 16,360 cells (16,568 synthesized) and 192 spares | signoff-top-8 | 15,773 (15,783) | signoff-top-7 |
| outline | 1.1's outlines: tile at most 8,990 um2, top 105,700 um2 | 8,981.7 um2 (74.09 x 121.23 um), 105,630.6 um2 (330.43 x 319.68 um) | signoff-tile-9, signoff-top-8 | the same | signoff-tile-8, signoff-top-7 |
| tile utilization | 58% | 56.0% | check-layout, clean build 1.3 | 55.5% | clean build 1.2 |
| SLVT share | at most 32% of cells | 0% | check-layout | 0% | check-layout |
| static IR drop | 3% per rail: 1.0% in the tile, 2.0% at the top | tile 0.18%; top 1.38% VDD, 1.67% VSS | signoff-tile-9, signoff-top-8 | tile 0.18%; top 1.37% VDD, 1.67% VSS | signoff-tile-8, signoff-top-7 |
| floorplan | near-square, channels at most 12 um | aspect 1.034, channels 11.35 um, spine 77 um | check-layout | the same | check-layout |
| accumulator report | share of tile area, read-to-write slack per port | 21.7%; +94.4, +108.9, +98.2, +100.6 ps | check-accumulator, clean build 1.3 | 21.8%; +94.6, +108.8, +98.2, +98.2 ps | clean build 1.2 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 99.5% and 98.8% | signoff-top-8, signoff-tile-9 | the same | signoff-top-7, signoff-tile-8 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-8, signoff-tile-9 | the same | signoff-top-7, signoff-tile-8 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on the windows drawn (tile four draws, 72 of 104 windows; top two draws, 314 of 1,088) | signoff-tile-9, signoff-top-8, review-*-15/16 in runs/release-1.3.rst | pass (three draws) | runs/release-1.2.rst |

## Releases

Each release is named by its commit; the repository holds no tags.

Release 1.3 is commit e5ff316. Its layouts are an ECO on release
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

- Release 1.3's top ECO does not copy the changed registers' cones from the
  new synthesis, as first planned: copied, the read data's cones took 823
  cells whose routing overflowed the spine, and the response flops' copied
  cones left setup at +8 ps. The patch instead joins the ID's terms to the
  1.2 next state in front of each changed flop (51 cells), and sign-off's
  equivalence checks prove the result against the new synthesis and the RTL
  (`runs/eco-1.3.rst`). The router's own netlist update, tried first, turned
  every scan flop into a plain one.
- The base's rebuild is checked by its output files' checksums; the tool
  versions are not pinned by its stamps, so a newer router or synthesis
  would fail the check rather than rebuild 1.2.
- The distance between each ID tie cell and its spare tie is not reported,
  and the range of metal revisions (0 to 15) is stated, not checked.
- The top's metal-only trial was judged without gate-level simulation; its
  ID of 0x4650_0131 rests on the equivalence and rtl checks against the
  RTL of that revision, and on the bench on that RTL
  (`runs/eco-trial-1.3.rst`).
- Spare flops are RVT; the tile's 386 LVT flops sit on its fastest paths,
  where an RVT spare is slower.
- The sign-off command's DRC runs the deck on windows it draws: 36 of the
  tile's 104 and 218 of the top's 1,088 in each whole run. On the 1.3
  layouts, with seeds 15 and 16 in the tile and 15 at the top, all passing,
  the draws reached 72 of the tile's windows and 314 of the top's
  (runs/release-1.3.rst, Hand-off and DRC); the top's seed 16 had not ended
  when the release was recorded. The other windows were not checked.
  It leaves out 11 or 12 rules in the tile and 15 at the top that stock
  blocks break too.
- The top's setup slack is +29.6 ps (1.2: +29.5 ps) against +40.7 ps in 1.1,
  on the top's own input path from `vox_in_valid`
  to the ingress flop `pin_valid`, whose clock comes 54 ps ahead of the
  budget's reference at SS. The top's RTL and flow did not change; its tree
  balances the tiles' insertion, which the clock gates raised by about 15 ps.
  A setup margin of 40 ps in the top's flow gave +33.9 ps and cost hold, and
  was not taken. Every path meets the same constraints.
- Two mutants of the tile's 1.2 draw survive: 23 (the reset term of stage
  1's clock-gate enable) and 106 (`row_valid` of the transaxial merge
  without its reset). Neither was proved to change nothing at the ports. By
  the argument of `tb/README.rst`, stage 1's data flops have no reset and are
  read only behind `valid[1]`, which has its own, and `row_valid` is cleared
  by the reset of the specification's length through its own input.
- The mapper's numerator products take 1.35 mW of the tile's 9.86 mW: the
  shared multipliers' operands change in both cycles of a row
  (`runs/power-1.1.rst`, Release 1.1 against 1.0). (Figures of 1.2; the
  tile's RTL did not change in 1.3.) Glitch power is in no
  figure, since the activity comes from a run without cell delays.
- The workload's activity gives each SRAM 3.03 mW by its Liberty, which
  charges every clock edge whatever the chip select, and the limits add 3 mW
  each on top, so the SRAMs count 61.6 mW of the top's 147.8 mW.
- A workload made only of stacks clipped by the window gives 23.24 updates per
  cycle (1.0: 23.29), under the target of 24, which the sustained workload
  meets; the cause is lane packing (the specification, Throughput), and where
  the RTL loses 4.4% of cycles against the model has not been traced.
- The tile is 7% over the requirements' estimate of 28,000 cells (14% in 1.1,
  24% in 1.0); the mapper's products remain most of it (runs/tile-area.rst).
- The spine stays 77 um: routing sets it (at 66 and 58 um global routing
  fails, runs top-spine-66 and top-spine-58).
- The clock of the top is the tool's tree, balanced against the tile's
  insertion delay from its Liberty, not a hand-built trunk.
- The SRAMs have typical timing views only, so every figure on an SRAM path is
  an estimate with a 10% derate.
- VSS drop at the top leaves 0.33 points to its 2.0% share and VDD 0.63, at
  the result SRAMs, on a 7 x 6 bump map (`doc/integration.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (also `.ci/run`): the testbench with coverage and mutants, the tile's flow through placement with equivalence and the floorplan and scan check, and the early sign-off of both levels; about 13 to 17 minutes |
| `make signoff` | every level from the sources to GDS and views, both sign-off runs and the project's own checks |
| `make handoff` | the hand-off views of both levels and their manifest, after `make signoff` |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, layout targets, accumulator report |
| `make bench-long` | the bench's long cases, outside CI and sign-off |
| `make mapper-diff`, `make equiv-merge`, `make equiv-queue` | the mapper against release 1.0's on random rows, the transaxial merge proved equal to 1.0's, the segment queue proved equal to 1.1's; each with its bad input (`make mapper-diff-bad`) |
| `make tile-diff` | the tile beside release 1.1's in every distinct bench run, all outputs compared in every cycle, valid or not; with its bad input (`make tile-diff-bad`) |
| `make area-table`, `make path-classes` | the tile's area by unit and function at synthesis; the worst slack by class of path on the sign-off netlists |
| `make power-table` | a sign-off run's power by unit, function and kind, and the flops clocked without new data (`POWER_RUN`, `POWER_BASE`); with its bad input (`make power-table-bad`) |
| `make tile-clock-tree`, `make top-clock-tree` | clock arrival at every sink of the final layout |
| `make tile-gate-enables` | setup and hold slack into the clock gates' enables at the placed stage |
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
