Tile run: the far half's region, and the clock tree's leaves
============================================================

Runs on the RTL at W = 8 (as of 04:55 on 22 December), core 76.14 by
144.72 um, through ``make tile-place`` and ``make tile-cts``.

Cause
-----

The first placement kept the far half's region (mapper and view registers)
through repair, and the first tree then showed leaves with a slew of up to
177 ps at a register, far over the 60 ps that sign-off allows at the typical
corner. One leaf buffer of the mapper's gated clock stood at y = 75 um while
its 24 registers stood at y = 127 to 132 um:

::

    clkbuf_leaf_15_u_mapper__01403_/Y output (BUFx12_ASAP7_75t_L) (53, 75)
    u_mapper/g_numerator[0].stage5_upper[2]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) (53, 132)

The placer treats a region as a fence for cells outside its group, and the
buffers of the tree and of repair join no group, so they were legalised below
the region, away from the cells they serve. The same held for repair buffers
on the mapper's data paths.

Fix
---

The region now guides global placement only and is released before the scan
stitching, repair and the tree (``flow/tile/place.tcl``); the check holds the
far half's cells to their place instead of the region. The tree got a slew
target of 50 ps at the slow corner and leaves of at most 24 sinks within
20 um. A buffer that the flow had put behind each clock gate with registers
on its output was dropped: it added latency and gave 73 ps slews at the view
registers.

====================================== ================ =====================
figure (slow corner)                   region kept      region released
====================================== ================ =====================
placed WNS, ideal clocks               -27.4 ps         +27.9 ps
placed TNS                             -153 ps          0
tree latency                           204 to 260 ps    227 to 248 ps
tree skew                              55.9 ps          21.1 ps
largest register clock slew            176.9 ps         49.8 ps
====================================== ================ =====================

With the region kept, the worst placed path ran from the queue's entry
register into the mapper's first multiply-add,
``u_queue/entry_x[0][6]`` to ``u_mapper/stage1_depth[33]``.

Not checked here: the slew at the typical corner, which only sign-off reads.
