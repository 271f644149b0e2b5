Flow run: the top's nine scan chains, and the GDS merge of the top
===================================================================

Scan chains
-----------

``flow/scan/stitch.tcl`` now stitches any number of chains (see the flow's
README, "Scan"). We ran it on the top's placed database as the top flow had
left it (``3_place.odb``, before the top placed incrementally around the
chains), in a scratch build folder, and then ran the top's own floorplan and
scan check, ``flow/top/check.tcl``, on the stitched DEF. The check passed
every item, among them:

::

    PASS scan: 9 chains, 4516 flops on them, 0 off every chain; faults:
    PASS scan: record build/infra/fp_top/reports/scan_chain.txt lists 4516 flops, the layout chains 4516
    check: 0 failed

Wire lengths are Manhattan distances between the cells' origins, from the
chain's start (the tile's ``scan_out`` pin, or ``scan_in[8]``) to the port.

===== ============ =========== ============= ========================
chain top flops    clock       first flop    last flop to port, and
                               from start    the whole chain's wire
===== ============ =========== ============= ========================
0     341          clk_core    19.9 um       14.6 um, 605 um
1     340          clk_core    22.0 um       73.3 um, 715 um
2     341          clk_core    3.8 um        137.0 um, 905 um
3     340          clk_core    50.4 um       237.3 um, 1,380 um
4     341          clk_core    60.0 um       14.3 um, 929 um
5     341          clk_core    8.2 um        73.6 um, 1,178 um
6     341          clk_core    5.1 um        134.0 um, 956 um
7     341          clk_core    47.6 um       248.6 um, 1,255 um
8     1,790        clk_fabric  383.7 um      223.4 um, 4,625 um
===== ============ =========== ============= ========================

Chains 0 to 7 also hold the tile's 4,847 flops, so they are about 5,190
flops long, and chain 8 sets no limit on the shift time. The last flop of
the eastern chains stands at the west end of its column's share, so their
ports are reached over up to 250 um of wire. The fabric's flops lie in the
east of the spine (the westmost strip of chain 8 ends at x = 198 um), and
chain 8 starts at their east end, 384 um from its input port, because its
strips run toward ``scan_out[8]`` on the west edge.

Not run here: the top's incremental placement, repair and tree after the
stitching, and the equivalence of the stitched top.

GDS merge
---------

The merge of the top's final DEF (38 MB at the time, with the tile's GDS and
the kit's cells) took 27 s with the earlier script and 25 s with the current
one, which writes the top's tree from the layout as read instead of copying
it. Reading the cell layouts, among them the tile's 54 MB GDS, took 12 to
14 s of it.
The five minutes seen before on a 50 MB DEF were not seen again. On the
tile, both scripts gave the same number of shapes on each of the 33 layers.

The check for cells without a drawn layout had never stopped the build:
KLayout ends with 0 after ``SystemExit``, and the earlier script raised that.
It now raises an error. Run on the top without ``fakeram*`` as allowed empty
cells, it ended with 1:

::

    ERROR: RuntimeError: cells without a drawn layout: fakeram7_128x64 fakeram_256x64

Nine via cells of the top's DEF (``VIA_VIA12`` to ``VIA_VIA56`` and three
generated arrays) have namesakes in the tile's GDS with the same shapes and
outline. KLayout adds the second definition to the first, so these vias hold
each shape twice in the top's GDS. The geometry is the same, and the merge
was left so. The duplicates have not been run through sign-off's checks.
