Release 1.5
===========

Release 1.5 is commit 8a63136, the record commit of the clean build of
commit eb9850e. It recovers area at the top: the spine between the two rows
of tiles is 58.05 um in place of 77.22 um, and the die is 330.43 x 300.51 um
(99,297 um2, an aspect of 1.100) in place of 330.43 x 319.68 um
(105,630.6 um2), 6.0% less. Function, bench, tile, port budgets in
nanoseconds and both speed grades are release 1.4's, judged on one layout a
level. The plan is in the specification (Floorplan, Spine height in release
1.5), its review in the design review (A-R1 to A-R10), and the attempts in
``runs/top-area-1.5.rst``. The bench, its case folders (but ``id_register``,
written again for the new ID), the model and the lock are unchanged, and
``signoff lock`` passes in every run. ``ID`` reads 0x4650_0150.

Nets across the spine
---------------------

By ``flow/report/spine_cut.tcl`` after the clock tree, with the router's
global route in the same session (``runs/top-area-1.5.rst``). Nets at each
cut, west to east (the SRAMs of set 0, the broadcast root, the SRAMs of
set 1), and the fullest cut by driver:

========================== ===== ===== ===== ===== ===== ===== ===== ===== =====
cut                        S0.0  S0.1  S0.2  S0.3  root  S1.0  S1.1  S1.2  S1.3
========================== ===== ===== ===== ===== ===== ===== ===== ===== =====
1.4, 77 um (2,335 tracks)  561   710   709   934   937   963   1,029 781   451
1.5, 58 um (1,359 tracks)  300   638   653   682   698   622   630   653   492
========================== ===== ===== ===== ===== ===== ===== ===== ===== =====

The root's cut has no SRAM under it and about 2.3 times the tracks of an
SRAM's cut (3,121 at 58 um).

=================================== ===================== =====================
driver at the fullest cut           1.4 (set 1, SRAM 1)   1.5 (set 0, SRAM 3)
=================================== ===================== =====================
drain (tiles, buffers, collector)   561                   143: the joined bus
                                                          97, tile outputs 46
                                                          (39 through buffers)
broadcast's rows                    106                   146
slab writer                         136                   136
SRAMs' read data and select         132                   193
configuration bus and distributor   68                    34
others                              26                    30
total against tracks                1,029 of 2,335 (44%)  682 of 1,359 (50%)
router's free tracks at the cut     1,072 of 4,837        524 of 3,627
=================================== ===================== =====================

What each change gained, at the fullest SRAM cut of the same height (55 or
58 um), from the attempts: joining the drain buses took the drain and its
repair buffers off every cut, but let the view table spread over set 1
(a55: 894 nets against 1,202 tracks, 26 gcell edges over); moving the sets
28 um west alone brought 804 (b55); holding the configuration units east of
the result SRAMs for global placement brought 666 (c55) and 687 at 58 um
(c58), with no violation after detailed routing. The SRAMs' read data and
the broadcast were not changed; the repair buffers fell with the drain nets
(263 at 1.4's fullest cut, 39 at 1.5's).

The tile
--------

The tile is release 1.4's: its RTL, flow and settings are unchanged since
commit 5ba43e6 (``git diff 5ba43e6`` shows none in ``rtl/tile``, ``rtl/lib``,
the package, ``flow/tile``, the layout stages' common procedures, the tile's
constraints, the synthesis script or the hooks). Release 1.4's hand-off
manifest was not committed, and the machine that held it was replaced, so
the checksums of 1.4's hand-off could not be compared. In its place, a fresh
clone of 5ba43e6 built the tile (``make tile-finish tile-views``) in a build
folder of its own, and its GDS, abstract and three timing models are byte
for byte those of this release's clean build (``runs/release-1.5-tile.sha256``,
SHA-256 of both builds). The tile's whole runs give 1.4's figures to the
last digit (power 11.663 mW, setup +34.509 ps, hold +9.412 ps at 800 ps,
wire 171,730 um). The tile's DRC draws of 1.4 (70 of 104 windows, seeds 17
and 18) were made on that layout; this release adds none for the tile.

Clean build
-----------

A fresh clone of commit eb9850e with an empty build folder, ``make -j2
signoff SIGNOFF_ARGS=--record``: both levels from the RTL, the four whole
runs one at a time, and every own check::

  SIGNOFF PASS fp_tile_g1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record  (signoff-tile-g1250-2)
  SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record  (signoff-tile-11)
  SIGNOFF PASS fp_top_g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (signoff-top-g1250-2)
  SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (signoff-top-10)

