Top run: spine height from the horizontal tracks
================================================

The plan gave the spine about 55 um between the two rows of tiles. All of the
top's horizontal wiring runs in it: the slab writer's data to both slab sets,
the SRAMs' read data to the broadcast root, the root's rows to eight feeder
groups, the configuration path, and eight drain buses of 117 bits each into
the result collector. Over an SRAM only M6 carries horizontal wires (the
SRAMs block M1 to M4 over 42 of the spine's height), and over the tiles
nothing does, because the tiles block M1 to M6 and M8 and M9 carry power.

These runs were judged at global routing on the real top RTL, first with a
stand-in tile of the planned 64 by 119 um and then with the tile's views from
run tile-w8-first (78.3 by 146.88 um). We counted, for a vertical cut through
the spine, the nets with pins on both sides (a script on the DEF), and read
the router's own count of tracks across the cut.

========================================= =============== ======== ===================
run                                       spine, adjust   short    crossing
                                                          edges    nets / tracks
========================================= =============== ======== ===================
stand-in tile, first floorplan            55 um, 0.25     45,319   3,086 / 1,741 (1)
stand-in, configuration units fenced east 55 um, 0.15     45,538   \
stand-in, fenced east                     67 um, 0.10     250      \
stand-in, no fence                        67 um, 0.10     17       \
stand-in, fence for global placement      67 um, 0.10     22,228   2,488 / 1,532
real tile                                 67 um, 0.10     402      1,944 / 1,616 (2)
real tile, density 0.70                   67 um, 0.10     192 (3)  \
real tile                                 77 um, 0.10     1 (3)    \
========================================= =============== ======== ===================

(1) Over the band from x = 123.7 to 200.1 um, both edges together. (2) At
x = 216.6 um, the west edge of the second slab SRAM of set 1. (3) Edges over
the adjusted capacity, all with free tracks; the router's "unlikely to close"
warning no longer came.

With 55 um the global route overflowed on 17% of the die. With the real tile
and 67 um, a cut through slab set 1 still crossed 2,079 nets, by their driver:
540 repair buffers of long nets, 315 view-table registers, 251 SRAM read-data
bits, 171 collector signals, 170 distributor signals and 160 tile outputs.
The view table has 1,728 flops and two 72-way read multiplexers, and it spread
over 90 um of the spine.

Holding the configuration units in a region east of the middle made it worse:
the region is a fence to other cells, so it pushed the egress and the result
buffers' logic 80 um west, away from their SRAMs and pins. A second region
for the egress kept the buffers of repair and of the tree out of it (a clock
slew of 1,540 ps at an egress flop, and -675 ps of setup after the tree). The
configuration region for global placement alone still left 22,228 short
edges. We dropped the regions.

A higher placement density (0.70) packed the view table closer, but left 192
crowded edges, and detailed routing still had 1,770 violations after three
rounds, so it was stopped there.

We set the spine to 77 um. With the tile at W = 8 the die grew to 349.056 by
370.980 um; with the tile at W = 6 (74.088 by 135.810 um) it is 330.426 by
348.840 um (run top-ci-grid), an aspect of 1.06. The routing is clean: the
global route leaves one edge over its adjusted capacity, and the detailed
route ends with 0 violations (runs top-first-route and top-ci-grid). The global-route adjustment is 0.10
on M2 to M7, lower than the platform's 0.25, because the detailed router
closed at that level. The spine's rows are 17% full, so a lower spine would
be possible only with less horizontal wiring, for example a collector that
combines the drain buses near the tiles.

Not run: a spine between 67 and 77 um, and a floorplan with the collector
placed at the broadcast root.
