Release 1.6: power at the 1.25 GHz grade
========================================

Release 1.5's tile took 11.66 mW on the workload at TT and 1.25 GHz
(signoff-tile-g1250-2) against its budget of 11.5 mW, and closed at 800 ps
with +34.5 ps of setup slack. The attempts below turn that slack into power
in the tile, design the tile's clock tree, gate the top's payload feeders,
and try the top's tree. The plan and its estimates are in the specification
(Power in release 1.6, Clock trees), the review in the design review (P-R1
to P-R12).

Power at the stages is measured two ways. The layout tool's own extraction
with release 1.5's activity (an OpenROAD session on the stage's DEF, TT)
reads release 1.5's routed tile at 10.36 mW where sign-off reads 11.66 mW,
so its figures are only held against each other. Sign-off's power check
(``--only`` with its own output folder) gives the figures that count.

Tile
----

All tile attempts start from release 1.5's synthesis and floorplan, which
are unchanged. Slack is the flow's, in ps; cells exclude fillers and taps.

====== ======================================== ========== ============= ========== ======= =========
run    levers in                                routing    final         power,     cells   verdict
                                                global     setup/hold    own meas.
                                                setup                    (mW)
====== ======================================== ========== ============= ========== ======= =========
base   release 1.5                              +19.9      +29.9/+10.2   10.363     34,084  \
t1     Vt and drives after the tree, Vt after   -41.9      -0.7 (5_1)    9.840      34,323  dropped:
       routing; no paths given back                                                          barred xp
                                                                                             cells used,
                                                                                             setup under
                                                                                             the margin
t2     gates at their flops; Vt and drives;     -18.3      +15.0/+10.9   10.035     33,907  \
       whole paths given back
t3     gates at their flops; Vt alone after     -23.7      +14.8/+11.4   10.029     33,977  \
       the tree; whole paths given back
t4     as t3, one cell at a time given back     -31.5      +14.7/+11.6   9.936      33,928  \
t5     as t4, slack compared in one unit        -39.2      +15.0/+11.9   (sign-off  34,073  kept
                                                                         11.133)
====== ======================================== ========== ============= ========== ======= =========

In t1 the recovery after the tree took drives down to xp33 to xp67, which
the kit's barred list keeps out, and nothing gave back the paths that the
swaps of their neighbours had pushed under the margin. From t2 both were
mended: barred cells are never chosen, and a path that ends under its floor
gets its changed cells back. t2 and t3 differ only in the drives after the
tree: 933 drives were kept, global routing read 5 ps worse, and the power
did not move (10.035 against 10.029 mW), so drives are not changed.

From t4 a path under its floor gets its changed cells back one at a time
until it meets the floor, where t3 gave back every changed cell on it
(6,833 cells on 356 paths at the tree against 2,769 cells). t5 mends a unit
slip of t1 to t4: the swap's own check read a pin's slack in ps against a
margin in seconds, so every swap with positive slack was kept and the paths
under 15 ps were then given back. With the check in one unit, the stage
after the tree kept 12,185 swaps and gave back 2 cells, and the stage after
routing kept 10,607 and gave back 9.

Sign-off on t5 (``--only power,ir,slack,clocks,electrical,placement``,
run power-1.6-t5):

======================== ============== ==============
figure                   release 1.5    t5
======================== ============== ==============
power, TT, 1.25 GHz      11.663 mW      11.133 mW
internal                 6.486 mW       6.144 mW
switching                5.076 mW       4.942 mW
leakage                  0.100 mW       0.047 mW
clock tree and gates     2.065 mW       1.932 mW
setup at SS, 800 ps      +34.5 ps       +17.5 ps
hold, worst corner       +9.4 ps        +11.7 ps
static IR drop           0.28%          0.21%
cells                    34,084         34,073
======================== ============== ==============

Global routing after the tree stage's recovery reads 30 to 40 ps under the
margin (t4, t5) where release 1.5 read +19.9 ps, and routing's repair then
puts 300 to 440 cells back. The stage after routing recovers with the
extracted wires. A flow with the stage after routing alone was started
(t6) and stopped on a setting it lacked, so the split between the two
stages is not measured.

Tile clock tree
---------------

The tree stage alone, from release 1.5's placement, with estimated clock
wires on M5 and release 1.5's activity (run power-1.6-tree). Arrival at SS
at the 4,444 flops.

============================== ============= ======= ===== ====== ====== ============= ==========
variant                        tree buffers  tree    gates flops' total  arrival       setup/hold
                                             mW      mW    clock  mW     min/mean/max
                                                           pins                        ps
============================== ============= ======= ===== ====== ====== ============= ==========
release 1.5                    222           1.260   0.935 2.251  4.446  222/237/252   +28.5/+13.0
gates at their flops           203           1.145   0.915 2.251  4.312  224/236/247   +24.0/+13.0
RVT buffers                    425           2.037   0.887 2.255  5.179  377/386/392   +27.3/+13.0
skew bound 60 ps               222           1.260   0.935 2.251  4.446  the same      the same
slew bound 60 ps               220           1.273   0.931 2.251  4.455  237/251/263   +25.4/+13.0
no BUFx12 below the root       262           1.401   0.925 2.252  4.578  240/259/269   +20.9/+13.0
============================== ============= ======= ===== ====== ====== ============= ==========

