Tile power recovery (1.2)
=========================

Release 1.1 takes 12.41 mW a tile on the sustained workload at TT (run
signoff-tile-7), against 11.54 mW in 1.0 (signoff-tile-5). Where it goes is
in the record Power by unit and kind (1.1). In short, the tile clocks about 2,400 of its 4,402 flops
in every cycle, and most of them hold the same value in most cycles: the axial
merge (1,041 flops, 1.64 mW, 88% of its clocked cycles change nothing), the
voxel queue (384 flops, 0.56 mW, 94%), the input flops, the transaxial merge
and the mapper's held registers. The clock tree that drives them takes
another 1.9 mW. Only the mapper's stages, the accumulator file's columns and
the view registers sit behind clock gates today.

Plan
----

The changes keep the function, the rate, the outline and the clock. Each
estimate below was made from the 1.1 table before the change, at about
1.2 uW a clocked idle flop and 4 uW a clock gate.

==== ============================================================ ============= ==========
id   change                                                       units         estimate
==== ============================================================ ============= ==========
P1   Synthesis turns every register enable of four bits or more   all           -1.35 mW
     into a clock gate in place of its hold multiplexer. Today
     the axial merge's voxel and list stages, the voxel queue's
     entries, the mapper's held registers (``stage2_factor``,
     ``stage3_half``, ``held3_upper``), the issue, lane and merge
     registers and the transaxial merge's state hold by a
     multiplexer and are clocked in every cycle. The gates' test
     pins join ``scan_en``, so that shift clocks every flop.
P2   The axial merge's segment queue moves its entries only on a  axial merge   in P1
     push or a pop. Today every entry reloads in every cycle, so
     P1 finds no enable there. Registers unchanged.
P3   The issue registers, the lanes' weight and contribution      axial, lanes, -0.25 mW
     stages and the accumulator file's merge stage load their     file
     data only with a valid product. An empty lane then keeps its
     operands, so its multipliers and the file's read-add ports
     stay still.
P4   The tile's input data flops load only with ``run_valid`` or  tile          -0.12 mW
     ``cfg_valid``.
P5   The clock tree below a shut gate stops with it.              tree          -0.5 mW
\    Cost: about 150 clock gates clocked in every cycle.          all           +0.6 mW
\    Total                                                                      -1.6 mW
==== ============================================================ ============= ==========

