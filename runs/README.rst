Runs
====

One line for each run that decided something, newest last. Setup and hold are
the worst slacks at the slow corner (hold at both corners), with 5% derates
and 27 ps of setup uncertainty; "flow" figures come from the flow's own
extraction and timing, "sign-off" figures from the sign-off command. Area is
the level's own cell area without fill. Each run has a record of its own in
this folder, named in the first column.

===================== ===== ============= ========= ======== ======== ========= ====== ========= ===========
run                   level stage reached setup WNS TNS      hold WNS overflow  DRC    area um2  decided
===================== ===== ============= ========= ======== ======== ========= ====== ========= ===========
tile-width            tile  synthesis     \         \        \        \         \      4,783     W = 6
tile-w8-region        tile  clock tree    -27.4 ps  \        \        \         \      \         release the
                                                                                                  far-half
                                                                                                  region
tile-w8-first         tile  GDS           +21.6 ps  0        +10.5 ps 0         0      5,852     core sizing
tile-w6-first         tile  GDS           +17.8 ps  0        +9.9 ps  0         0      5,426     outline
                                                                                                  74.09 x
                                                                                                  135.81 um
tile-w6-grid          tile  GDS           \         \        \        \         \      \         M5 straps
                                                                                                  at 2.7 um
tile-w6-final         tile  GDS, views    +17.8 ps  0        +9.9 ps  0         0      5,426     tile flow
                                                                                                  as
                                                                                                  committed
signoff-tile-1        tile  sign-off      +22.4 ps  0        +10.0 ps \         0      5,426     port
                                                                                                  buffers,
                                                                                                  assertions
                                                                                                  after reset
infra-estimates       tile  GDS           +3.9 ps   0        +9.4 ps  0         0      \         tile keeps
                                                                                                  platform
                                                                                                  estimates
top-spine             top   global route  \         \        \        17% of    \      \         spine of
                                                                      the die                     77 um
top-first-route       top   GDS           +26.6 ps  0        +10.3 ps 1 edge    0      3,237     top flow
top-ci-grid           top   placement     \         \        \        \         \      \         macros on
                                                                                                  grid
signoff-tile-2        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     SIGNOFF
                                                                                                  PASS
top-final             top   GDS           +39.9 ps  0        +11.5 ps \         0      3,242     top as
                                                                                                  committed
signoff-top-1         top   sign-off      \         \        \        \         \      3,242     reset
                                                                                                  crossing
                                                                                                  and drop
                                                                                                  open
top-ir-reset          top   GDS           +64.0 ps  0        +10.2 ps \         0      3,214     reset
                                                                                                  bypass
                                                                                                  cell,
                                                                                                  SRAM and
                                                                                                  top straps
signoff-top-2         top   sign-off      +45.2 ps  0        +10.5 ps \         0      3,233     VSS drop
                                                                                                  2.0036%
signoff-tile-3        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     top checks
                                                                                                  wait for
                                                                                                  reset
signoff-tile-4        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     SIGNOFF
                                                                                                  PASS
signoff-top-3         top   sign-off      +64.3 ps  0        +10.4 ps \         0      3,214     SIGNOFF
                                                                                                  PASS
signoff-tile-5        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     SIGNOFF
                                                                                                  PASS,
                                                                                                  clean
                                                                                                  build
signoff-top-4         top   sign-off      +64.3 ps  0        +10.4 ps \         0      3,214     SIGNOFF
                                                                                                  PASS,
                                                                                                  clean
                                                                                                  build
release-tile-1        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     release
                                                                                                  1.0
release-top-1         top   sign-off      +64.3 ps  0        +10.4 ps \         0      3,214     release
                                                                                                  1.0
mut-tile-1            tile  bench         \         \        \        \         \      \         3 of 4
                                                                                                  survivors
                                                                                                  caught
mut-top-1             top   bench         \         \        \        \         \      \         1 of 2
                                                                                                  survivors
                                                                                                  caught
signoff-tile-6        tile  sign-off      +37.8 ps  0        +9.8 ps  \         0      5,432     main passes
                                                                                                  again,
                                                                                                  recorded
signoff-top-5         top   sign-off      +64.3 ps  0        +10.4 ps \         0      3,214     main passes
                                                                                                  again,
                                                                                                  recorded
tile-area-1.0         tile  synthesis     \         \        \        \         \      4,783     mapper is
                                                                                                  46% of the
                                                                                                  tile
