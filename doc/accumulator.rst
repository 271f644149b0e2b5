Accumulator report
==================

The accumulator file (``u_file`` in ``fp_tile``) holds the window's 24 sums of
28 bits in flip-flops, with four read-modify-write ports and a drain port.
Each port's read mux, 28-bit adder and saturation stay in a module of their
own (``u_port_0`` to ``u_port_3``), so that its read-to-write path can be
timed alone. The figures below are those of release 1.2, read by ``make
check-accumulator`` (run by ``make signoff``) from the routed tile of the
release's clean build, as its whole run signoff-tile-8 extracted it, with
that run's parasitics at the slow corner (SS, 0.63 V, 100 C), 5% derates and
27 ps of setup uncertainty. The release run release-tile-3 read the same
layout. The figures of releases 1.1 and 1.0 stand beside them.

Share of the tile
-----------------

============================ ================= ================= =================
                             1.2 cells, um2    1.1 cells, um2    1.0 cells, um2
============================ ================= ================= =================
accumulator file             6,814   1,030.3   7,185   1,080.3   6,970   1,048.2
tile (placed, without fill)  32,936  4,717.6   34,549  4,902.9   38,023  5,432.0
share                        20.7%   21.8%     20.8%   22.0%     18.3%   19.3%
============================ ================= ================= =================

In 1.1 the file's share grew because the mapper shrank (Fujieda-FP
specification, Floorplan). In 1.2 its merge stage loads only with a valid,
and its hold multiplexers became clock gates, so it lost 371 cells and
50 um2.

Read-to-write slack per port
----------------------------

Each path starts at an entry flop, goes through the port's read mux, adder and
saturation, and ends at an entry flop's write input.

======= ============ ======== ======== ===================================================================
port    worst slack  1.1      1.0      path (1.2)
======= ============ ======== ======== ===================================================================
0       +94.6 ps     +112.0   +108.6   ``gen_column[3].gen_row[2].sum[1]`` to ``gen_column[1].gen_row[0].sum[11]``
1       +108.8 ps    +92.1    +112.7   ``gen_column[3].gen_row[2].sum[5]`` to ``gen_column[0].gen_row[0].sum[13]``
2       +98.2 ps     +116.9   +81.9    ``gen_column[0].gen_row[3].sum[0]`` to ``gen_column[2].gen_row[0].sum[5]``
3       +98.2 ps     +122.6   +99.7    ``gen_column[0].gen_row[3].sum[0]`` to ``gen_column[1].gen_row[3].sum[14]``
======= ============ ======== ======== ===================================================================

The tile's worst setup slack, +35.4 ps, is elsewhere (the mapper's third
stage and the queue's head into its first), so the one-cycle accumulate
loop is not the tile's limiting path at 888 ps.
