Accumulator report
==================

The accumulator file (``u_file`` in ``fp_tile``) holds the window's 24 sums of
28 bits in flip-flops, with four read-modify-write ports and a drain port.
Each port's read mux, 28-bit adder and saturation stay in a module of their
own (``u_port_0`` to ``u_port_3``), so that its read-to-write path can be
timed alone. The figures below are those of release 1.1, read by ``make
check-accumulator`` (run by ``make signoff``) from the routed tile of the
release's clean build, as its whole run signoff-tile-7 extracted it, with
that run's parasitics at the slow corner (SS, 0.63 V, 100 C), 5% derates and
27 ps of setup uncertainty. The release run release-tile-2 read the same
layout. Release 1.0's figures stand beside them.

Share of the tile
-----------------

============================ ================= =================
                             1.1 cells, um2    1.0 cells, um2
============================ ================= =================
accumulator file             7,185   1,080.3   6,970   1,048.2
tile (placed, without fill)  34,549  4,902.9   38,023  5,432.0
share                        20.8%   22.0%     18.3%   19.3%
============================ ================= =================

The file is unchanged; its share grows because the mapper shrank (Fujieda-FP
specification, Floorplan).

Read-to-write slack per port
----------------------------

Each path starts at an entry flop, goes through the port's read mux, adder and
saturation, and ends at an entry flop's write input.

======= ============ ======== ===================================================================
port    worst slack  1.0      path (1.1)
======= ============ ======== ===================================================================
0       +112.0 ps    +108.6   ``gen_column[3].gen_row[2].sum[8]`` to ``gen_column[2].gen_row[0].sum[21]``
1       +92.1 ps     +112.7   ``gen_column[3].gen_row[2].sum[13]`` to ``gen_column[5].gen_row[2].sum[8]``
2       +116.9 ps    +81.9    ``gen_column[4].gen_row[2].sum[13]`` to ``gen_column[1].gen_row[1].sum[24]``
3       +122.6 ps    +99.7    ``gen_column[1].gen_row[0].sum[12]`` to ``gen_column[2].gen_row[0].sum[25]``
======= ============ ======== ===================================================================

The tile's worst setup slack, +30.8 ps, is elsewhere (the mapper's second
stage, and the queue's head into its first), so the one-cycle accumulate loop
is not the tile's limiting path at 888 ps.