tile-area-1.1         tile  synthesis     \         \        \        \         \      4,300     mapper
                                                                                                  shares its
                                                                                                  products
top-spine-66          top   global route  \         \        \        fails     \      \         spine stays
                                                                                                  77 um
top-spine-58          top   global route  \         \        \        fails     \      \         spine stays
                                                                                                  77 um
signoff-tile-7        tile  sign-off      +30.8 ps  0        +10.3 ps \         0      4,903     SIGNOFF
                                                                                                  PASS, 1.1
                                                                                                  recorded
signoff-top-6         top   sign-off      +40.7 ps  0        +13.0 ps \         0      3,266     SIGNOFF
                                                                                                  PASS, 1.1
                                                                                                  recorded
release-tile-2        tile  sign-off      +30.8 ps  0        +10.3 ps \         0      4,903     release 1.1
release-top-2         top   sign-off      +40.7 ps  0        +13.0 ps \         0      3,266     release 1.1
review-tile-11, -12   tile  DRC           \         \        \        \         0      \         more DRC
                                                                                                  windows
review-top-11, -12    top   DRC           \         \        \        \         0      \         more DRC
                                                                                                  windows
mut-tile-2            tile  bench         \         \        \        \         \      \         mutants 26
                                                                                                  and 109
                                                                                                  caught
power-1.1             both  sign-off      \         \        \        \         \      \         shared
                                                                                                  units cost
                                                                                                  +0.85 mW
try-1.2               tile  GDS           +35.3 ps  0        +9.0 ps  \         0      4,701     hold margin
                                                                                                  13 ps
signoff-tile-8        tile  sign-off      +35.4 ps  0        +10.7 ps \         0      4,718     SIGNOFF
                                                                                                  PASS, 1.2
                                                                                                  recorded
signoff-top-7         top   sign-off      +29.5 ps  0        +13.2 ps \         0      3,368     SIGNOFF
                                                                                                  PASS, 1.2
                                                                                                  recorded
power-1.2             tile  sign-off      \         \        \        \         \      \         9.86 mW,
                                                                                                  -2.55 mW
release-tile-3        tile  sign-off      +35.4 ps  0        +10.7 ps \         0      4,718     release 1.2
release-top-3         top   sign-off      +29.5 ps  0        +13.2 ps \         0      3,368     release 1.2
review-tile-13, -14   tile  DRC           \         \        \        \         0      \         more DRC
                                                                                                  windows
review-top-13, -14    top   DRC           \         \        \        \         0      \         more DRC
                                                                                                  windows
eco-tile-1            tile  ECO           +31.3 ps  0        +10.8 ps \         0      4,754     315 spares,
                                                                                                 0 moved
eco-top-1             top   ECO           \         \        \        \         \      \         netlist
                                                                                                 update
                                                                                                 dropped
eco-top-2             top   ECO           \         \        \        17,995    43,571 \         cone copy
                                                                                                 dropped
eco-top-3, -4         top   ECO           -2.0 ps   -2.0 ps  -5.6 ps  \         0      \         repair on
                                                                                                 new pins
eco-top-5             top   ECO           +8.3 ps   0        +13.3 ps \         0      \         ID terms
                                                                                                 at response
eco-top-6             top   ECO           +29.1 ps  0        +13.3 ps \         0      3,390     taken
signoff-tile-9        tile  sign-off      +35.4 ps  0        +10.8 ps \         0      4,754     SIGNOFF
                                                                                                 PASS, 1.3
                                                                                                 recorded
signoff-top-8         top   sign-off      +29.6 ps  0        +13.2 ps \         0      3,390     SIGNOFF
                                                                                                 PASS, 1.3
                                                                                                 recorded
trial-tile-1          tile  sign-off      +35.4 ps  0        +10.8 ps \         0      4,754     metal-only
                                                                                                 buffer
trial-top-1           top   sign-off      +29.6 ps  0        +13.2 ps \         0      3,390     metal
                                                                                                  revision 1
release-tile-4        tile  sign-off      +35.4 ps  0        +10.8 ps \         0      4,754     release 1.3
release-top-4         top   sign-off      +29.6 ps  0        +13.2 ps \         0      3,390     release 1.3
review-tile-15, -16   tile  DRC           \         \        \        \         0      \         more DRC
                                                                                                 windows