================================ ====================== ====================== ====================== ======================
figure                           fp_tile_g1250          fp_tile                fp_top_g1250           fp_top
================================ ====================== ====================== ====================== ======================
period                           800 ps                 888 ps                 800 ps                 888 ps
setup, hold                      +34.5 ps, +9.4 ps      +71.0 ps, +9.4 ps      +9.1 ps, +9.2 ps       +97.1 ps, +9.2 ps
power on the workload at TT      11.66 mW               10.52 mW               169.45 mW              152.81 mW
static IR, VDD and VSS           0.28%, 0.23%           0.26%, 0.21%           1.73%, 1.57%           1.56%, 1.42%
mutants, all and control         29 of 30, 19 of 20     the same               30 of 30, 19 of 20     the same
coverage, lines and branches     99.5%, 98.8%           the same               100%, 100%             the same
cells                            30,719 synthesized     the same               16,556 synthesized,    the same
                                                                               23,688 placed
die                              8,981.7 um2            the same               99,296 um2             the same
wire length                      171,730 um             the same               335,420 um             the same
================================ ====================== ====================== ====================== ======================

Release 1.4's top, for comparison: +5.2 ps and +1.0 ps at 800 ps, +93.2 ps
and +1.0 ps at 888 ps, 169.27 mW and 152.7 mW, 1.53% and 1.85% of static
drop at 1.25 GHz, 16,541 cells synthesized and 22,754 placed, 105,630.6 um2,
401,330 um of wire.

Own checks (``make checks`` on the same build, all passed):

- flat timing at 800 ps: func setup +9.5 ps at SS (+93.7 ps across
  levels), hold +8.8 ps at FF (+45.2 ps across levels), shift met; at
  888 ps: setup +97.5 ps (+181.7 ps across levels), hold +8.8 ps, shift
  met;
- scan shift through all nine chains (39,732 flops, none off a chain, 352
  spare flops apart);
- four-state reset: 68 samples of 45 control outputs, none X or Z;
- layout targets met at both levels: SLVT tile 0.287 (9,778 of 34,084), top
  0.206 (4,880 of 23,688); tile utilization 0.571; top aspect 1.100; channels
  11.35 um;
- accumulator report at 800 ps: 21.5% of the tile's cell area, ports
  +101.6, +103.4, +102.0, +106.9 ps;
- the top's floorplan and scan check, with sign-off's power sources equal to
  the floorplan's bump points.

The record commit 8a63136 then took the runs' figures
(``runs/signoff.csv``).

