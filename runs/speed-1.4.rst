Release 1.4: closing the 1.25 GHz grade
=======================================

The plan is in the specification (Speed grades), and its review is S-R1 to
S-R5 in the design review. Release 1.3's final layouts, timed at 800 ps,
missed by 52.6 ps in the tile (mapper stages), 58.7 ps at the top (the voxel
input) and 57.9 ps flat (run path-classes-1.3-800: ``make path-classes`` on
the release build with ``FP_CORE_PERIOD=800``). Every internal path lost the
88 ps.

First build at 800 ps (speed-1.4-t1, speed-1.4-p1)
--------------------------------------------------

Both levels from the RTL, with the constraints at 800 ps, synthesis on LVT
and RVT, and SLVT open to layout's repair (levers 1 and 2 of the plan
together). Outlines, floorplan, margins and clock-tree settings are
release 1.3's. Figures are the flow's own, on placement estimates until the
route stage; slack in ps.

Tile (speed-1.4-t1):

=========================== ========= ======= ======== ============ =============
stage                       setup WNS hold    cells    cell area    utilization
=========================== ========= ======= ======== ============ =============
synthesis (1.3: 30,003)     \         \       30,719   \            \
floorplan, before repair    -73.9     -13.5   30,719   4,535.0      0.530
placed, after repair        +35.4     -0.6    32,330   4,673.6      0.546
tree, after repair          +19.4     +13.0   33,570   4,777.0      0.558
global route                +7.6      +7.2    33,570   4,777.0      0.558
routed                      +16.5     +13.0   33,966   4,828.6      0.564
=========================== ========= ======= ======== ============ =============

Repair put 9,841 cells on SLVT: 29.0% of the tile's 33,966 logic cells,
under the 32% that the plan allows. Sign-off on this layout at 800 ps
(``--only slack,clocks,electrical,sdc``, own folder): all four passed,
setup +26.6 ps and hold +9.8 ps.

Top (speed-1.4-p1), on the tile's views of t1:

=========================== ========= ======= ======== ============ =============
stage                       setup WNS hold    cells    cell area    utilization
=========================== ========= ======= ======== ============ =============
floorplan, before repair    -12.2     -6.8    16,543   2,803.9      \
placed, after repair        +57.1     +1.2    19,816   3,078.6      \
tree, after repair          +0.7      +0.8    21,944   3,271.0      \
global route                -0.6      -1.1    22,563   3,320.8      \
final                       +0.4      -0.1    23,378   3,387.1      \
=========================== ========= ======= ======== ============ =============

Ideal clocks at placement hide the port paths' real window (S-R1), which
opens only with the tree. At the final stage the flow's timing read +0.4 ps
on ``vox_in_data[123]`` to ``pin_data[123]`` and -0.1 ps of hold on
``pin_data[120]``, each with three hold buffers. SLVT: 559 cells, 2.4%.
Sign-off at 800 ps (``--only slack,clocks``): both passed, setup +4.6 ps and
hold +0.7 ps, both on the ingress' pin flops.

Across both levels (``make path-classes`` at 800 ps on those two runs'
netlists and parasitics):

============================================ =========== ==========
class                                        1.3 at 800  1.4 first
============================================ =========== ==========
tile: mapper stages                          -52.6       +35.3
tile: axial merge to lanes                   -36.9       +26.4
tile: lanes                                  -47.6       +35.7
tile: accumulator read-modify-write          -35.6       +48.4
top: ingress (``vox_in_*`` to pin flops)     -58.7       +4.0
top: egress (``sum_out_ready``)              -49.2       +6.3
top: ``vox_in_ready``                        +3.2        +38.2
flat: worst setup                            -57.9       +2.7
flat: feeder to tile pins                    -31.1       +71.6
flat: worst hold                             +10.8       +9.9
============================================ =========== ==========

The first build closed every class at 800 ps, so levers 3 (the clock) and 4
(RTL) were not needed, and the RTL is unchanged but for the ID's minor
release. The top's port paths are the thinnest margins of the grade: the
window between setup at SS and hold at FF on the ingress' pin flops is a
few picoseconds wide (S-R1), and its size comes from the clock derate on the
top's insertion, which a shorter trunk would shrink.

First whole runs (speed-1.4-w1) and what they changed
-----------------------------------------------------

A fresh clone of commit ffa2425 ran ``make signoff`` with ``--record``. The
tile passed at both grades (fp_tile_g1250: setup +26.6 ps, hold +9.8 ps;
fp_tile at 888 ps: setup +114.6 ps), but two figures missed:

- Tile power on the workload at 800 ps: 11.721 mW against the budget of
  11.5 mW. By unit (``make power-table``, t1 against 1.3), the clock gates
  rose 30% (0.76 to 0.99 mW) where the clock alone gives 11%: repair had put
  116 of the 184 gates on SLVT. Leakage rose from 0.020 to 0.106 mW, 0.094 mW
  of it in the 9,841 SLVT cells.
- fp_top_g1250 failed electrical, and nothing else: ``port_buffers: 1 ports
  meet logic with no buffer or pad between: ahb_hwdata[0]``. Setup repair had
  taken out the port's buffer and hung four loads on its net (two rebuffers,
  a gate of the configuration registers and a hold buffer). The other 28
  checks passed, among them IR (VDD 1.53%, VSS 1.86% of the 2.0% share, as
  the plan estimated), power (169.8 mW, budget 173 mW), mutants (30 of 30,
  19 of 20) and coverage (100%, 100%).

Fixes, each tried on the development build before the next whole run:

============================================== ============ =============================
change                                          tile power   top, flow's final timing
============================================== ============ =============================
t1, p1: as above                                11.721 mW    setup +0.4, hold -0.1 ps
t3, p3: clock gates off SLVT; tile's repair     11.619 mW    setup -2.5 ps, 26,732 cells
with -recover_power after the tree; the top's
port nets dont_touch after stitching
p5: recovery taken out again                    \            setup +1.5, hold +0.7 ps,
                                                             22,754 cells
============================================== ============ =============================

Power recovery took 0.07 mW off the mapper but spent the slack of the
tile's port paths, and the top's timing models of that tile then made its
repair at global route insert 4,370 buffers on paths into the tiles, so it
was taken out again. The clock gates stay off SLVT (0.12 mW less).