review-top-15         top   DRC           \         \        \        \         0      \         more DRC
                                                                                                 windows
path-classes-1.3-800  both  timing        -52.6 ps  \        +10.8 ps \         \      \         1.3 misses
                                                                                                 1.25 GHz
speed-1.4-t1          tile  sign-off      +26.6 ps  0        +9.8 ps  \         \      4,829     800 ps
                                                                                                 closes by
                                                                                                 layout
speed-1.4-p1          top   sign-off      +4.6 ps   0        +0.7 ps  \         \      3,387     port window
                                                                                                 a few ps
speed-1.4-w1          both  sign-off      +4.6 ps   0        +0.7 ps  \         0      3,387     port buffer,
                                                                                                 tile power
speed-1.4-t3, -p3     both  flow          -2.5 ps   -2.6 ps  +0.8 ps  \         \      3,670     recovery
                                                                                                 undone
speed-1.4-p5          top   sign-off      +5.2 ps   0        +1.0 ps  \         \      3,331     port buffers
                                                                                                 held
signoff-tile-g1250-1  tile  sign-off      +34.5 ps  0        +9.4 ps  \         0      4,851     SIGNOFF
                                                                                                 PASS, 1.4
signoff-tile-10       tile  sign-off      +71.0 ps  0        +9.4 ps  \         0      4,851     SIGNOFF
                                                                                                 PASS, 888 ps
signoff-top-g1250-1   top   sign-off      +5.2 ps   0        +1.0 ps  \         0      3,331     SIGNOFF
                                                                                                 PASS, 1.4
signoff-top-9         top   sign-off      +93.2 ps  0        +1.0 ps  \         0      3,331     SIGNOFF
                                                                                                 PASS, 888 ps
release-tile-g1250-1  tile  sign-off      +34.5 ps  0        +9.4 ps  \         0      4,851     release 1.4
release-tile-5        tile  sign-off      +71.0 ps  0        +9.4 ps  \         0      4,851     release 1.4
release-top-g1250-1   top   sign-off      +5.2 ps   0        +1.0 ps  \         0      3,331     release 1.4
release-top-5         top   sign-off      +93.2 ps  0        +1.0 ps  \         0      3,331     release 1.4
review-tile-17, -18   tile  DRC           \         \        \        \         0      \         more DRC
                                                                                                 windows
review-top-17, -18    top   DRC           \         \        \        \         0      \         more DRC
                                                                                                 windows
top-area-1.5-base     top   flow          +1.5 ps   0        +0.7 ps  1 edge    \      3,331     1,029 nets
                                                                                                 at the
                                                                                                 fullest cut
top-area-1.5-a55      top   tree          +0.7 ps   0        +4.2 ps  26 edges  \      \         table spreads
                                                                                                 over set 1
top-area-1.5-b55      top   tree          +2.3 ps   0        -2.0 ps  2 edges   \      \         sets moved
                                                                                                 west
top-area-1.5-c55      top   sign-off      +6.4 ps   0        -3.0 ps  1 edge    0      3,313     east region;
                                                                                                 pin flops'
                                                                                                 hold
top-area-1.5-d55      top   sign-off      +5.6 ps   0        -4.4 ps  2 edges   \      3,309     setup margin
                                                                                                 15 ps
top-area-1.5-e55      top   sign-off      +2.4 ps   0        +3.7 ps  0         0      3,354     SLVT hold
                                                                                                 buffers
top-area-1.5-e58      top   sign-off      +9.1 ps   0        +9.2 ps  2 edges   0      3,435     58 um chosen
top-area-1.5-w55      both  sign-off      +2.4 ps   0        +3.7 ps  \         0      3,354     all four
                                                                                                 PASS; aspect
                                                                                                 1.111 missed
signoff-tile-g1250-2  tile  sign-off      +34.5 ps  0        +9.4 ps  \         0      4,851     SIGNOFF
                                                                                                 PASS, 1.5
signoff-tile-11       tile  sign-off      +71.0 ps  0        +9.4 ps  \         0      4,851     SIGNOFF
                                                                                                 PASS, 888 ps
signoff-top-g1250-2   top   sign-off      +9.1 ps   0        +9.2 ps  \         0      3,435     SIGNOFF
                                                                                                 PASS, 1.5
signoff-top-10        top   sign-off      +97.1 ps  0        +9.2 ps  \         0      3,435     SIGNOFF
                                                                                                 PASS, 888 ps
