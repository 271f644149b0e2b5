Release 1.2
===========

Release 1.2 is commit 53eb014. The repository holds no tags; the commit names
the release. Its design, bench, constraints and flow are those of commit
014580f, whose clean build the release runs judged; the commits between add
only records, documents, an own check (``make tile-diff``), report targets
and a comment in the tile's settings, and the runs' figures to
``runs/signoff.csv``. Against release 1.1 (commit fa26d30), the tile gates
the clock of every register enable of four bits or more, its segment queue
moves only on a push or a pop, and its lanes, issue and merge registers and
input flops load only with a valid (Tile power recovery (1.2),
rtl/CHANGES.rst). The outlines are 1.1's.

To rebuild it::

    git clone REPOSITORY fujieda-fp-1.2 && cd fujieda-fp-1.2 && git checkout 53eb014
    ln -s /path/to/an/empty/folder build    # or let make create build/
    make -j2 signoff                        # flows, both whole runs, own checks
    signoff run signoff/fp_tile.toml --release --out build/release/fp_tile
    signoff run signoff/fp_top.toml --release --out build/release/fp_top
    make handoff

Clean build
-----------

A fresh clone of commit 014580f, with its build folder linked to an empty
folder, ran ``make tile-finish tile-views top-finish top-views`` (9 minutes)
and then ``make -j2 signoff SIGNOFF_ARGS=--record`` (58 minutes for both
whole runs, one after the other, and the own checks). The whole runs
record, since their figures move from 1.1's. Verdicts (``signoff-tile-8.txt``,
``signoff-top-7.txt``)::

    SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks of the same build (``make checks``, run by ``make signoff``), all
passed:

- layout targets, both levels met: tile utilization 0.555 (target 0.58 +/-
  0.05), no SLVT, pins on their edge; top aspect 1.034 (width over height),
  channels 11.35 um, tiles and SRAMs in place.
- flat timing, func SS setup +28.4 ps (+57.0 ps across levels), func FF hold
  +10.7 ps (+40.9 ps across levels), shift met at SS and FF.
- scan shift through all nine chains of the final netlists: 39,732 flops, none
  off a chain, every clock gate's test pin on ``scan_en``.
- four-state reset: 68 samples of 45 control outputs, 0 with X or Z.
- accumulator report: the file is 6,814 of the tile's 32,936 cells and
  1,030.3 of 4,717.6 um2 (21.8%); read-to-write slack per port +94.6,
  +108.8, +98.2 and +98.2 ps.

