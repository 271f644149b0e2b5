Top run: first routed top with the tile at W = 6
================================================

The top RTL as of 06:20 on 22 December, with the tile's views from run
tile-w6-first (74.088 by 135.810 um), from synthesis to GDS:
``make top-finish`` on 4 threads, the tile's views and GDS given as copies
(``TOP_TILE_VIEWS``, ``top_GDS``) so that the tile's own build was left alone.
The floorplan is the one of run top-spine: a spine of 77 um and tile channels
of 11.93 um, which give a die of 332.154 by 348.840 um. The spine's rows are
18.5% full after placement.

Figures at the slow corner with 5% derates, 10% on the SRAMs and 27 ps of
setup uncertainty; hold at both corners with 8 ps. Cells count the top's own,
without taps and fillers.

=============================== ========= ======== ======== ========
stage                           setup WNS hold WNS cells    area um2
=============================== ========= ======== ======== ========
global placement, scan stitched +28.6 ps  -3.1 ps  19,263   3,010.7
placed and repaired             +91.2 ps  +1.3 ps  19,861   3,054.3
tree, repaired                  +31.0 ps  +10.2 ps 20,973   3,182.5
global route, repaired          +28.0 ps  +10.1 ps 21,170   3,200.9
routed, repaired on extraction  +26.6 ps  +10.3 ps 21,650   3,236.6
=============================== ========= ======== ======== ========

The placed top meets 888 ps with 91.2 ps to spare, with the tiles and SRAMs
as macros, scan flops stitched into nine chains (eight of 340 or 341 core
flops behind their tiles, one of 1,790 fabric flops), clock gates and the
port budgets in. Global routing left one edge over its adjusted capacity and
detailed routing ended with 0 violations, also in the router's check of the
finished layout. The flow's own drop analysis, fed at the bump points of
``build/fp_top/power_sources.txt`` with the tool's default activity, read
1.68% on VDD and 1.45% on VSS. The GDS merge left only the two fakeram cells
empty, as allowed. ``make top-check`` passed every item, and
``make top-check-selftest`` saw each bad copy fail its own item.

Clock tree. The core tree's latency is 230 to 472 ps at the slow corner, the
lowest at the tile clock pins, which are tapped early by the tile's insertion
delay (226 to 241 ps in its Liberty, max_clock_tree_path). The SRAMs' clock
pins were taken off before the tree was built. Each SRAM then got a buffer of
its own beside its clock pin, a twin of the nearest register leaf fed from the
same net. In an earlier run the SRAM pins were hung on the leaves themselves:
their 25 fF loaded those leaves, and sign-off's clock check found 58 register
clock pins at up to 123.9 ps of slew at the typical corner, against 60 ps.

Three faults were found and fixed on the way (the first in a run with the
stand-in tile, the others with the tile at W = 8):

- A second ``repair_design`` after global routing sharpened the edges of
  every net into or over a macro (4,841 nets), which no limit asks for. It
  added 6,454 buffers and raised the global route's overflow from 14 to 185
  edges. The route stage now repairs timing alone.
- The two result SRAMs, stacked flush, left a pin at the corner of the upper
  one unreachable past the lower one's blockage: 4 routing violations on M4.
  They now stand two halos apart.
- On a layout built with the platform's wire values, the router's own
  extraction put the reference register's clock arrival at 129.3 ps at FF
  against 225.7 ps estimated, and hold repaired on estimates read -34.1 ps
  after extraction, at the tiles' scan inputs and the SRAMs' data inputs.
  Sign-off was not run on that layout. The estimates now follow the
  extraction rules (the ``wires`` hook), and the router repairs once more on
  the extracted routes (the ``routed`` hook). On the layout of run
  top-ci-grid the mean clock arrival at FF is 243 ps estimated, 243 ps
  extracted by the router and 241 ps in sign-off.

The finish stage times the layout with the extracted parasitics read back as
a SPEF, as sign-off reads them.

Sign-off's slack, clocks and electrical checks ran on this DEF
(``signoff run ... --only slack,clocks,electrical``, from a copy of the
configuration whose tile entry points at the same views and gives the slow
view as the typical one, because the tile had no typical view yet):

========================== ================================================
check                      result
========================== ================================================
slack                      36 of 36 items passed; setup +27.2 ps, hold
                           +13.1 ps over both modes and corners
clocks                     16 of 16 items passed
electrical                 13 of 13 items passed
========================== ================================================

The SRAM and tile paths in these figures are estimates, because the SRAMs
have typical views alone and the tile is timed by its Liberty, not flat.
Not run: the rest of sign-off (function, logic, layout, decks), and flat
timing across the tile boundary.