release-tile-g1250-2  tile  sign-off      +34.5 ps  0        +9.4 ps  \         0      4,851     release 1.5
release-tile-6        tile  sign-off      +71.0 ps  0        +9.4 ps  \         0      4,851     release 1.5
release-top-g1250-2   top   sign-off      +9.1 ps   0        +9.2 ps  \         0      3,435     release 1.5
release-top-6         top   sign-off      +97.1 ps  0        +9.2 ps  \         0      3,435     release 1.5
review-top-19, -20    top   DRC           \         \        \        \         0      \         more DRC
                                                                                                 windows
signoff-tile-g1250-3  tile  sign-off      +17.5 ps  0        +11.7 ps \         0      4,833     SIGNOFF
                                                                                                 PASS, 1.6
                                                                                                 power
signoff-top-g1250-3   top   sign-off      +3.7 ps   0        +4.6 ps  \         0      3,407     port skew
                                                                                                 49 ps
status-1.6-nomove     top   sign-off      -3.9 ps   \        \        \         \      3,427     pin flops'
                                                                                                 move stays
status-1.6-offset     top   sign-off      +3.7 ps   0        +4.6 ps  \         \      3,407     pin flops
                                                                                                 listed as
                                                                                                 clocked
                                                                                                 apart
status-1.6-dev        both  sign-off      +6.5 ps   0        +0.6 ps  \         0      3,390     event level
                                                                                                 crossing
                                                                                                 renamed
top-status-w15        top   sign-off      +3.0 ps   0        +0.6 ps  \         \      3,390     hold floor
                                                                                                 stays 12
signoff-tile-g1250-4  tile  sign-off      +17.8 ps  0        +10.8 ps \         0      4,891     SIGNOFF
                                                                                                 PASS,
                                                                                                 status mend
signoff-tile-13       tile  sign-off      +105.2 ps 0        +10.8 ps \         0      4,891     SIGNOFF
                                                                                                 PASS, 888 ps
signoff-top-g1250-4   top   sign-off      +6.5 ps   0        +0.6 ps  \         0      3,390     SIGNOFF
                                                                                                 PASS,
                                                                                                 status mend
signoff-top-11        top   sign-off      +94.5 ps  0        +0.6 ps  \         0      3,390     SIGNOFF
                                                                                                 PASS, 888 ps
===================== ===== ============= ========= ======== ======== ========= ====== ========= ===========

signoff-tile-1 is the first whole sign-off run of the tile (``make
signoff-tile``, layout of run tile-w6-final). It passed 24 checks and failed
three: ``gatesim`` (two fabric-side assertions judged the random start before
reset), ``electrical`` (``drain_grant`` and ``drain_ready`` met logic with no
buffer) and ``record`` (no figures recorded yet). Excerpts are in
``signoff-tile-1.txt``.

signoff-tile-2 is the tile's second whole run, after the port buffers and the
assertions' reset guard, on the layout rebuilt at 06:55 (setup +32.0 ps and
hold +7.5 ps in the flow). It passed every check (``SIGNOFF PASS``), among
them IR at 0.13%, power 11.5 mW under the workload, DRC and LVS. Excerpts are
in ``signoff-tile-2.txt``.

top-final is the top rebuilt with the tile of signoff-tile-2, the reset
synchronizer without the raw reset behind it and the SRAM clock buffers
renamed (a cell and a net of one name stopped the sign-off tool's netlist
reader): setup +39.9 ps and hold +11.5 ps after the flow's extraction, no
routing violation.

signoff-top-1 is the top's first whole run, on the layout of top-final. It
failed ``crossings`` (the raw core reset reached the flops through a
redundant term of the synthesized scan bypass) and ``ir`` (3.11% on VDD and
2.73% on VSS at the result SRAMs, against 2.0%), and two configuration gaps
that a rerun of ``sdc`` and ``structure`` cleared. Its DRC had not ended when
the session stopped. Excerpts are in ``signoff-top-1.txt``.

top-ir-reset covers the fixes of those two misses, judged with ``--only``
runs of the sign-off command in folders of their own (``top-ir-reset.rst``).

signoff-top-2 is the second whole run of the top, with the reset bypass cell
and M8 and M9 straps every 5 um. It missed VSS drop by 0.0036 points, and its
``levels`` check failed because the tile's report predated a change to the
top's assertions (``signoff-top-2.txt``). signoff-tile-3 is the tile's run on
that commit, which failed only ``gatesim`` on those assertions.