That would give about 10.8 mW, under the 10.9 mW target with little to
spare. Not planned for 1.2: operand isolation of the mapper's shared units,
whose inputs change only with rows (a row's two cycles are both needed), a
gate for each accumulator entry in place of each column, and a threshold
voltage choice per path, since leakage is 0.02 mW of the 12.4.

Registers change in P3 and P4 (an empty lane or an idle input keeps its old
value), so no equivalence check applies to them. The outputs of every lane
and of the merge stage are read only with their valid flags, and the held
bench covers them bit for bit in every case (``test=workload``,
``test=clipped_stacks``, ``test=stream_edges``, ``test=issue_rate`` at the
tile, and the top's own runs). P1 is proved by the equivalence of the
synthesized netlist with the RTL (``make tile-equiv``: each gate is proved as
the multiplexer that it replaces), and P2 by ``make equiv-queue`` against the
1.1 queue.

Clock-gate enables are timed as clock-gating checks. Their slack at the
placed stage is given with the results.

Results
-------

Run signoff-tile-8 is the clean build's whole run of the tile (commit
014580f), SIGNOFF PASS. ``make power-table`` compared it with
signoff-tile-7:

============================== ========== ========== ==========
unit                           1.1 mW     1.2 mW     change
============================== ========== ========== ==========
voxel queue                    0.753      0.300      -0.453
view registers                 0.005      0.001      -0.004
boundary mapper                3.052      2.981      -0.072
transaxial merge               0.127      0.065      -0.062
axial merge                    2.621      1.472      -1.149
multiply lanes (4)             1.762      1.697      -0.065
accumulator file               1.835      1.389      -0.445
own cells of the tile          0.326      0.139      -0.187
clock tree                     1.818      1.003      -0.816
clock gates                    0.074      0.760      +0.686
scan path buffers              0.036      0.052      +0.016
total                          12.408     9.858      -2.551
============================== ========== ========== ==========

By kind, the flops fell from 4.65 to 3.12 mW (their clock pins from 3.49 to
1.97 mW), the logic cells from 5.86 to 4.98 mW and the tree from 1.82 to
1.00 mW, while the gates rose from 0.07 to 0.76 mW. Synthesis put in 153
gates for 2,232 register bits, which with the 31 gates of the RTL make 184.
A clocked flop now holds its value in 73% of its clocked cycles, against 84%,
and the tile's flops are clocked in 35% of cycles on the mean, against 62%.

Each change against its estimate:

==== ================================================ ========== =========================
id   what was measured                                estimate   measured
==== ================================================ ========== =========================
P1,  flops of the queue, axial merge, file, mapper,   -1.47 mW   -1.54 mW (flops)
P2,  transaxial merge and input flops
P4
P3   logic cells (operands that stay, and the hold    -0.25 mW   -0.88 mW (logic)
     multiplexers that P1 took out)
P5   clock tree                                       -0.5 mW    -0.82 mW
\    clock gates                                      +0.6 mW    +0.69 mW
\    total                                            -1.6 mW    -2.55 mW
==== ================================================ ========== =========================

The tree gained most beyond the plan: with 2,232 bits behind gates, the
tree's leaf buffers below a shut gate stop too, and 101 fewer tree buffers
were built. P3 paid little in the lanes (-0.07 mW), since on the workload a
lane carries a product in 91% of cycles; it paid in the accumulator file's
ports and merge stage (-0.45 mW with the gates). The mapper moved by
-0.07 mW, all of it in its held registers: its numerator products still take
1.35 mW, because the shared multipliers' inputs change in both cycles of
every row (Power by unit and kind (1.1), section Release 1.1 against 1.0).

Timing at the same constraints, at the tile: setup +35.4 ps and hold
+10.7 ps at sign-off, against +30.8 and +10.3 ps in 1.1. The hold margin of
the tile's flow went from 10 to 13 ps for that: at 10 ps, hold read +9.0 ps
on a scan path between two flops behind clock gates. The clock-gate enables
have at least +176.6 ps of setup and +11.1 ps of hold at the placed stage
(``make tile-gate-enables``, ideal clocks), and +122.6 ps of setup
(``cfg_valid`` into its gate) and +25.4 ps of hold (``run_valid`` into its
gate) on the sign-off netlist and parasitics (``make path-classes``). The
clock tree's arrival at the flops is 211.6 to 236.9 ps, against 196.1 to
222.5 ps: the gates add about 15 ps of insertion, and the spread stays at
25 ps.

The top
-------

The top's RTL and flow are unchanged. Run signoff-top-7 gives 147.5 mW
against 168.1 mW (signoff-top-6): the eight tiles at their own run's power
take 78.9 mW (99.3 in 1.1), the ten SRAMs 61.6 mW (31.6 mW by their Liberty,
which charges every clock edge whatever the chip select, and 30 mW more by
the limits' 3 mW each), and the top's own logic and tree 7.0 mW (7.2). The
top's setup slack is +29.5 ps against +40.7 ps, on the top's own input path
from ``vox_in_valid`` to ``u_voxel_ingress/pin_valid`` (an AND gate and a
hold buffer), whose capture flop takes its clock 54 ps before the budget's
reference at SS (its early arrival against the reference's late one). The tiles' insertion grew by about 15 ps, and the top's
tree, which balances the tiles' pins against its registers, came out
otherwise. A top flow with a setup margin of 40 ps in place of 5 ps, tried
on the same tile views, gave +33.9 ps of setup and +10.7 ps of hold, so it
was not taken. Hold at the top is +13.2 ps (+13.0 ps).

Not done in 1.2: the top's setup margin back to 1.1's, the mapper's shared
units (about 0.7 mW could come back if a row's second cycle did not change
the multipliers' inputs, which needs a change of the two-cycle scheme), a
gate for each accumulator entry, clock gates at the top, and a choice of
threshold voltage per path.