Beside them, on the same RTL: ``make tile-diff`` (no output of any tile
differs from 1.1's in any cycle of the fourteen bench runs), ``make
equiv-queue`` (1,989 of 1,989 points proved), ``make bench-long`` (23.24
updates per cycle, as in 1.1), and the tile's equivalence of its placed
netlist with the RTL (``make tile-equiv`` in CI on a fresh clone of commit
9ca9561, whose design and flow are the release's: both jobs EQUIVALENT, each
added gate proved as the multiplexer that it replaced).

Release runs
------------

In the same clone, moved to commit 53eb014 (the layouts and views current,
nothing rebuilt), each level with its own output folder::

    signoff run signoff/fp_tile.toml --release --out build/release/fp_tile
    signoff run signoff/fp_top.toml --release --out build/release/fp_top

Verdict lines, with ``report.json`` giving ``verdict`` PASS and ``release``
true for both (``release-tile-3.txt``, ``release-top-3.txt``)::

    SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. The record check compared 17 figures of the
tile and 18 of the top with ``runs/signoff.csv`` and found each within its
allowance. The top's ``levels`` check read the tile's release run on the
same GDS and RTL.

Figures beside 1.1's and 1.0's
------------------------------

=================================== ================ ================ ================ ================ ================ ================
figure                              1.2 tile         1.1 tile         1.0 tile         1.2 top          1.1 top          1.0 top
=================================== ================ ================ ================ ================ ================ ================
setup, worst (func SS)              +35.4 ps         +30.8 ps         +37.8 ps         +29.5 ps         +40.7 ps         +64.3 ps
hold, worst (func FF)               +10.7 ps         +10.3 ps         +9.8 ps          +13.2 ps         +13.0 ps         +10.4 ps
power on the workload, TT           9.86 mW          12.41 mW         11.54 mW         147.5 mW         168.1 mW         161 mW
cells, size check                   30,000           31,629           34,678           15,773           15,680           15,568
cells, synthesized                  30,003           31,794           34,849           15,783           15,690           15,578
cell area, placed                   4,717.6 um2      4,902.9 um2      5,432.0 um2      3,367.6 um2      3,266.2 um2      3,214.2 um2
die                                 74.09 x 121.23   74.09 x 121.23   74.09 x 135.81   330.43 x 319.68  330.43 x 319.68  330.43 x 348.84
static drop                         0.18%            0.14%            0.13%            1.67% VSS,       1.69% VSS,       1.78% VSS,
                                                                                       1.37% VDD        1.40% VDD        1.26% VDD
sustained workload                  29.56            29.56            29.72            29.56            29.56            29.72
=================================== ================ ================ ================ ================ ================ ================

1.2's figures are those of the clean build's whole runs (signoff-tile-8,
signoff-top-7), 1.1's of signoff-tile-7 and signoff-top-6, 1.0's of
release-tile-1 and release-top-1. The power tables by unit, function and
kind are in Power by unit and kind (1.1) and Tile power recovery (1.2).

Worst paths by class
--------------------

``make path-classes`` on the clean build's sign-off netlists and parasitics,
functional mode, setup at SS and hold at FF (the first lines of each list,
and the worst clock-gate enables)::

    tile_setup:
      u_mapper -> u_mapper                                 +35.4 ps
      u_queue -> u_mapper                                  +36.8 ps
      gen_lane[*].u_lane -> gen_lane[*].u_lane             +40.5 ps
      u_axial -> gen_lane[*].u_lane                        +50.8 ps
      port -> own cells (gate enable)                     +122.6 ps  cfg_valid
      u_axial -> u_axial (gate enable)                    +124.2 ps
    tile_hold:
      u_axial -> u_axial                                   +10.7 ps
      u_mapper -> u_mapper                                 +11.4 ps
      u_queue -> u_queue                                   +11.6 ps
      u_file -> u_file                                     +12.1 ps
      port -> own cells (gate enable)                      +25.4 ps  run_valid
    top_setup:
      port -> u_voxel_ingress                              +30.0 ps  vox_in_valid
      port -> u_sum_egress                                 +39.5 ps
      u_cfg_bus_feeder -> u_tile_* (timing model)          +55.8 ps
    top_hold:
      u_config_registers -> u_config_registers             +13.2 ps
      port -> u_voxel_ingress                              +13.6 ps
      u_core_reset_sync -> u_broadcast                     +13.7 ps
    flat_setup:
      port -> u_voxel_ingress                              +28.4 ps
      u_tile_*/u_mapper -> u_tile_*/u_mapper               +35.4 ps
      u_tile_*/u_queue -> u_tile_*/u_mapper                +36.8 ps
    flat_hold:
      u_tile_*/u_axial -> u_tile_*/u_axial                 +10.7 ps
      u_tile_*/u_mapper -> u_tile_*/u_mapper               +11.4 ps

The tile's worst setup path moved from the mapper's second stage to its
third (``stage3_half`` into ``held3_upper``). The tile's hold paths are scan
paths between gated flops. At the top and flat, the worst setup path is the
top's own input from ``vox_in_valid`` to the ingress flop ``pin_valid``,
which lost 11 ps to 1.1 (Tile power recovery (1.2), The top).

Clock trees
-----------

``make tile-clock-tree top-clock-tree`` on the clean build, arrival at SS
from each level's clock port:

=================================== ======= ================ ========= ================
sinks                               count   1.2 arrival ps   spread    1.1 arrival ps
=================================== ======= ================ ========= ================
tile flops, from the tile's pin     4,402   211.6 to 236.9   25.2      196.1 to 222.5
top clk_core flops                  2,726   454.2 to 473.1   18.9      428.4 to 448.3
tile clock pins at the top          8       224.7 to 254.7   30.0      235.7 to 252.9
SRAM clock pins                     10      473.4 to 500.9   27.5      441.9 to 461.2
top clk_fabric flops                1,790   292.3 to 313.3   21.0      256.5 to 262.8
=================================== ======= ================ ========= ================

The tile's gates add about 15 ps of insertion, and the top's tree balances it.

DRC windows
-----------

The command's DRC runs the kit's deck on windows of at most 10 um that it
draws itself. Besides the draw of the whole runs, each level ran with two
seeds not used before, 13 and 14, on the same layouts (``signoff run
signoff/NAME.toml --only drc --seed S --out build/review/NAME-S``).
``flow/report/drc_windows.py`` lists the windows each drew, by (column, row)
from the south-west corner; the lists are in ``drc-windows-1.2.txt``.

============================ ============ ============ ===================
run                          windows      verdict      stock markers
============================ ============ ============ ===================
signoff-tile-8 (whole run)   36 of 104    PASS, 0      20,905 in 12 rules
review-tile-13 (seed 13)     36 of 104    PASS, 0      20,247 in 11 rules
review-tile-14 (seed 14)     36 of 104    PASS, 0      20,155 in 11 rules
signoff-top-7 (whole run)    218 of 1,088 PASS, 0      215,364 in 15 rules
review-top-13 (seed 13)      218 of 1,088 PASS, 0      212,169 in 15 rules
review-top-14 (seed 14)      218 of 1,088 PASS, 0      213,522 in 15 rules
============================ ============ ============ ===================

Together the three draws reached 73 distinct windows of the tile's 104 and
401 of the top's 1,088. Not checked: the windows that no draw
reached, at both levels.

Hand-off views
--------------

``make handoff`` on the same build at commit 53eb014 wrote 22 files and a
manifest (``build/handoff/MANIFEST.txt``, not committed) naming the commit,
the sign-off runs of these layouts (the whole runs and the release runs,
PASS, release true) and each file's size and SHA-256, and found both GDS
files equal to those that the whole runs read, and the tile's abstract and
three timing models equal to those that the top's run read ("manifest: 22
files, complete").

=============================== ============ ===============================
file                            bytes        what it holds
=============================== ============ ===============================
``fp_tile/fp_tile.gds``         47,080,204   tile layout with the kit's cells
``fp_tile/fp_tile.lef``         40,488       tile abstract
``fp_tile/fp_tile_ss.lib``      667,792      tile timing model, SS
``fp_tile/fp_tile_tt.lib``      688,874      tile timing model, TT
``fp_tile/fp_tile_ff.lib``      683,239      tile timing model, FF
``fp_tile/fp_tile.v``           5,819,109    tile netlist without fill
``fp_tile/fp_tile_physical.v``  7,428,406    tile netlist with fill
``fp_tile/fp_tile_ss.spef``     34,746,290   tile extraction (SS and FF
``fp_tile/fp_tile_ff.spef``                  share the kit's one rule set)
``fp_tile/fp_tile.func.sdc``    111,410      constraints as sign-off reads
``fp_tile/fp_tile.shift.sdc``   111,664      them, each mode
``fp_top/fp_top.gds``           97,108,606   top layout with tiles and cells
``fp_top/fp_top.lef``           118,022      top abstract
``fp_top/fp_top_ss.lib``        827,370      top timing model, SS
``fp_top/fp_top_tt.lib``        799,198      top timing model, TT
``fp_top/fp_top_ff.lib``        832,849      top timing model, FF
``fp_top/fp_top.v``             4,053,391    top netlist without fill
``fp_top/fp_top_physical.v``    6,877,054    top netlist with fill
``fp_top/fp_top_ss.spef``       55,077,943   top extraction (SS and FF
``fp_top/fp_top_ff.spef``                    alike)
``fp_top/fp_top.func.sdc``      150,163      constraints as sign-off reads
``fp_top/fp_top.shift.sdc``     140,597      them, each mode
=============================== ============ ===============================

CI
--

``.ci/run`` on a fresh clone of commit 2f2ccd1 with an empty home folder,
alone on the machine: exit 0 in 12 minutes 55 seconds. An earlier run on a
fresh clone of commit 9ca9561, beside the release and DRC runs, passed in
24 minutes 31 seconds.

Still open
----------

- DRC on the windows drawn (above), not on the whole die.
- The top's setup slack fell from +40.7 to +29.5 ps and flat setup from +30.7
  to +28.4 ps, on the top's own input path (above). Every path meets.
- Two mutants of the tile's 1.2 draw survive, 23 (the reset term of stage 1's
  clock-gate enable) and 106 (``row_valid`` without its reset), argued in
  ``tb/README.rst`` and not proved. The tile's mutants check passes at 29 of
  30 and 19 of 20.
- The mapper's numerator products take 1.35 mW of the tile's 9.86 mW, since
  the shared multipliers' operands change in both cycles of a row. Glitch
  power is in no figure.
- The spine stays 77 um; routing sets it (the specification, Floorplan).
- SRAM figures rest on typical views with a 10% derate; VSS drop at the top
  leaves 0.33 points to its 2.0% share, VDD 0.63. Each SRAM counts its
  Liberty's 3.03 mW and the limits' 3 mW.
