Release 1.4
===========

Release 1.4 is commit 5ba43e6, the record commit of the clean build of commit
d0dc899. It is the 1.25 GHz speed grade (the core clock at 800 ps), built
from the RTL as a full implementation at release 1.3's outlines, floorplan,
function and port budgets in nanoseconds, and the same layouts pass the
1.125 GHz grade's limits as well, so that one part serves both bins. The
plan, its shortfall table and the levers are in the specification (Speed
grades), its review in the design review (S-R1 to S-R5), and the attempts
in ``runs/speed-1.4.rst``. The bench, its case folders, the model and the
lock are unchanged (``signoff lock`` passes in every run), and ``ID`` reads
0x4650_0140.

Clean build
-----------

A fresh clone of commit d0dc899 with an empty build folder, ``make
tile-finish tile-views`` and then ``make -j2 signoff SIGNOFF_ARGS=--record``:
both levels from the RTL, the four whole runs one at a time, and every own
check::

  SIGNOFF PASS fp_tile_g1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record  (signoff-tile-g1250-1)
  SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record  (signoff-tile-10)
  SIGNOFF PASS fp_top_g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (signoff-top-g1250-1)
  SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (signoff-top-9)

================================ ====================== ====================== ====================== ======================
figure                           fp_tile_g1250          fp_tile                fp_top_g1250           fp_top
================================ ====================== ====================== ====================== ======================
period                           800 ps                 888 ps                 800 ps                 888 ps
setup, hold                      +34.5 ps, +9.4 ps      +71.0 ps, +9.4 ps      +5.2 ps, +1.0 ps       +93.2 ps, +1.0 ps
power on the workload at TT      11.66 mW               10.52 mW               169.3 mW               152.7 mW
static IR, VDD and VSS           0.28%, 0.23%           0.26%, 0.21%           1.53%, 1.85%           1.38%, 1.67%
mutants, all and control         29 of 30, 19 of 20     the same               30 of 30, 19 of 20     the same
coverage, lines and branches     99.5%, 98.8%           the same               100%, 100%             the same
cells                            30,719 synthesized     the same               16,541 synthesized,    the same
                                                                               16,333 without buffers
                                                                               and ties
================================ ====================== ====================== ====================== ======================

Own checks (``make checks`` on the same build):

- flat timing at 800 ps: func setup +6.4 ps at SS (+50.4 ps across
  levels), hold +9.4 ps at FF (+46.1 ps across levels), shift met; at
  888 ps: setup +94.4 ps (+120.8 ps across levels), hold +9.4 ps, shift met;
- scan shift through all nine chains (39,732 flops, none off a chain, 352
  spare flops apart);
- four-state reset: 68 samples of 45 control outputs, none X or Z;
- layout targets met at both levels: SLVT tile 0.287 (9,778 of 34,084),
  top 0.022 (505 of 22,754); tile utilization 0.571; channels 11.35 um;
- accumulator report at 800 ps: 21.5% of the tile's cell area, ports
  +101.6, +103.4, +102.0, +106.9 ps.

The record commit then took the runs' figures (``runs/signoff.csv``).

Release runs
------------

On that build, at the record commit, each with its own output folder::

  signoff run signoff/fp_tile_g1250.toml --release --out build/release/fp_tile_g1250: SIGNOFF PASS fp_tile_g1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults  (release-tile-g1250-1)
  signoff run signoff/fp_tile.toml --release --out build/release/fp_tile: SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults  (release-tile-5)
  signoff run signoff/fp_top_g1250.toml --release --out build/release/fp_top_g1250: SIGNOFF PASS fp_top_g1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (release-top-g1250-1)
  signoff run signoff/fp_top.toml --release --out build/release/fp_top: SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (release-top-5)