Worst setup slack by class at SS in ps (``make path-classes`` on the sign-off
netlists and parasitics, at 800 ps on the 1.25 GHz runs and at 888 ps on the
others; 1.4's from its record):

======================================== ========== ========== ========== ==========
class                                    1.4 at 800 1.5 at 800 1.4 at 888 1.5 at 888
======================================== ========== ========== ========== ==========
top: ingress (pin flops)                 +4.8       +8.5       +92.8      +96.5
top: vox_in_ready                        +31.0      +42.9      +119.0     +130.9
top: egress (sum_out_ready)              +9.5       +38.1      +97.5      +126.1
top: ingress to slab writer              +79.9      +128.3     +167.9     +216.3
top: slab writer to slab buffers         +163.6     +127.0     +251.6     +215.0
top: broadcast                           +98.9      +133.9     +186.9     +221.9
top: feeder to tile pins                 +88.5      +124.1     +176.5     +212.1
top: tile drain to collector             +87.9      +90.1      +175.9     +178.1
flat: feeder to tile                     +87.6      +123.9     +175.6     +211.9
flat: tile drain to collector            +89.9      +93.7      +177.9     +181.7
flat: vox_in_ready                       +6.4       +23.0      +94.4      +111.0
flat: worst setup                        +6.4       +9.5       +94.4      +97.5
tile: worst setup (mapper stages)        +34.4      +34.4      +122.4     +122.4
top: worst hold (ingress pin flops)      +0.9       +9.3       +0.9       +9.3
flat: worst hold                         +9.4       +8.8       +9.4       +8.8
======================================== ========== ========== ========== ==========

The drain class kept its slack through the four joins (+90.1 ps against
+87.9 ps), and the ingress window opened on both sides with the SLVT hold
buffers. Only the slab writer's write data lost slack (-36.6 ps): with the
sets 28 um further west and the writer at the west end, its longest wires
now reach set 1 from further away.

Power
-----

On the workload at TT and 1.25 GHz (``make power-table`` on the top's whole
run; the drain joins were added to its parts for this release; 1.4's split
from its record, which gives the tiles and SRAMs together as 128.3 mW):

=============================================== ========== ========== ==========
part of the top                                 cells      1.5 mW     1.4 mW
=============================================== ========== ========== ==========
tiles (8 x 11.663 mW)                           8          93.30      93.30
SRAMs by Liberty                                10         34.98      35.0
SRAMs by the limits' macro_mw (10 x 3.34 mW)    \          33.40      33.40
top's own cells                                 23,688     7.76       7.59
total                                                      169.45     169.27
=============================================== ========== ========== ==========

The top's own cells by threshold voltage: LVT 2,564 (0.08 mW), RVT 16,244
(7.35 mW), SLVT 4,880 (0.33 mW, of which 0.057 mW leakage); in 1.4 SLVT took
505 cells. Within them the clock tree takes 2.39 mW, the broadcast 2.49 mW,
the configuration units with the AHB slave and the buffers' logic 1.03 mW,
the ingress 0.86 mW, the egress 0.52 mW, the collector 0.37 mW and the drain
joins 0.01 mW. The top is 0.18 mW (0.1%) over release 1.4's 169.27 mW,
which this release was to match, and 152.81 mW against 152.7 mW at
1.125 GHz; the SLVT hold buffers and 934 more placed cells cost more than
the 16% of wire that the lower spine saved. Energy per update at 29.56
updates a cycle: 4.59 pJ at 1.25 GHz (1.4: 4.58 pJ) and 4.59 pJ at
1.125 GHz (1.4: 4.59 pJ). The rate is 36.95 G updates a second at 1.25 GHz.

Release runs
------------

On that build, at the record commit 8a63136, each with its own output folder::

  signoff run signoff/fp_tile_g1250.toml --release --out build/release/fp_tile_g1250: SIGNOFF PASS fp_tile_g1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults  (release-tile-g1250-2)
  signoff run signoff/fp_tile.toml --release --out build/release/fp_tile: SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults  (release-tile-6)
  signoff run signoff/fp_top_g1250.toml --release --out build/release/fp_top_g1250: SIGNOFF PASS fp_top_g1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (release-top-g1250-2)
  signoff run signoff/fp_top.toml --release --out build/release/fp_top: SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (release-top-6)

The top's release run at 1.25 GHz took 51 minutes, most of it in DRC beside
the DRC seeds below. The excerpts ``runs/release-*-2.txt``,
``release-tile-6.txt`` and ``release-top-6.txt`` are each run's checks and
figures as its ``report.json`` gives them.

Hand-off
--------

``make handoff`` on the same build at commit 8a63136 wrote 24 files and a
manifest naming the commit, the four whole runs and the four release runs,
with each file's size and SHA-256 ("manifest: 24 files, complete"). Both
GDS files are those that the whole runs of both grades read, and the tile's
abstract and three timing models those that both top runs read. The top's
GDS, abstract, views, netlists and SPEF are new; the tile's are release
1.4's (above). The checksums are kept in ``runs/release-1.5.sha256``, so
that a later release can compare against them.


DRC with seeds not used before at the top (``--only drc --seed S --out
build/review/fp_top-S``): seed 19 PASS (3 of 3 items; 192,072 markers in 15
rules that stock blocks break too, not judged), seed 20 PASS (3 of 3; 196,560
markers in 14 such rules). The SRAMs are black boxes there, taken as their
LEF pins. Each draw covers 211 of the 1.5 top's 1,054 windows (a 34 x 31
grid); the whole runs and the two seeds drew 378 distinct windows together
(``runs/drc-windows-1.5.txt``, by ``flow/report/drc_windows.py``). The
other windows were not checked. The tile's GDS is release 1.4's (above), so
its draws on 1.4's GDS stand: 70 of its 104 windows over six draws
(``runs/drc-windows-1.4.txt``), with the whole and release runs of this
release drawing the default windows again.

Release 1.4 stays buildable: a checkout of 5ba43e6 in a fresh clone passes
``signoff lock`` with the lock as it is ("0 of 49 locked files are missing or
changed", LOCK PASS).

What stays open
---------------

The top's power on the workload is 169.45 mW at 1.25 GHz, 0.18 mW (0.1%)
over release 1.4's 169.27 mW, which this release was to match (Power,
above). The spine is 58.05 um and not the plan's 55 um, because of the
near-square bound (``runs/top-area-1.5.rst``); a narrower die was not tried.
Release 1.4's hand-off checksums were not kept, so the tile's equality with
that hand-off rests on the rebuild of 1.4's commit (The tile, above). The
other open items are the README's.
