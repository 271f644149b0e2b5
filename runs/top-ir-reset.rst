Top runs: reset crossing and drop at the result SRAMs
=====================================================

The top's first whole sign-off run (signoff-top-1) failed two checks on the
layout itself: ``crossings`` found the raw ``rst_core_n`` reaching 242 flops,
and ``ir`` read more than the top's 2.0% of drop at the two result SRAMs. Both
were taken up on the top rebuilt from commit 4e564e1, with ``signoff run
--only crossings,ir`` in its own folder (runs try/cross-ir and try/cross-ir2).

Reset crossing
--------------

The crossing table of try/cross-ir listed the raw reset in functional mode at
the eight tile-reset feeders, the broadcast's credit counters and every other
flop behind the synchronized core reset. The synchronizer's scan bypass had
been synthesized as one OA222 cell::

    Y = (!scan_mode | rst_core_n) & (scan_mode | second_stage) & (rst_core_n | second_stage)

With ``scan_mode`` held at 0 the output equals ``second_stage``, but the last
term still joins the raw reset to it, and the check traces structure, not
Boolean function. The bypass is now an AO22 kit cell behind the synchronizer
wrapper, with ``scan_mode`` and its inverse on the two AND inputs, so that the
held select blocks the raw reset. In try/cross-ir2 the reset crossing passed.

Drop at the result SRAMs
------------------------

In try/cross-ir the worst points were the SRAMs and the spine's cells between
bump rows, all above 2%, which pointed to the top metals rather than to the
SRAMs' own connection. M8 and M9 carried 1.6 um straps every 10 um, so a 16 um
pad lay over one VDD strap and two VSS straps, and each strap has about
0.25 ohm per um. Straps every 5 um halve that and put three straps of each net
under every pad.

================================ ======== ======== ===================
run                              VDD drop VSS drop flow's own estimate
================================ ======== ======== ===================
try/cross-ir, 10 um pitch        2.69%    2.51%    1.61% / 1.51%
try/cross-ir2, 5 um pitch        1.55%    1.89%    0.96% / 1.11%
signoff-top-2, the same layout   1.62%    2.00%    0.96% / 1.11%
try/ir3, result SRAM straps      1.20%    1.65%    0.92% / 1.51%
================================ ======== ======== ===================

Both worst points stay at the result SRAMs (282.6, 162.7) and (282.6, 185.9)
um. The flow's own estimate, with the platform's resistances, reads about 0.7
points lower than sign-off, so it serves only to compare grids. The denser
straps also gave setup a better margin after the flow's extraction (+39.9 to
+51.6 ps), because the rebuilt placement differed. The whole sign-off run signoff-top-2 reads the
drop with the bench's activity, and on the same layout it gave 2.0036% on
VSS, a miss of 0.0036 points.

The SRAM-local share was then taken up. The result SRAMs draw 3 mW each, as
the slab SRAMs do, through half as many M4 supply pins (29 against 56 of each
net), and in signoff-top-2 they stood 0.6 to 0.7 points above the cells and
0.5 above the worst slab SRAM. They now have a macro grid of their own, with
M5 straps every 1.8 um and M6 straps every 2.7 um, which gives each SRAM 252
VDD and 280 VSS cuts to M4 in place of 84. The M8 and M9 straps were narrowed
to 1.5 um, because the grid builder warned that straps of the die's height
need 1.0 um of spacing and 1.6 um straps every 5 um left 0.9 um. In try/ir3,
on the same terms as try/cross-ir2, the drop fell to 1.20% on VDD and 1.65%
on VSS.

Gate-level run of the tile
--------------------------

The tile's whole sign-off run on this commit (signoff-tile-3) failed only
``gatesim``: the top's result collector asserted at 0 ns on the tiles' random
drain requests, because the tile netlist starts from random and all-ones
states while the top stays RTL. The top's assertions now wait for a reset to
have been seen, as the tile's already did. A rerun of ``gatesim`` alone on
the tile then passed.
