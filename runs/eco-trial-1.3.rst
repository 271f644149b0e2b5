Metal-only trials on release 1.3
================================

Two scripted stages of their own, which the release does not take, on release
1.3's final databases in the build folder of the development checkout
(whose GDS and DEF files equal, by SHA-256, those of the release's clean build), each
judged by a sign-off run with its own ``--out`` and the variant ``trial``,
whose ``[frozen]`` holds base layers, pins, pin order, outline and ports
(and the logic at the tile) against 1.3's final layout.

Top: metal revision 1 (trial-top-1)
-----------------------------------

``make top-trial`` (``flow/eco/trial_top.tcl``, ``TRIAL_BIT = 0``): the one
pin that reads ID bit 0, ``eco_id_bit0/A2``, leaves the net of its tie cell
``u_config_registers/g_id_bit[0].u_tie/_1_`` (TIELOx1) for the net of the
spare ``spare_id_0`` (TIEHIx1) beside it. Cells used: ``spare_id_0``. Nets
rerouted by the stage: the tie's net and the spare's. The RTL states the
revision by the define ``FP_METAL_REVISION=1`` in the trial's design
description ``designs/fp_top.rev1.json`` (made from the top's by ``make
designs/fp_top.rev1.json``), whose ID case ``id_register_rev1`` expects
0x4650_0131; the trial's synthesis takes the same define.

``signoff run signoff/fp_top.toml -D variant=trial --only
frozen,routing,lvs,drc,equiv,rtl,slack,bench --out
build/trial/signoff/fp_top``:

=========== ==================================================================
check       result
=========== ==================================================================
frozen      PASS, 5 of 5: base_layers, pins, pin_order, outline, ports, each 0
            changes; cells moved, removed and resized 0, cells added 1 (the
            spare tie, which now drives a pin), nets rerouted 2
routing     PASS, 6 of 6
lvs         PASS, 7 of 7
drc         PASS, 3 of 3 (218 of 1,088 windows, as the command draws them)
equiv       PASS, 6 of 6, against the trial's synthesis of the RTL at metal
            revision 1
rtl         PASS, 6 of 6, against that RTL
slack       PASS, 36 of 36: setup +29.6 ps, hold +13.2 ps (1.3: the same)
bench       PASS, 16 of 16 on the RTL at metal revision 1: the case
            ``id_register_rev1`` reads 0x4650_0131 eight times
=========== ==================================================================

SIGNOFF PARTIAL fp_top (8 passed; the others not run, as asked). Gate-level
simulation was left out of the trial's run to keep it beside the release
runs; the trial's netlist reads 0x4650_0131 by the equivalence and rtl checks
against the RTL of that revision, whose bench run reads it.

Tile: a spare buffer on a path's net (trial-tile-1)
---------------------------------------------------

``make tile-trial`` (``flow/eco/trial_tile.tcl``): over the 50 worst setup
endpoints, worst first, the first net whose loads with 100 ps of setup slack
or more lie within 12 um of a free spare buffer. It found the path of rank 11,
to ``u_mapper/stage1_depth[34]``, at +32.9 ps in the flow's timing: its net
``u_mapper/_01234_`` has four loads with room (``u_mapper/_14575_/B2``,
``_14816_/B3``, ``_14902_/A1``, ``_15349_/C2``), 10.7 um from
``spare_c20_buf0``. The buffer leaves its tie and takes the net, and the four
loads move behind it, so the path's own load sees less capacitance: +32.9 to
+33.7 ps on that path, the worst +31.2 ps unchanged, in the flow's timing.
Cells used: ``spare_c20_buf0``. Nets rerouted by the stage: ``u_mapper/_01234_``,
the new ``spare_c20_buf0_net``, and the cluster's tie net.

A first form of the stage took loads with 60 ps of room on the second worst
path: the buffer and its 11 um of wire cost a moved load 47 ps and the worst
setup fell from +31.2 to +20.7 ps; the threshold is now 100 ps.

``signoff run signoff/fp_tile.toml -D variant=trial --only
frozen,routing,lvs,drc,equiv,rtl,slack --out build/trial/signoff/fp_tile``:

=========== ==================================================================
check       result
=========== ==================================================================
frozen      PASS, 6 of 6: base_layers, pins, pin_order, outline, ports, logic,
            each 0 changes; cells added, removed, resized and moved 0, nets
            rerouted 3
routing     PASS, 6 of 6
lvs         PASS, 7 of 7
drc         PASS, 3 of 3 (on the windows that the command draws)
equiv       PASS, 5 of 5
rtl         PASS, 6 of 6
slack       PASS, 30 of 30: setup +35.4 ps, hold +10.8 ps (1.3: the same)
=========== ==================================================================

SIGNOFF PARTIAL fp_tile (7 passed; the others not run, as asked).
