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

Release 1.2 is commit 53eb014. It cuts the tile's power on the sustained
workload at TT from 12.41 mW to 9.86 mW (-20.6%, under the target of
10.9 mW and under 1.0's 11.54 mW) at 1.1's outline, rate and clock, and the
top's from 168.1 mW to 147.5 mW. Synthesis now turns every register enable
of four bits or more in the tile into a clock gate (153 gates over 2,232
bits), whose test pins the scan swap joins to `scan_en`; the axial merge's
segment queue moves only on a push or a pop; and the issue registers, the
lanes, the accumulator file's merge stage and the tile's input data flops
load only with a valid. The tile synthesizes to 30,003 cells and 4,119.6 um2
(1.1: 31,794 and 4,299.8 um2). A fresh clone of commit 014580f (the same
design, bench, constraints and flow; the commits after it add records,
documents, an own check and report targets) with an empty build folder ran
`make signoff`: SIGNOFF PASS for the tile (signoff-tile-8) and the top
(signoff-top-7), and every own check passed. On that build, at the release
commit, `signoff run --release` gave SIGNOFF PASS for the tile
(release-tile-3) and the top (release-top-3), with `signoff/pending` empty.
Records: `runs/power-1.1.rst` (where 1.1's power goes, by unit, function and
kind), `runs/power-1.2.rst` (the plan, each change against its estimate, the
top), `doc/design_review.rst` (the plan's review, findings P-R1 to P-R8, and
their outcome), `runs/release-1.2.rst` (clean build, release runs, paths by
class, DRC windows, hand-off), `rtl/CHANGES.rst`. The pictures in runs/ show
the 1.2 layouts.

The held bench (`tb/*.sv` and the case folders of commit f154bbd) passes
unchanged on 1.2 in every run. The tile's list of runs has a new case,
`mapper_edges`, written by the model, which catches the two mutants that 1.1
left alive. Own checks stand beside the bench: `make tile-diff` runs 1.1's
tile beside each tile over the bench's runs and compares every output in
every cycle, `make equiv-queue` proves the segment queue equal to 1.1's,
`make mapper-diff` compares the mapper with 1.0's on random rows, and `make
equiv-merge` proves the transaxial merge equal to 1.0's. What stays open is
listed below.

## Targets and measured figures

Release 1.2's figures come from the clean build of commit 014580f, whose
layouts the release runs on commit 53eb014 judged; release 1.1's from the
clean build of commit 65b342d (release runs on fa26d30); release 1.0's from
its release runs on commit 89868f3. Each names its run.

| target | specification | release 1.2 | run | release 1.1 | run | release 1.0 | run |
|---|---|---|---|---|---|---|---|
| core clock, tile | 888 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +35.4 ps, hold +10.7 ps | signoff-tile-8, release-tile-3 | setup +30.8 ps, hold +10.3 ps | signoff-tile-7 | setup +37.8 ps, hold +9.8 ps | release-tile-1 |
| core clock, top | the same; fabric clock 2.0 ns | setup +29.5 ps, hold +13.2 ps | signoff-top-7, release-top-3 | setup +40.7 ps, hold +13.0 ps | signoff-top-6 | setup +64.3 ps, hold +10.4 ps | release-top-1 |
| flat timing across both levels | no negative slack | func setup +28.4 ps at SS (+57.0 ps across levels), hold +10.7 ps at FF (+40.9 ps across levels), shift met | check-flat-timing, clean build 1.2 | setup +30.7 ps, hold +10.4 ps (+36.5 ps across levels) | clean build 1.1 | setup +27.1 ps, hold +9.9 ps | clean build 1.0 |
| sustained workload | at least 24 updates per cycle, bit-exact | 29.56 | signoff-top-7, `test=workload` | 29.56 | signoff-top-6 | 29.72 | release-top-1 |
| workload of clipped stacks only | (no target of its own) | 23.24 (model 24.27) | bench-long on 1.2's RTL | 23.24 | bench-long | 23.29 | bench-long |
| power | reported; 1.2's target at most 10.9 mW a tile | tile 9.86 mW, top 147.5 mW on the workload at TT | signoff-tile-8, signoff-top-7 | 12.41 mW, 168.1 mW | signoff-tile-7, signoff-top-6 | 11.54 mW, 161 mW | release-tile-1, release-top-1 |
| tile size | requirements' estimate about 28,000 cells; size limit 56,000 | 30,000 cells (30,003 synthesized, 4,119.6 um2) | signoff-tile-8 | 31,629 (31,794, 4,299.8 um2) | signoff-tile-7 | 34,678 (34,849, 4,782.6 um2) | release-tile-1 |
| top size | about 14,000 cells of its own; size limit 28,000 | 15,773 cells (15,783 synthesized) | signoff-top-7 | 15,680 (15,690) | signoff-top-6 | 15,568 (15,578) | release-top-1 |
| outline | 1.1's outlines: tile at most 8,990 um2, top 105,700 um2 | 8,981.7 um2 (74.09 x 121.23 um), 105,630.6 um2 (330.43 x 319.68 um) | signoff-tile-8, signoff-top-7 | the same | signoff-tile-7, signoff-top-6 | 10,061.9 um2, 115,265.8 um2 | release-tile-1, release-top-1 |
| tile utilization | 58% | 55.5% | check-layout, clean build 1.2 | 57.7% | clean build 1.1 | 57.0% | clean build 1.0 |
| SLVT share | at most 32% of cells | 0% | check-layout | 0% | check-layout | 0% | check-layout |
| static IR drop | 3% per rail: 1.0% in the tile, 2.0% at the top | tile 0.18%; top 1.37% VDD, 1.67% VSS | signoff-tile-8, signoff-top-7 | tile 0.14%; top 1.40% VDD, 1.69% VSS | signoff-tile-7, signoff-top-6 | tile 0.13%; top 1.26% VDD, 1.78% VSS | release-tile-1, release-top-1 |
| floorplan | near-square, channels at most 12 um | aspect 1.034, channels 11.35 um, spine 77 um | check-layout | the same | check-layout | 0.947, 11.35 um, 77 um | check-layout |
| accumulator report | share of tile area, read-to-write slack per port | 21.8%; +94.6, +108.8, +98.2, +98.2 ps | check-accumulator, clean build 1.2 | 22.0%; +112.0, +92.1, +116.9, +122.6 ps | clean build 1.1 | 19.3%; +108.6, +112.7, +81.9, +99.7 ps | release-tile-1 |
| coverage | 90% of lines and branches | top 100% and 100%; tile 99.5% and 98.8% | signoff-top-7, signoff-tile-8 | top 100%, 100%; tile 99.5%, 97.6% | signoff-top-6, signoff-tile-7 | top 100%; tile 99.5%, 97.4% | release-top-1, release-tile-1 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | signoff-top-7, signoff-tile-8 | top 30 and 19; tile 28 and 18 | signoff-top-6, signoff-tile-7 | top 29 and 19; tile 27 and 19 | release-top-1, release-tile-1 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on the windows drawn (three draws at each level) | signoff-*-8/7 and review-* in runs/release-1.2.rst | pass (three draws) | runs/release-1.1.rst | pass (one draw) | release-tile-1, release-top-1 |
| clock trees | insertion delay and skew at each level | tile flops 211.6 to 236.9 ps; top flops 454.2 to 473.1 ps, tile pins 224.7 to 254.7 ps | clock-trees, clean build 1.2 | 196.1 to 222.5; 428.4 to 448.3; 235.7 to 252.9 ps | clean build 1.1 | 222.6 to 249.1; 425.9 to 439.8; 187.0 to 215.3 ps | clean build 1.0 |

## Releases

Each release is named by its commit; the repository holds no tags.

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

- The sign-off command's DRC runs the deck on windows it draws: 36 of the
  tile's 104 and 218 of the top's 1,088 in each whole run. With two further
  seeds at each level on the 1.2 layouts, all passing, the draws reached
  73 of the tile's windows and 401 of the top's
  (runs/release-1.2.rst, DRC windows). The other windows were not checked.
  It leaves out 11 or 12 rules in the tile and 15 at the top that stock
  blocks break too.
- The top's setup slack is +29.5 ps against +40.7 ps in 1.1, and flat setup
  +28.4 ps against +30.7 ps, on the top's own input path from `vox_in_valid`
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
  (`runs/power-1.1.rst`, Release 1.1 against 1.0). Glitch power is in no
  figure, since the activity comes from a run without cell delays.
- The workload's activity gives each SRAM 3.03 mW by its Liberty, which
  charges every clock edge whatever the chip select, and the limits add 3 mW
  each on top, so the SRAMs count 61.6 mW of the top's 147.5 mW.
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
