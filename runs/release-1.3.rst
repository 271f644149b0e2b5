Release 1.3
===========

Release 1.3 is commit e5ff316, the record commit of the clean build below.
It adds the identification register
``ID`` at 0x010 (0x4650_0130) and spare cells at both levels, by an ECO on
release 1.2's routed layouts with every 1.2 cell held where it stands. The
datapath, the tile's function, the outlines and the clocks do not change.
The held bench (``tb/*.sv`` and the case folders of the lock) passes
unchanged in every run, and ``signoff lock`` passes.

Base
----

``make base`` (``flow/eco.mk``) exports release 1.2 from its commit 53eb014
into the build folder, runs its own ``make tile-finish tile-views top-finish
top-views`` there, and compares the result with the SHA-256 sums of 1.2's
hand-off manifest (``runs/release-1.2.sha256``): both GDS files, both final
netlists, and the tile's abstract and three timing models. In the clean
build all eight were equal ("base: every file equals release 1.2's hand-off
manifest"). ``make base-bad`` shows the comparison failing on one changed
sum. The ECO stages read the base's final databases, which the compared
files are written from; the databases themselves are not compared.

Clean build
-----------

A fresh clone of commit a9e0c6a (the ECO, its flow and the sign-off
settings as released; later commits add the figures' record, records and
documents) with an empty build folder, ``make -j2 signoff
SIGNOFF_ARGS=--record``: the base rebuilt and checked, the ECO stages of both
levels, both whole runs with ``[frozen]``, and every own check::

  SIGNOFF PASS fp_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record  (signoff-tile-9)
  SIGNOFF PASS fp_top: 30 passed; not applicable: antenna, rebuilt, faults, record  (signoff-top-8)

Own checks: flat timing func setup +30.1 ps at SS (+56.9 ps across levels),
hold +10.8 ps at FF (+35.7 ps across levels), shift met; scan shift through
all nine chains (39,732 flops, none off a chain, 352 spare flops apart);
four-state reset, 0 X among 45 control outputs; layout targets met at both
levels; accumulator report 21.7% of the tile's cell area, ports +94.4,
+108.9, +98.2, +100.6 ps. The record commit then took the run's figures
(``runs/signoff.csv``).

Release runs
------------

On that build, at the record commit, each with its own output folder::

  signoff run signoff/fp_tile.toml --release --out build/release/fp_tile: SIGNOFF PASS fp_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults  (release-tile-4, release true)
  signoff run signoff/fp_top.toml --release --out build/release/fp_top: SIGNOFF PASS fp_top: 31 passed; not applicable: antenna, rebuilt, faults  (release-top-4, release true)

ECO figures
-----------

The ECO's method, its six runs at the top and what each showed are in
``runs/eco-1.3.rst``. Sign-off's frozen check, from 1.2's final layout:

===================== ================================ ================================
figure                tile (signoff-tile-9)            top (signoff-top-8)
===================== ================================ ================================
kept                  ports, pins, pin order, outline, ports, pins, pin order, outline,
                      placement, logic                 placement, clock tree
excepted              ``spare_*``                      ``spare_*``
cells added           273                              195
cells removed         0                                0
cells resized         0                                0
cells moved           0                                0
nets rerouted         61                               266
notes                 logic: the except list allows    clock tree: the except list
                      42 changes (the spare flops)     allows 16 changes (the spare
                                                       flops on leaves)
===================== ================================ ================================

The cell counts are sign-off's; the stage's own count (``report_changes``)
is 315 added in the tile and 243 at the top, tie cells included. No cell of
the old decode was removed: the 1.2 read logic still gives the old terms,
and the ID's terms join them in front of the flops (51 cells at the top),
so the top's except list holds only the spares. Fill and decap cells are not
excepted, since the placement item does not count them; 374 changed in the
tile and 438 at the top (``flow/eco/frozen_except.py``).

Spare cells: tile 315 in 21 clusters of 15, largest distance from a flop to
its nearest cluster 18.5 um straight (24.4 um Manhattan); top 192, 16
clusters of 11 and 16 spare ties beside the ID bits, 36.3 um (46.6 um).

Targets against 1.2
-------------------

=========================== ============================ ============================
figure                      release 1.3                  release 1.2
=========================== ============================ ============================
tile setup, hold            +35.4 ps, +10.8 ps           +35.4 ps, +10.7 ps
                            (signoff-tile-9)             (signoff-tile-8)
top setup, hold             +29.6 ps, +13.2 ps           +29.5 ps, +13.2 ps
                            (signoff-top-8)              (signoff-top-7)
flat func setup, hold       +30.1 ps, +10.8 ps           +28.4 ps, +10.7 ps
                            (check-flat-timing)          (check-flat-timing)
tile power on the workload  9.89 mW (+0.3%)              9.86 mW
at TT
top power                   147.8 mW (+0.2%)             147.5 mW
static drop                 tile 0.18%; top VDD 1.38%,   tile 0.18%; top VDD 1.37%,
                            VSS 1.67%                    VSS 1.67%
outlines                    8,981.7 and 105,630.6 um2    the same
cells                       tile 30,000 (30,003          tile 30,000 (30,003),
                            synthesized) and 315 spares, 4,718 um2; top 15,773
                            4,754.0 um2, utilization     (15,783)
                            56.0%; top 16,360 (16,568
                            synthesized), 192 spares
top mutants                 30 of 30, 19 of 20           30 of 30, 19 of 20
top coverage                100%, 100%                   100%, 100%
tile mutants, coverage      29 of 30, 19 of 20; 99.5%,   the same
                            98.8%
workload                    29.56 updates per cycle      29.56
=========================== ============================ ============================

Worst paths by class were not run again with ``make path-classes`` for 1.3;
the new read path's slack is in ``runs/eco-1.3.rst`` (the ID terms: the
worst is 1.2's ``vox_in_valid`` path, with the read data at +29.1 ps or more
in the flow's timing), and sign-off's worst is the same path as in 1.2.

Trials
------

``runs/eco-trial-1.3.rst``: the top's metal revision set to 1 through the ID
bit 0's spare tie, and a spare buffer on a net of the tile's worst paths,
each judged with the variant ``trial``.

Hand-off and DRC
----------------

``make handoff`` on the same build at commit e5ff316 wrote 22 files and a
manifest naming the commit, the whole runs and the release runs (PASS,
release true), with each file's size and SHA-256, and found both GDS files
equal to those that the whole runs read and the tile's abstract and three
timing models equal to those that the top's run read ("manifest: 22 files,
complete"). The tile's GDS is 47,229,626 bytes (SHA-256 3435d93d...), the
same as the development build's.

DRC with seeds not used before (``--only drc --seed S --out
build/review/NAME-S``), windows listed in ``runs/drc-windows-1.3.txt``:

===================== ============== ============ ===========================
run                   windows        verdict      markers not judged
===================== ============== ============ ===========================
signoff-tile-9        36 of 104      PASS, 0      in 12 rules
review-tile-15        36 of 104      PASS, 0      21,327 in 11 rules
review-tile-16        36 of 104      PASS, 0      21,211 in 12 rules
signoff-top-8         218 of 1,088   PASS, 0      in 15 rules
review-top-15         218 of 1,088   PASS, 0      in 15 rules
review-top-16         see below
===================== ============== ============ ===========================

Together the tile's draws reached 72 distinct windows of 104 (the whole run,
the release run and both seeds), and the top's whole run and seed 15 reached
314 of 1,088. The top's second seed (16) was still running when this
record was written, beside the release run, and is not counted; its verdict
is not claimed here. Not checked: the windows that no draw reached.

Still open
----------

See the README's open items. New in 1.3: the tool versions of the base's
rebuild are not pinned by its stamps; a tie cell's distance to its spare is
not reported; the ID's range of metal revisions (0 to 15) is stated, not
checked; the top's trial was judged without gate-level simulation, its
metal revision shown at gate level only by the equivalence and rtl checks.
