Tile power recovery (1.2)
=========================

Release 1.1 takes 12.41 mW a tile on the sustained workload at TT (run
signoff-tile-7), against 11.54 mW in 1.0 (signoff-tile-5). Where it goes is
in ``power-1.1.rst``. In short, the tile clocks about 2,400 of its 4,402 flops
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
