Release 1.1
===========

Release 1.1 is commit fa26d30. The repository holds no tags; the commit names
the release. Its design, bench, constraints and flow are those of commit
65b342d, whose clean build the release runs judged; the commits between add
only records, documents and two report scripts, and the runs' figures to
``runs/signoff.csv``. Against release 1.0 (commit 89868f3), the boundary
mapper shares its Newton, numerator and shift units over two cycles a row,
the tile's outline is 14 um lower, and the top follows it
(runs/tile-area.rst, rtl/CHANGES.rst).

To rebuild it::

    git clone REPOSITORY fujieda-fp-1.1 && cd fujieda-fp-1.1 && git checkout fa26d30
    ln -s /path/to/an/empty/folder build    # or let make create build/
    make -j2 signoff                        # flows, both whole runs, own checks
    signoff run signoff/fp_tile.toml --release --out build/release/fp_tile
    signoff run signoff/fp_top.toml --release --out build/release/fp_top
    make handoff

Clean build
-----------

A fresh clone of commit 65b342d, with its build folder linked to an empty
folder, ran ``make tile-finish tile-views top-finish top-views`` (8 minutes)
and then ``make -j2 signoff SIGNOFF_ARGS=--record`` (56 minutes: the tile's
whole run 17, the top's 37, the own checks 2). The whole runs record, since
their figures move from 1.0's: a run that compares fails its record check on
a commit whose ``runs/signoff.csv`` holds 1.0's, and a release run may not
record. Verdicts (``signoff-tile-7.txt``, ``signoff-top-6.txt``)::

    SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks of the same build (``make checks``, run by ``make signoff``), all
passed:

- layout targets, both levels met: tile utilization 0.577 (target 0.58 +/-
  0.05), no SLVT, pins on their edge; top aspect 1.034 (width over height),
  channels 11.35 um, tiles and SRAMs in place.
- flat timing, func SS setup +30.7 ps (+128.3 ps across levels), func FF hold
  +10.4 ps (+36.5 ps across levels), shift met at SS and FF.
- scan shift through all nine chains of the final netlists: 39,732 flops, none
  off a chain (eight chains of 4,742 or 4,743 flops through one tile each and
  the top's ``clk_core`` flops, one of the 1,790 ``clk_fabric`` flops).
- four-state reset: 68 samples of 45 control outputs, 0 with X or Z.
- accumulator report: the file is 7,185 of the tile's 34,549 cells and
  1,080.3 of 4,902.9 um2 (22.0%); read-to-write slack per port +112.0,
  +92.1, +116.9 and +122.6 ps.

Release runs
------------

In the same clone, moved to commit fa26d30 (the layouts and views current,
nothing rebuilt), each level with its own output folder::

    signoff run signoff/fp_tile.toml --release --out build/release/fp_tile
    signoff run signoff/fp_top.toml --release --out build/release/fp_top

The tile's took 17 minutes and the top's 38. Verdict lines, with
``report.json`` giving ``verdict`` PASS and ``release`` true for both
(``release-tile-2.txt``, ``release-top-2.txt``)::

    SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The record check compared 17 figures of the
tile and 18 of the top with ``runs/signoff.csv`` and found each within 2%.
The top's ``levels`` check read the tile's release run on the same GDS and
RTL.

Figures beside 1.0's
--------------------

=================================== ================ ================ ================ ================
figure                              1.1 tile         1.0 tile         1.1 top          1.0 top
=================================== ================ ================ ================ ================
setup, worst (func SS)              +30.8 ps         +37.8 ps         +40.7 ps         +64.3 ps
hold, worst (func FF)               +10.3 ps         +9.8 ps          +13.0 ps         +10.4 ps
cells, size check                   31,629           34,678           15,680           15,568
cells, synthesized                  31,794           34,849           15,690           15,578
cell area, placed                   4,902.9 um2      5,432.0 um2      3,266.2 um2      3,214.2 um2
die                                 74.09 x 121.23   74.09 x 135.81   330.43 x 319.68  330.43 x 348.84
die area                            8,981.7 um2      10,061.9 um2     105,630.6 um2    115,265.8 um2
static drop                         0.14%            0.13%            1.69% VSS,       1.78% VSS,
                                                                      1.40% VDD        1.26% VDD
power on the workload, TT           12.4 mW          11.5 mW          168 mW           161 mW
sustained workload                  29.56            29.72            29.56            29.72
=================================== ================ ================ ================ ================

1.1's figures are those of the clean build's whole runs (signoff-tile-7,
signoff-top-6), which the release runs found within 2% of the record; 1.0's
are those of release-tile-1 and release-top-1.

Worst paths by class
--------------------

``make path-classes`` on the clean build's sign-off netlists and parasitics,
functional mode, setup at SS and hold at FF (the first lines of each list):

::

    tile_setup:
      u_mapper -> u_mapper                                 +30.7 ps
      u_queue -> u_mapper                                  +30.9 ps
      gen_lane[*].u_lane -> gen_lane[*].u_lane             +38.9 ps
      u_axial -> gen_lane[*].u_lane                        +42.3 ps
      u_mapper -> u_axial                                  +53.0 ps
      u_file -> u_file                                     +57.8 ps
    tile_hold:
      u_file -> u_file                                     +10.4 ps
      u_view -> u_view                                     +10.8 ps
      u_mapper -> u_mapper                                 +11.0 ps
      port -> own cells                                    +12.2 ps
      u_axial -> u_axial                                   +12.3 ps
      u_mapper -> u_axial                                  +12.3 ps
    top_setup:
      port -> u_voxel_ingress                              +40.7 ps
      port -> u_sum_egress                                 +55.3 ps
      u_core_reset_sync -> u_sum_egress                    +81.5 ps
      u_voxel_ingress -> port                              +88.1 ps
      u_config_distributor -> u_config_distributor         +89.7 ps
      u_broadcast -> u_broadcast                           +92.3 ps
    top_hold:
      port -> u_voxel_ingress                              +13.0 ps
      u_result_collector -> u_result_collector             +15.7 ps
      u_voxel_ingress -> u_voxel_ingress                   +15.8 ps
      u_broadcast -> u_broadcast                           +16.0 ps
      u_config_registers -> u_config_registers             +16.3 ps
      u_sum_egress -> u_sum_egress                         +16.5 ps
    flat_setup:
      u_tile_*/u_mapper -> u_tile_*/u_mapper               +30.7 ps
      u_tile_*/u_queue -> u_tile_*/u_mapper                +30.9 ps
      u_tile_*/gen_lane[*].u_lane -> u_tile_*/gen_lane[*].u_lane +38.9 ps
      u_tile_*/u_axial -> u_tile_*/gen_lane[*].u_lane      +42.3 ps
      port -> u_voxel_ingress                              +46.9 ps
      u_tile_*/u_mapper -> u_tile_*/u_axial                +53.0 ps
    flat_hold:
      u_tile_*/u_file -> u_tile_*/u_file                   +10.4 ps
      u_tile_*/u_view -> u_tile_*/u_view                   +10.8 ps
      u_tile_*/u_mapper -> u_tile_*/u_mapper               +11.0 ps
      u_tile_*/u_axial -> u_tile_*/u_axial                 +12.3 ps
      u_tile_*/u_mapper -> u_tile_*/u_axial                +12.3 ps
      u_tile_*/u_mapper -> u_tile_*/u_transaxial           +12.9 ps

The 1.0 tile's worst classes were the same two: the queue into the mapper's
first stage (+37.8 ps at sign-off) and the mapper's transaxial products. The
top's worst is the voxel input ports into their flops, behind the hold
buffers that the input ports' minimum budget asks for (1.0: +64.3 ps there).
Across levels, setup is set inside the tiles and hold inside them too; the
ports between the levels keep +128.3 ps of setup and +36.5 ps of hold in
flat timing.

DRC windows
-----------

The command's DRC runs the kit's deck on windows of at most 10 um that it
draws itself. Besides the draw of the whole runs, each level ran with two
other seeds on the same layouts (``signoff run signoff/NAME.toml --only drc
--seed S --out build/review/NAME-S``). ``flow/report/drc_windows.py`` lists
the windows each drew, by (column, row) from the south-west corner:

Tile, 104 windows on a grid of 8 columns by 13 rows; each run PASS, 0
violations, with 10 or 11 rules left out as stock markers::

    build/signoff/fp_tile: 36 windows of a 8 x 13 grid
      (0,1) (0,4) (0,6) (0,8) (1,1) (1,2) (1,11) (2,1) (2,4) (2,5) (2,7) (2,12)
    (3,0) (3,1) (3,3) (3,10) (4,0) (4,3) (4,5) (4,10) (5,0) (5,1) (5,6) (5,7)
    (5,8) (5,9) (6,3) (6,5) (6,6) (6,9) (6,11) (7,1) (7,7) (7,9) (7,10) (7,12)
    build/review/fp_tile-11: 36 windows of a 8 x 13 grid
      (0,1) (0,2) (0,5) (0,8) (1,1) (1,2) (1,7) (2,2) (2,3) (2,4) (2,11) (3,1)
    (3,2) (3,5) (3,6) (3,8) (3,9) (4,0) (4,1) (4,2) (4,9) (4,10) (4,12) (5,0)
    (5,1) (5,4) (5,11) (6,1) (6,7) (6,8) (6,9) (6,10) (7,3) (7,5) (7,8) (7,10)
    build/review/fp_tile-12: 36 windows of a 8 x 13 grid
      (0,0) (0,5) (0,10) (1,2) (1,3) (1,4) (2,1) (2,3) (2,4) (2,5) (2,9) (2,11)
    (3,4) (3,8) (3,9) (4,1) (4,6) (4,7) (4,9) (4,11) (5,1) (5,2) (5,3) (5,6)
    (5,9) (5,11) (5,12) (6,0) (6,3) (6,5) (6,7) (6,10) (7,0) (7,3) (7,6) (7,7)
    distinct windows over 3 runs: 75

Top, 1,088 windows on a grid of 34 by 32; each run 218 windows, PASS with 0
violations (15 rules left out as stock markers). The window lists are in
``drc-windows-1.1.txt``, written by ``flow/report/drc_windows.py``:

============================ ============ ============ ===================
run                          windows      verdict      stock markers
============================ ============ ============ ===================
signoff-top-6 (whole run)    218          PASS, 0      209,593 in 15 rules
review-top-11 (seed 11)      218          PASS, 0      208,304 in 15 rules
review-top-12 (seed 12)      218          PASS, 0      206,909 in 15 rules
============================ ============ ============ ===================

Together the three draws reached 387 distinct windows of the top's 1,088, and
75 of the tile's 104.

Not checked: the windows that no draw reached, at both levels.

Hand-off views
--------------

``make handoff`` on the same build at commit fa26d30 wrote 22 files and a
manifest (``build/handoff/MANIFEST.txt``, not committed) naming the commit,
the sign-off runs of these layouts (the whole runs and the release runs,
PASS, release true) and each file's size and SHA-256, and found both GDS
files equal to those that the whole runs read, and the tile's abstract and
three timing models equal to those that the top's run read ("manifest: 22
files, complete").

=============================== ============ ===============================
file                            bytes        what it holds
=============================== ============ ===============================
``fp_tile/fp_tile.gds``         49,483,890   tile layout with the kit's cells
``fp_tile/fp_tile.lef``         40,481       tile abstract
``fp_tile/fp_tile_ss.lib``      664,477      tile timing model, SS
``fp_tile/fp_tile_tt.lib``      679,139      tile timing model, TT
``fp_tile/fp_tile_ff.lib``      702,187      tile timing model, FF
``fp_tile/fp_tile.v``           6,155,606    tile netlist without fill
``fp_tile/fp_tile_physical.v``  7,834,436    tile netlist with fill
``fp_tile/fp_tile_ss.spef``     36,843,572   tile extraction (SS and FF
``fp_tile/fp_tile_ff.spef``                  share the kit's one rule set)
``fp_tile/fp_tile.func.sdc``    114,434      constraints as sign-off reads
``fp_tile/fp_tile.shift.sdc``   118,216      them, each mode
``fp_top/fp_top.gds``           96,904,106   top layout with tiles and cells
``fp_top/fp_top.lef``           118,043      top abstract
``fp_top/fp_top_ss.lib``        828,815      top timing model, SS
``fp_top/fp_top_tt.lib``        803,942      top timing model, TT
``fp_top/fp_top_ff.lib``        831,594      top timing model, FF
``fp_top/fp_top.v``             3,892,816    top netlist without fill
``fp_top/fp_top_physical.v``    6,718,296    top netlist with fill
``fp_top/fp_top_ss.spef``       51,941,719   top extraction (SS and FF
``fp_top/fp_top_ff.spef``                    alike)
``fp_top/fp_top.func.sdc``      150,341      constraints as sign-off reads
``fp_top/fp_top.shift.sdc``     144,475      them, each mode
=============================== ============ ===============================

Still open
----------

- DRC on the windows drawn (above), not on the whole die.
- Two mutants of the 1.1 draw survive the held bench at the tile, 26 and 109
  (runs/signoff-tile-7.txt): no held case lets the low bits of the Mz
  product's upper part reach the step boundary, and none has a row with
  d < 0. ``make mapper-diff`` catches both. The bench is held in this
  release, and ``signoff/pending`` can hold no row under which nothing fails
  (the mutants check passes at 28 of 30 and 18 of 20), so they are listed
  here and in the README. Mutants 24 (a clock gate's reset term) and 99 (a
  flop without its reset) change nothing at the ports under a reset of the
  specification's length.
- The tile takes 7.5% more power on the workload than 1.0 (12.4 mW against
  11.5 mW), though it is 10% smaller: its shared units and held registers
  switch in both cycles of a row, and the extra stage flags and clock gates.
  Not traced further.
- The spine stays 77 um; routing sets it (the specification, Floorplan).
- SRAM figures rest on typical views with a 10% derate; VSS drop at the top
  leaves 0.31 points to its 2.0% share, VDD 0.60.