signoff-tile-4 and signoff-top-3 are the whole runs of commit 2659a64, one
after the other, and both gave ``SIGNOFF PASS``. The top's run was recorded
into ``signoff.csv``. Its DRC ran the deck on the 238 of 1,190 windows that
the command draws, and took 61 minutes. Excerpts are in
``signoff-tile-4.txt`` and ``signoff-top-3.txt``.

check-flat-timing on the netlists and parasitics of signoff-tile-4 and
signoff-top-3 (``make check-flat-timing``) gave setup +27.1 ps at SS and hold
+9.9 ps at FF in the functional mode, and +30.6 ps of hold at SS. The shift
mode met with the same hold figures.


clock-trees is the project's own measurement of the clock trees of commit
2659a64 (``make tile-clock-tree top-clock-tree``), the arrival at every sink
at SS with the final parasitics and propagated clocks:

=================================== ======= ================ =========
sinks                               count   arrival ps       spread ps
=================================== ======= ================ =========
tile flops, from the tile's pin     4,847   222.6 to 249.1   26.5
top clk_core flops                  2,726   425.9 to 439.8   14.0
tile clock pins at the top          8       187.0 to 215.3   28.3
SRAM clock pins                     10      437.0 to 453.5   16.5
top clk_fabric flops                1,790   282.4 to 297.5   15.1
=================================== ======= ================ =========

A tile's flops are therefore clocked 409.6 to 464.4 ps after the top's
``clk_core`` port, around the top's own flops at 425.9 to 439.8 ps. The
sign-off command's port-register skew at SS is 5.0 ps for ``clk_core`` and
8.7 ps for ``clk_fabric`` at the top, and 7.1 ps in the tile.

signoff-tile-5 and signoff-top-4 are the whole runs of the clean build: a
fresh clone of commit 10ea185 with an empty build folder, ``make -j2
signoff``, 74 minutes to the end of the own checks, all passed
(``clean-build.rst``). Their layouts are byte for byte those of commit
2659a64, and every figure in ``signoff.csv`` came out the same, so the file
was not recorded again.

release-tile-1 and release-top-1 are ``signoff run --release`` of both levels
on commit 89868f3 and that build, each SIGNOFF PASS with
``release`` true (``release-1.0.rst``).

mut-tile-1 and mut-top-1 are ``--only design,bench,coverage,mutants`` runs
of the bench after the release, with tests for the release's surviving
mutants; four of the six are now caught, and the gate-level runs of the new
bench on the release's netlists passed (``mutant-tests.rst``).

signoff-tile-6 and signoff-top-5 are whole runs with ``--record`` on commit
cc66223, on a build folder whose final DEFs equal the clean build's of commit
10ea185, one after the other: SIGNOFF PASS at both levels. They add the
figure of the tile's ``clipped_stacks`` run to ``signoff.csv``, which a fresh
clone's whole run of the tile had failed on (``signoff-tile-6.txt``,
``signoff-top-5.txt``).