Release 1.3 stays buildable: a checkout of e5ff316 with this lock copied
(``rsync -rl --exclude pending``) passes ``signoff lock`` ("pass files: 0
of 49 locked files are missing or changed", LOCK PASS).

Shortfall and what each lever gained
------------------------------------

Worst setup slack by class at SS in ps (``make path-classes`` on the sign-off
netlists and parasitics; 1.3's layouts timed at 800 ps in run
path-classes-1.3-800, 1.4's in run path-classes-1.4 on the 1.25 GHz runs):

======================================== ========== ========== ========== ==========
class                                    1.3 at 888 1.3 at 800 1.4 at 800 1.4 at 888
======================================== ========== ========== ========== ==========
tile: mapper stages                      +35.4      -52.6      +34.4      +122.4    
tile: voxel queue to mapper              +36.8      -51.2      +41.9      +129.9    
tile: lanes                              +40.4      -47.6      +44.8      +132.8    
tile: axial merge to lanes               +51.1      -36.9      +47.7      +135.7    
tile: lanes to accumulator file          +52.0      -36.0      +65.4      +153.4    
tile: accumulator read-modify-write      +52.4      -35.6      +37.6      +125.6    
tile: mapper to axial merge              +60.2      -27.8      +52.5      +140.5    
tile: input ports                        +76.2      +41.0      +38.4      +73.6     
tile: output ports                       +127.5     +92.3      +91.5      +126.7    
tile: clock gate enables                 +124.2     +36.2      +212.0     +300.0    
top: ingress                             +29.3      -58.7      +4.8       +92.8     
top: vox_in_ready                        +91.2      +3.2       +31.0      +119.0    
top: egress (sum_out_ready)              +38.8      -49.2      +9.5       +97.5     
top: slab writer                         +59.4      -28.6      +79.9      +167.9    
top: slab writer to slab buffers         +99.8      +11.8      +163.6     +251.6    
top: broadcast                           +115.2     +27.2      +98.9      +186.9    
top: feeder to tile pins                 +55.8      -32.2      +88.5      +176.5    
top: tile drain to collector             +127.1     +39.1      +87.9      +175.9    
top: AHB side                            +129.6     +129.6     +239.6     +239.6    
flat: feeder to tile                     +56.9      -31.1      +87.6      +175.6    
flat: tile drain to collector            +129.3     +41.3      +89.9      +177.9    
flat: vox_in_ready                       +69.1      -18.9      +6.4       +94.4     
flat: worst setup                        +30.1      -57.9      +6.4       +94.4     
tile: worst hold                         +10.8      +10.8      +9.4       +9.4      
top: worst hold                          +13.2      +13.2      +0.9       +0.9      
flat: worst hold                         +10.8      +10.8      +9.4       +9.4      
======================================== ========== ========== ========== ==========

Levers 1 (placement, sizing and buffering at 800 ps) and 2 (SLVT for
layout's repair only) closed every class in the first build, so the clock
(lever 3) and the RTL (lever 4) were not used. Two changes came after the
first whole runs: the clock gates were kept off SLVT (tile power 11.72 to
11.66 mW), and the nets between the top's ports and their buffers were held
so that repair keeps the buffer at every port (sign-off's port buffer rule,
which ``ahb_hwdata[0]`` broke). SLVT: tile 9,778 of 34,084 logic cells
(28.7%), top 505 of 22,754 (2.2%), by the project's own count
(``check-layout``).

Power
-----

On the workload at TT (``make power-table`` on the whole runs):

=============================== ========== ========== ===========
threshold voltage, tile         cells      dynamic    leakage
=============================== ========== ========== ===========
LVT                             10,330     4.454 mW   0.012 mW
RVT                             13,976     4.235 mW   0.002 mW
SLVT                            9,778      2.873 mW   0.087 mW
total                           34,084     11.563 mW  0.100 mW
=============================== ========== ========== ===========

The tile is 11.66 mW at 1.25 GHz against its budget of 11.5 mW, 1.4% over
(listed open); 1.3's 9.89 mW scaled by the clock is 10.99 mW. The top is
169.3 mW against its 173 mW: its own cells 7.59 mW (LVT 2,447, RVT 19,802,
SLVT 505 cells; leakage 0.015 mW), the tiles and SRAMs 128.3 mW, the
limits' 3.34 mW for each SRAM 33.4 mW. Energy per update on the workload:
169.3 mW at 29.56 updates a cycle and 1.25 GHz is 4.58 pJ (1.3: 4.44 pJ at
1.125 GHz); at 1.125 GHz the same layouts take 152.7 mW, 4.59 pJ. The rate
is 36.95 G updates a second at 1.25 GHz against 33.26 G at 1.125 GHz.

Hand-off and DRC
----------------

``make handoff`` on the same build at commit 5ba43e6 wrote 24 files (two
more than 1.3: each level's functional constraints at 800 ps,
``NAME.func_g1250.sdc``, beside ``NAME.func.sdc`` at 888 ps) and a manifest
naming the commit, the four whole runs and the four release runs, with each
file's size and SHA-256. It found both GDS files equal to those that the
whole runs of both grades read, and the tile's abstract and three timing
models equal to those that both top runs read ("manifest: 24 files,
complete"). The tile's timing models are written once, from the 800 ps
constraints; they hold arcs, not a period, and serve both grades.

DRC with seeds not used before (``--only drc --seed S --out
build/review/NAME-S``), windows listed in ``runs/drc-windows-1.4.txt``:

======================== ============== ============ ===========================
run                      windows        verdict      markers not judged
======================== ============== ============ ===========================
whole and release runs   36 of 104 each PASS, 0      in 12 rules
review-tile-17           36 of 104      PASS, 0      19,982 in 12 rules
review-tile-18           36 of 104      PASS, 0      20,121 in 12 rules
whole and release runs   218 of 1,088   PASS, 0      in 15 rules
review-top-17            218 of 1,088   PASS, 0      209,517 in 15 rules
review-top-18            218 of 1,088   PASS, 0      208,408 in 15 rules
======================== ============== ============ ===========================

Together the tile's six draws reached 70 distinct windows of 104, and the
top's five (both whole runs, the 1.25 GHz release run, both seeds) 409 of
1,088. Not checked: the windows that no draw reached.

Still open
----------

See the README's open items. New in 1.4: the tile's power at 1.25 GHz
(11.66 mW) is 1.4% over its budget of 11.5 mW; the top's port paths at
1.25 GHz hold the thinnest margins (setup +5.2 ps, hold +1.0 ps on the
ingress' pin flops).
