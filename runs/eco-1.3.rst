Release 1.3 ECO: the ID register and spare cells on 1.2's layouts
==================================================================

Runs eco-tile-1 to eco-top-6, on the build folder of the development
checkout, from release 1.2 rebuilt at commit 53eb014 (``make base``: every
file of ``runs/release-1.2.sha256`` equal, GDS and final netlists of both
levels and the tile's abstract and three timing models). The method is in
the specification, Engineering changes; the findings of its review before
the first run are E-R1 to E-R17 in the design review.

Tile (eco-tile-1)
-----------------

One run, ``make build/fp_tile/5_eco.odb``: 38,299 fill and decap cells
taken out, 21 clusters created at the seeds and farthest first, legalised
with every 1.2 cell locked, the tie nets and the spare flops' clock
connections routed incrementally, fill put back by the finish stage.

========================================= =====================================
figure                                    value
========================================= =====================================
spare cells                               315 in 21 clusters (42 flops)
largest distance, flop to nearest cluster 18.5 um straight, 24.4 um Manhattan
                                          (target about 20 um)
1.2 cells moved, resized, removed         0, 0, 0
detailed route                            0 violations
fill and decap cells changed              374 (by name, cell or place)
flow timing after extraction              setup +31.3 ps, hold +10.8 ps
========================================= =====================================

Top
---

Six runs of ``make build/fp_top/5_eco.odb``, each on the same base, each
diagnosed from its log and path reports before the next.

eco-top-1, the router's netlist update on the new synthesis. Of 10,970
register, block and port inputs it found 12 with another signal, but it also
gave all 4,516 flops another kind (the synthesis has plain flops, the layout
scan flops), took out 5,545 cells and put in 4,719, and removed the wires of
10,944 nets. The stage's own check then found no ID bit read from a tie cell
of its own: the update kept the 1.2 logic wherever it gave the same value
(review E-R1) and reused ties it made itself. Abandoned; the hook is gone.

eco-top-2, an own patch (``flow/eco/cone_patch.py``): both flat netlists
simulated on the same 16,384 random vectors, 10 registers found changed (the
eight read-data bits where the ID has a 1 above bit 3, and the response
flops) and 13 more read-data bits forced, and their cones copied from the new
netlist up to nets that the database has, never through an ID tie. 823 cells
were copied and 619 swept: synthesis joins each ID bit at the start of its
bit's view-table multiplexer, so every bit's whole multiplexer is
tie-dependent and was copied. Incremental global routing of 3,279 nets left
an overflow of 17,995 near (237, 174) um in the spine, detailed routing
ended with 43,571 violations, and extraction refused the layout. A variant
of the RTL that merges the ID last in a kept module still gave 514 copied
cells (not laid out; the RTL was not kept).

eco-top-3 and 4: the read data keeps its 1.2 logic and each read-data flop
gets the ID's term in front of it (old data OR (read of ID AND tie), one
AO21 or OR2 a bit, with seven cells of address decode from the ports' nets
behind their buffers), and only the response flops' cones are copied (16
cells, 4 swept). Routed clean, with setup -2.0 ps and hold -5.6 ps on
``ahb_hresp``. The router's repair on the routed layout then put 80 hold
buffers on 1.2 scan paths that its estimate had under its 10 ps margin, and
its legaliser moved 19 cells of 1.2 although they were under dont_touch.
The base's cells are now also locked around the repair, hold is mended only
in front of the patched registers, at the pin where a path enters the patch
(two buffers), and the setup repair may resize only new cells.

eco-top-5: setup +8.3 ps on the copied response cone (seven levels of new
logic from ``ahb_haddr[11]``), against +29.1 ps for 1.2's worst path in the
same timing. The response flops get an ID term too: ``ahb_hresp``'s next
state is the old one AND NOT a word read of ID taken while ready, and
``ready``'s the old one OR it (seven cells). The random simulation still
runs and finds no other register changed, so no cone is copied.

eco-top-6 (taken): the ID terms start beside their flops, so that the old
data's wire keeps its length (in eco-top-5 the AO21 of bit 9 sat 20 um away
and the path lost 15 ps).

========================================= =====================================
figure                                    value (eco-top-6)
========================================= =====================================
registers patched                         23: ``ahb_hrdata[15:0]``, the five
                                          bits of 31:16 where the code has a
                                          1, ``ready`` and ``ahb_hresp``
cells of the patch                        51: 16 ID tie cells, 16 AO21, 5 OR2,
                                          one AND2 and one OR2 at the response
                                          flops, 12 of decode
cells swept                               0 (the 1.2 logic still drives the
                                          old terms)
spare cells                               192: 16 clusters of 11 and 16 spare
                                          ties beside the ID bits
largest distance, flop to nearest cluster 36.3 um straight, 46.6 um Manhattan
                                          (target about 40 um)
1.2 cells moved, resized, removed         0, 0, 0
hold buffers                              0
fill and decap cells changed              438
flow timing after extraction              setup +29.1 ps (1.2's path
                                          vox_in_valid), hold +13.3 ps
========================================= =====================================

Each ID bit is read from its own tie cell: the stage walks back from each
read-data flop and finds the tie cell of that bit and no other
(``check_id_ties``); it failed in eco-top-1 (21 faults) and in the first
run of eco-top-2, whose copied ties had lost their names.