tile-area-1.0 and tile-area-1.1 are ``make area-table`` on the tile's
synthesized netlist of release 1.0 and of the 1.1 mapper
(``tile-area.rst``, with the plan and each change's saving). top-spine-66 and
top-spine-58 are the top's flow to global routing with the 1.1 tile and a
spine of 66 and 58 um: 1,899 nets against 1,607 tracks and 1,622 against
1,198 across a cut through the west slab set, and global routing stops with
congestion at both (the specification, Floorplan).

signoff-tile-7 and signoff-top-6 are the whole runs of release 1.1's clean
build, a fresh clone of commit 65b342d with an empty build folder, ``make -j2
signoff SIGNOFF_ARGS=--record``; release-tile-2 and release-top-2 are
``signoff run --release`` of both levels on commit fa26d30 and that build.
review-tile-11 and -12 and review-top-11 and -12 are ``--only drc`` runs
with seeds 11 and 12 on the same layouts (``release-1.1.rst``).

try-1.2 is the trial of the power changes (commit cec5e0e) in a build
folder of its own, with a whole sign-off run of the tile: 27 checks passed
and the record failed, as the figures moved (power 9.84 mW). Its hold of
+9.0 ps, under 1.1's +10.3 ps, raised the tile's hold margin to 13 ps, which
``--only slack`` then read as +10.7 ps. The same build's top with a setup
margin of 40 ps gave +33.9 ps of setup and +10.7 ps of hold at sign-off
(``--only slack``) and was not taken (``power-1.2.rst``, The top).

signoff-tile-8 and signoff-top-7 are the whole runs of release 1.2's clean
build, a fresh clone of commit 014580f with an empty build folder, ``make -j2
signoff SIGNOFF_ARGS=--record``; release-tile-3 and release-top-3 are
``signoff run --release`` of both levels on commit 53eb014 and that build.
review-tile-13 and -14 and review-top-13 and -14 are ``--only drc`` runs
with seeds 13 and 14 on the same layouts. power-1.2 is ``make power-table``
on signoff-tile-8 against signoff-tile-7 (``power-1.2.rst``, with the plan
and each change against its estimate; ``release-1.2.rst``).

eco-tile-1 and eco-top-1 to -6 are the ECO stages of release 1.3 on the
rebuilt 1.2 (``runs/eco-1.3.rst``), with the flow's timing after extraction.
signoff-tile-9 and signoff-top-8 are the whole runs of 1.3's clean build, a
fresh clone of commit a9e0c6a with an empty build folder, ``make -j2
signoff SIGNOFF_ARGS=--record``; trial-tile-1 and trial-top-1 are the
metal-only trials with the variant ``trial`` (``runs/eco-trial-1.3.rst``);
the release runs and further DRC draws of 1.3 are in
``runs/release-1.3.rst``.

mut-tile-2 is ``--only design,bench,coverage,mutants`` of the tile with the
new case ``mapper_edges`` as the fifth run of its list. It catches mutants
26 and 109, which release 1.1 left alive, and leaves 24 and 99: 29 of 30 and
19 of 20 (``mutant-tests.rst``, Release 1.1).

path-classes-1.3-800 is ``make path-classes`` with ``FP_CORE_PERIOD=800`` on
release 1.3's build; speed-1.4-t1 to -p5 are the attempts of
``runs/speed-1.4.rst``, each judged by sign-off subsets in folders of their
own (speed-1.4-w1: the first whole runs, on a fresh clone of ffa2425).
signoff-tile-g1250-1, signoff-tile-10, signoff-top-g1250-1 and
signoff-top-9 are the four whole runs of 1.4's clean build, a fresh clone of
commit d0dc899 with an empty build folder, ``make -j2 signoff
SIGNOFF_ARGS=--record``; the release runs and DRC draws of 1.4 are in
``runs/release-1.4.rst``.

top-area-1.5-base to -e58 are the attempts of ``runs/top-area-1.5.rst`` at
spines of 77, 58 and 55 um: overflow is the count of gcell edges over the
adjusted capacity in a global route after the tree, and sign-off figures are
``--only slack,electrical`` at 800 ps on configurations of each attempt's
files, in folders of their own. top-area-1.5-w55 is ``make -j2 signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit f09572b (55 um), whose
four whole runs passed and whose layout check missed the aspect.
signoff-tile-g1250-2, signoff-tile-11, signoff-top-g1250-2 and signoff-top-10
are the four whole runs of 1.5's clean build, a fresh clone of commit eb9850e
with an empty build folder, ``make -j2 signoff SIGNOFF_ARGS=--record``; the
release runs and DRC draws of 1.5 are in ``runs/release-1.5.rst``.

signoff-tile-g1250-3 and signoff-top-g1250-3 are the whole runs of release
1.6's clean build of commit 32d6ec9 (``runs/power-1.6.rst``). status-1.6-nomove
and status-1.6-offset are ``--only clocks,slack`` runs on rebuilds of that
flow (commit f6aa80a) without and with the pin flops' move, the second with
the pin flops listed as clocked apart; status-1.6-dev is the development
build of the STATUS mend, its whole runs and reruns; top-status-w15 raised
the routed stage's hold floor. signoff-tile-g1250-4, signoff-tile-13,
signoff-top-g1250-4 and signoff-top-11 are the four whole runs of a fresh
clone of commit c40d241 with an empty build folder, ``make -j2 signoff
SIGNOFF_ARGS=--record`` (``runs/status-1.6.rst``). An earlier clean build
of ceec26e passed all four whole runs with the same layouts and failed the
flat timing check, whose reference for the top's budgets then took in the
tiles' flops.