Routed, gates at their flops took the clock network from 3.985 to 3.851 mW
(-0.134 mW). The tree is shallow: about 57 buffers at full rate from the
root through a trunk of about 51 um, 184 gates, 166 of which drive their
12 to 24 flops directly. Gates stood 7.4 um (29.6 um at most) from the
middle of their flops. The skew bound of 60 ps found no other tree.

Tile RTL (not kept)
-------------------

On a worktree of the RTL (run power-1.6-tile-rtl): the segment queue moving
only entries that stay valid, and a clock gate per accumulator entry.
``make tile-diff`` passed on all 14 runs, the file's change was proved
equal to release 1.5's file (6,334 of 6,334 points, a bad copy failing), and
the held bench passed at 29.56 updates a cycle with mutants 29 of 30 and 19
of 20. But the per-entry gates doubled the tree below the file (411 buffers
against 222 at the tree stage, 14.3 mm of clock wire against 10.8 mm), which
takes back their estimated 0.03 to 0.10 mW, and branch coverage fell from
98.8% to 98.2% (the entry's hold branch is reached only in shift). The
queue's change, about 0.12 mW, breaks ``make equiv-queue``, whose proof
compares invalid entries too. Neither is kept.

Top
---

Every top attempt has the broadcast's payload gates (the RTL of release 1.6)
unless named.

Payload feeders (run power-1.6-feeders). The 760 feeder flops and the 95
root payload flops load only behind a valid item or a send. Estimate from
release 1.5's activity: ``root_valid`` is high in 29.5% of the cycles, so
0.85 mW less on the flops' clock pins, less about 0.02 mW for nine gates.
``make top-diff`` against release 1.5's top passed on all 14 runs, and the
held bench with coverage and mutants gave 1.5's figures (``--only
bench,coverage,mutants``, run power-1.6-feeders-bench).

The top's tree (run power-1.6-toptree, the tree stage alone, release 1.5's
RTL and tile): in release 1.5 the delay that balances the top's flops to the
tiles' flops stands on every branch (19 of 39 upper cells are fan-out-one
chains). A trunk of one BUFx4 ahead of the registers took the trees from
2.452 to 2.244 mW. Longer trunks raised the insertion, and sink clusters of
32 within 40 um raised both insertion and power.

================= =================================== ============ ==============
run               changes                             routed       final
                                                      setup/hold   setup/hold
================= =================================== ============ ==============
top16a            payload gates, release 1.5's tile   +7.6/+12.7   +7.6/+12.8
top16t            and a one-buffer register trunk     +1.2/+9.3    \
nog16             release 1.5's RTL, tile             \            +0.2/+7.5
top16c            payload gates, skew bound 20 ps     \            +2.1/-6.0
top16w            payload gates, hold repair kept     \            +5.9/+10.2
                  above the setup margin
top16a, again     payload gates, a clock buffer       \            -0.3/+10.2
                  ahead of the pin flops after
                  routing
main              payload gates, tile t5              +0.1/+0.2    +0.5/-0.8
top16d            payload gates, tile t5 without      0.0/+4.7     0.0/+3.8
                  gates at their flops
================= =================================== ============ ==============

Every worst path of these runs is a voxel input's pin flop. Their window
between setup at SS and hold at FF comes out anywhere between 13 and 31 ps
from one build to the next, with the same flow: release 1.5's RTL alone
(nog16) gave +0.2/+7.5 where release 1.5 gave +11.9/+12.1. Measured on the
routed runs (flow/report, own session on the final database), the window
follows the pin flops' clock against the mean arrival that their port
budgets count from. In release 1.5 they were clocked with the reference at
FF (229.7 against 209.2 ps, both derated); in the main run 37 ps after it
(238.6 against 201.3 ps), and the hold buffers that this asked for (four to
five a path) took the setup.

Two changes came out of this, both in the committed flow (run
power-1.6-window, on the top with tile t5):

1. At the tree stage, the pin flops of each of their leaves move to a twin
   of the leaf's buffer fed from the net above that buffer, one level nearer
   the root. Routed, hold at the pin flops rose from -0.8 to +10.8 ps, but
   setup stayed at +0.1 ps, because the routed paths kept hold buffers that
   the estimates had asked for (hold 15 ps where the margin is 10).
2. A stage on the routed layout (``flow/top/window.tcl``): where a pin
   flop's setup is under 12 ps, its hold buffer nearest the flop comes out if
   hold stays positive, and the nets are routed again (102 buffers, no
   router violation); then each path is balanced by the threshold voltage of
   its hold buffers (275 changed). The flow read +1.7/+5.6 ps after it.

