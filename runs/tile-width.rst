Tile run: first synthesis and the window width
==============================================

The first synthesis of the tile RTL (``make tile-synth``, RTL as of 04:55 on
22 December) was run at W = 6, 7 and 8 to choose the window width that comes
nearest the plan of 28,000 cells. Settings: slow corner, LVT and RVT, the
register policy ``keep``, the accumulator file's ports kept as modules, every
other unit kept as a module with logic optimised across the borders, medium
effort, the flow's functional constraints at 888 ps.

===== ======= ========== ========== ===================================
W     cells   registers  area um2   estimate of the clock (FLOW-040)
===== ======= ========== ========== ===================================
6     35,115  4,846      4,806.2    missed by 1 ps
7     36,992  4,958      4,976.0    missed by 4 ps
8     38,414  5,070      5,142.5    missed by 3 ps
===== ======= ========== ========== ===================================

Each column costs about 1,650 cells. The boundary mapper alone has 16,844
cells at W = 8 (44% of the tile), the accumulator file with its four ports
9,766, the axial merge 3,894 and the segment queue 1,832. The mapper does
not depend on W, so no width in 6 to 9 reaches 28,000: W = 6 is nearest, at
25% over the plan. The floorplan of the plan (64 by 119 um) cannot hold it;
the tile's core was sized anew from W = 6 (see ``flow/README.rst``).

Not checked: whether the mapper can be made smaller; the counts come from
the RTL as it stood, before its own tests had run.

The top's own logic, with the eight tiles as blocks, synthesizes to 15,578
cells against the plan's 14,000 (sign-off run signoff-top-3, figure
``synth_cells`` in ``signoff.csv``). The tile of that run has 34,849.
