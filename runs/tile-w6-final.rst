Tile run: the flow as committed, W = 6
======================================

The tile at W = 6 (RTL as of 05:40 on 22 December) through every stage,
views, pictures and the CI targets, with the settings of ``flow/tile.mk``:
M5 straps at 2.7 um (run tile-w6-grid), the tree's limits in the layout
tool's hook, and extraction handed to the timer through SPEF. The CI targets
(``make tile-ci``) took 2 min 12 s from an empty build folder on 8 threads.

Synthesis: 34,849 cells, 4,847 registers, 4,782.6 um2; 5,135.9 um2 with scan
flops. Figures at the slow corner with 5% derates and 27 ps of setup
uncertainty; hold at both corners with 8 ps:

============================ ========= ======== ======== ======== ==========
stage                        setup WNS hold WNS cells    area um2 cells/core
============================ ========= ======== ======== ======== ==========
global placement             -40.3 ps  \        36,764   5,277.3  54.9%
placed and repaired          +36.1 ps  \        36,532   5,276.3  54.9%
tree, before repair          +5.0 ps   -62.8 ps 36,877   5,331.8  55.5%
tree, repaired               +27.4 ps  +10.0 ps 37,487   5,394.5  56.1%
global route                 +24.9 ps  +7.2 ps  37,487   5,394.5  56.1%
global route, repaired       +14.9 ps  +10.6 ps 37,924   5,426.0  56.4%
routed, extracted            +17.8 ps  +9.9 ps  37,924   5,426.0  56.4%
============================ ========= ======== ======== ======== ==========

Cells are 51.9% LVT and 48.1% RVT; no SLVT was offered. The tree's latency
is 233 to 251 ps, its skew 18.6 ps and the largest slew at a register
50.0 ps. Global routing ended without overflow at 28% of the tracks, its
tightest spot at (52, 13) um by the drain pins at 103% of what detailed
routing can fill; detailed routing and the check after the fillers found 0
violations. The accumulator file is 19.6% of the cell area, and its ports'
worst read-to-write slacks are 51.3, 37.3, 46.9 and 49.1 ps.

Worst paths of the routed block::

    u_queue/entry_y[0][2] -> u_mapper/stage1_depth[34]                   +17.8 ps
    u_mapper/stage2_bank -> u_mapper/stage3_n[34]                        +24.2 ps
    hold: u_file/...gen_row[3].sum[20] -> u_file/...gen_row[1].sum[20]   +9.9 ps

``make tile-ci`` printed ``tile: 5 passed, 0 failed``: the placed block's
constraints, supplies and macros, both equivalence jobs (EQUIVALENT), the
floorplan and scan check (55.3% placed with taps, one chain of 4,847 flops),
and both self-tests, each of whose bad inputs failed for its own reason.
The early sign-off (``signoff run signoff/fp_tile.toml --early``) on the
placed DEF of 05:41 passed lock, placement, exceptions, constrained and sdc.

Pictures: ``tile-w6-final-placed.png`` (mapper green, view registers yellow,
queue teal, lanes grey, accumulator file orange, axial merge olive,
transaxial merge brown) and ``tile-w6-final-routed.png``.

Not checked: sign-off's own extraction and slack, the typical corner's clock
slew, the drop at the workload's power (estimated 4.7% at 166 mW from drawn
activity, run tile-w6-grid), the shift mode's timing, and a scan flush.
