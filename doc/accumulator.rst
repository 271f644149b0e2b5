Accumulator report
==================

The accumulator file (``u_file`` in ``fp_tile``) holds the window's 24 sums of
28 bits in flip-flops, with four read-modify-write ports and a drain port.
Each port's read mux, 28-bit adder and saturation stay in a module of their
own (``u_port_0`` to ``u_port_3``), so that its read-to-write path can be
timed alone. The figures below were read by ``make check-accumulator
SIGNOFF_OUT=build/release`` from the routed tile of release 1.0, as the release
run release-tile-1 wrote it, with that run's extracted parasitics at the slow
corner (SS, 0.63 V, 100 C), 5% derates and 27 ps of setup uncertainty. The
own check of the clean build (runs/clean-build.rst) read the same figures from
signoff-tile-5.

Share of the tile
-----------------

============================ ============ ============
                             cells        area um2
============================ ============ ============
accumulator file             6,970        1,048.2
tile (placed, without fill)  38,023       5,432.0
share                        18.3%        19.3%
============================ ============ ============

Read-to-write slack per port
----------------------------

Each path starts at an entry flop, goes through the port's read mux, adder and
saturation, and ends at an entry flop's write input.

======= ============ ===================================================================
port    worst slack  path
======= ============ ===================================================================
0       +108.6 ps    ``gen_column[4].gen_row[1].sum[2]`` to ``gen_column[5].gen_row[0].sum[19]``
1       +112.7 ps    ``gen_column[2].gen_row[1].sum[5]`` to ``gen_column[5].gen_row[0].sum[19]``
2       +81.9 ps     ``gen_column[3].gen_row[3].sum[5]`` to ``gen_column[5].gen_row[0].sum[22]``
3       +99.7 ps     ``gen_column[4].gen_row[2].sum[13]`` to ``gen_column[5].gen_row[3].sum[22]``
======= ============ ===================================================================

The tile's worst setup slack, +37.8 ps, is elsewhere (the queue's head into the
mapper's first stage), so the one-cycle accumulate loop is not the tile's
limiting path at 888 ps.
