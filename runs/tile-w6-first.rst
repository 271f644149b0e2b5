Tile run: first layout at W = 6
===============================

The tile at W = 6 (RTL as of 05:40 on 22 December) from synthesis to GDS and
views, ``make tile-finish tile-views tile-images``, on 8 threads, with the
core sized as ``flow/README.rst`` derives it: 71.93 by 133.65 um, in a die
of 74.09 by 135.81 um.

Synthesis gave 34,849 cells, 4,847 registers and 4,782.6 um2; with scan flops
the netlist held 5,135.9 um2, 53.4% of the core. Figures at the slow corner
with 5% derates and 27 ps of setup uncertainty; hold at both corners with
8 ps:

============================ ========= ======== ======== ======== ==========
stage                        setup WNS hold WNS cells    area um2 cells/core
============================ ========= ======== ======== ======== ==========
global placement             -40.4 ps  \        36,764   5,277.3  54.9%
placed and repaired          +37.6 ps  \        36,530   5,275.6  54.9%
tree, before repair          +14.7 ps  -61.1 ps 36,852   5,332.8  55.5%
tree, repaired               +25.5 ps  +10.0 ps 37,731   5,404.8  56.2%
global route                 +11.3 ps  +6.2 ps  37,731   5,404.8  56.2%
global route, repaired       +18.7 ps  +10.2 ps 38,520   5,464.8  56.8%
routed, extracted            +23.7 ps  +9.0 ps  38,520   5,464.8  56.8%
============================ ========= ======== ======== ======== ==========

The placed figures hold before the tree and are the bar's: the tile meets
888 ps with 37.6 ps to spare after global placement and repair, with scan
flops and clock gates in. Area grew 6.4% from the scan netlist to the routed
block. The tree's latency is 226 to 238 ps, its skew 12.2 ps, and the largest
slew at a register 48.7 ps. Global routing ended without overflow and
detailed routing with 0 violations; the power grid is connected on both
nets.

Worst paths of the routed block::

    u_mapper/bank -> u_mapper/stage1_depth[30]                           +23.7 ps
    u_mapper/stage2_x[4] -> u_mapper/stage3_n[23]                        +25.1 ps
    u_axial/issue_overlap_u[22] -> gen_lane[2].u_lane/weight[5]          +26.3 ps
    hold: u_view/g_bank[1].g_param[0].value[23] -> g_bank[0] ... [20]     +9.0 ps
    hold: run_x[5] (port)                                                  +9.1 ps

The floorplan and scan check passed on the placed block (55.3% with taps,
99.4% of the far half's area above its border, one chain of 4,847 flops
from ``scan_in`` to ``scan_out``), and both equivalence jobs ended
EQUIVALENT: the synthesised netlist against the RTL from a reset, with an x
of the RTL free, and the placed netlist against the synthesised one register
by register with ``scan_en`` low.

Pictures: ``tile-w6-first-place.png`` (units in colour: mapper green, view
registers yellow, queue teal, lanes grey, accumulator file orange, axial
merge olive, transaxial merge brown) and ``tile-w6-first-final.png``.

Not checked: slack after sign-off's own extraction, the typical corner's
clock slew, IR drop and power, which only a sign-off run measures; the shift
mode's timing.
