Integration notes
=================

``fp_top`` is delivered as a hard block with its GDS, a LEF abstract, Liberty
timing models at SS and FF, the final netlist, its parasitics and the
constraints by mode. The eight ``fp_tile`` instances inside it are hardened
once and placed as copies, so the same views also exist for the tile.

Hand-off views
--------------

``make signoff`` builds both levels from the sources and leaves the views in
the build folder, and ``make top-views`` adds the top's abstract and timing
models. The files are not kept in the repository.

======================================== =============================================
file                                     content
======================================== =============================================
``build/fp_tile/6_final.gds``            tile layout
``build/fp_tile/views/fp_tile.lef``      tile abstract, pins on the south edge on M5,
                                         supply pins on M6
``build/fp_tile/views/fp_tile_ss.lib``   tile timing model at SS (0.63 V, 100 C)
``build/fp_tile/views/fp_tile_ff.lib``   tile timing model at FF
``build/fp_top/6_final.gds``             top layout, tiles and SRAMs included
``build/fp_top/6_final.v``               top netlist with the tiles as instances
``build/fp_top/views/fp_top.lef``        top abstract, 330.43 x 348.84 um, signal pins
                                         on M4 on the west and east edges of the spine
``build/fp_top/views/fp_top_ss.lib``     top timing model at SS, and ``_ff`` at FF
``build/signoff/<level>/parasitics/``    extracted parasitics of each level
``flow/constraints/fp_top.func.sdc``     functional mode
``flow/constraints/fp_top.shift.sdc``    scan shift mode
======================================== =============================================

Clocks and resets
-----------------

``clk_core`` enters at the west end of the spine and ``clk_fabric`` at the east
edge. They are asynchronous to each other, and every crossing between them
goes through the apply handshake or a two-flop synchronizer (see the
specification, Configuration and apply). ``rst_core_n`` may be asserted at any
time and must stay low for at least 6 ns. ``rst_fabric_n`` is the AHB-Lite
HRESETn and must be released synchronously to ``clk_fabric``.

Port timing
-----------

================= ============== ========================================================
ports             clock          outside delay, in and out
================= ============== ========================================================
``vox_in_*``      clk_core       578 ps
``sum_out_*``     clk_core       400 ps
``ahb_*``         clk_fabric     1.0 ns
``scan_*``        both           shift mode only, at 10 ns
================= ============== ========================================================

Delays count from the mean clock arrival at the block's registers. Every port
is driven by a BUFx2 cell and loaded with 10 fF in the constraints.

Scan
----

Nine chains. Chain t (0 to 7) runs through tile t's chain and then a share of
the top's core flops, and chain 8 holds the fabric flops. In the shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. The
chains use the kit's SDFH cells, which have only an inverted output, so a
chain inverts at every stage.

Power
-----

The top carries VDD and VSS on M7 to M9, with M8 and M9 straps of 1.6 um every
5 um. The grid expects a checkerboard of 7 x 7 bumps at a 50 um pitch, VDD and
VSS alternating, each a 16 um pad over the M9 straps of its net. The drop
figures assume exactly these bumps, and a denser or wider bump map can only
lower them.

The static IR limit of 3% per rail is shared out as 2.0% in the top and 1.0%
in each tile, measured from the bump points on M9. The sign-off run of the top
gave 1.26% on VDD, at a slab SRAM, and 1.78% on VSS, at a result SRAM, and the
tile gave 0.13% alone (runs signoff-top-3 and signoff-tile-4).