================================ ============ =============
top, 800 ps                      flow         sign-off
                                 setup/hold   setup/hold
================================ ============ =============
release 1.5                      +11.9/+12.1  +9.1/+9.2
1.6, pin flops nearer the root   +0.1/+10.8   \
and the routed stage             +1.7/+5.6    +3.7/+4.6
================================ ============ =============

Sign-off's slack check passes on it (``--only slack``, run
power-1.6-top-slack), but at +3.7 and +4.6 ps the top is under release
1.5's +9.1 and +9.2 ps, a target of the release that is missed. The worst
setup path left, ``vox_in_data[116]``, keeps an RVT hold buffer whose
threshold voltage the balancing did not lower, because its hold sat exactly
on the 12 ps floor that the loop's condition asks it to exceed; the worst
hold path, ``vox_in_data[112]``, is balanced at +9.0/+5.6 ps in the flow.
A pin-flop clock designed to a target arrival, rather than one level up,
was not tried.

Clean build and the port skew
-----------------------------

A fresh clone of commit 32d6ec9 with an empty build folder ran ``make -j2
signoff SIGNOFF_ARGS=--record``. The tile passed both whole runs (SIGNOFF
PASS, runs signoff-tile-g1250-3 and signoff-tile-12) with the figures of t5:
11.133 mW at TT and 1.25 GHz, setup +17.5 ps, hold +11.7 ps, IR 0.21%.
The top was the layout above (+3.7/+4.6 ps at 800 ps), and its whole run at
1.25 GHz failed one item (run signoff-top-g1250-3):

::

    FAIL  clocks       15 of 16 items passed, 564 s
            fail port_skew/func/SS/clk_core: 0.049387 ns (at most 0.04),
            u_voxel_ingress/pin_valid$_SDFF_PP0_/CLK at 0.3525, mean 0.4019;
            8 of 210 port registers over

Every other check of that run passed, among them power (164.01 mW against
1.5's 169.45 mW, with the tiles at 11.133 mW each) and IR. Sign-off holds
each register at a port within 40 ps of the registers' mean arrival, and the
move one level nearer the root took seven pin flops on a twin of few loads
and ``pin_valid`` on a twin of its own 49 ps ahead. So ``make signoff``
stopped there: the top's run at 1.125 GHz, the own checks and the record
were not run, and no release was made.

One more attempt (run power-1.6-window-2, not committed): a BUFx2 ahead of
each twin, and a group taken back to its own leaf when the estimate at the
tree put it more than 30 ps ahead of the mean (``pin_valid`` alone). The
groups then stood 8 to 9 ps ahead of the mean at the tree, but the routed
top read -0.6 ps setup and +3.7 ps hold after the routed stage, on
``pin_valid``'s path among others. The flow stays at commit 32d6ec9's
state. A run without the move (``top_INGRESS_FLOPS`` empty, run
power-1.6-window-3) left the routed top at +0.6/-0.8 ps, and the routed
stage took 55 hold buffers out and changed 160 to reach +1.3/+0.5 ps: the
window of that build is too narrow for sign-off's corners either way. What
is left to try is a pin-flop clock built to a target arrival
within the port-skew limit, in a run of its own, with sign-off's clocks and
slack checks on it before the next clean build.

Power of the clean build
------------------------

From the clean build's whole runs (signoff-tile-g1250-3, signoff-tile-12,
signoff-top-g1250-3), on the workload at TT, and ``make power-table`` and
``make power-table-kinds`` on them. The top's run failed its clocks check,
so its figures are measured, not signed off.

=================================== ============== ==============
figure                              release 1.5    1.6 clean build
=================================== ============== ==============
tile at 1.25 GHz                    11.663 mW      11.133 mW
tile at 1.125 GHz                   10.52 mW       10.036 mW
tile: clock tree, gates, flop pins  1.193, 0.872,  1.076, 0.855,
                                    2.239 mW       2.240 mW
tile: logic                         6.066 mW       5.680 mW
tile: SLVT cells                    9,778 (28.7%)  3,430 (10.1%)
top at 1.25 GHz                     169.45 mW      164.01 mW
top: eight tiles                    93.30 mW       89.07 mW
top: SRAMs by Liberty and limits    34.98 + 33.40  34.98 + 33.40
top's own cells                     7.76 mW        6.57 mW
of them clock tree and gates        2.39 mW        2.05 mW
of them flops' clock pins           3.95 mW        3.10 mW
top: SLVT cells                     4,880 (20.6%)  4,488 (19.3%)
energy per update, 1.25 GHz         4.59 pJ        4.44 pJ
static IR drop, tile / top          0.28% / 1.73%  0.21% / 1.72%
=================================== ============== ==============

The top's bound of the issue, 169.45 mW less eight times the tile's saving
(4.24 mW), is 165.21 mW; the build's 164.01 mW is under it, with its own
cells 1.19 mW under 1.5's. The energy is the run's workload energy (3,046 nJ
over 23,217 cycles at 29.56 updates a cycle).
