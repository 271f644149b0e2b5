Release 1.5: the top's spine from 77 um to 55 um
================================================

Release 1.4's die is 330.43 x 319.68 um, of which 77.22 um of height is the
spine between the two rows of tiles. Routing set that height, so each
attempt below was judged by the nets that cross vertical cuts of the spine
(``flow/report/spine_cut.tcl`` on the database after the clock tree, with a
global route in the same session), the router's overflow, and the flow's
timing, before any detailed route. The plan and its reasons are in the
specification (Floorplan, Spine height in release 1.5), the review in the
design review (A-R1 to A-R10).

All runs use the tile of release 1.4, rebuilt from the same commit's inputs
(its flow figures are release 1.4's: 34,084 cells, 4,850.9 um2). The top's
runs each have a build folder of their own (``BUILD=build/NAME``) and share
one synthesis.

Release 1.4 at 77 um (run top-area-1.5-base)
--------------------------------------------

The clean rebuild of release 1.4's top. At the fullest cut, through the
second SRAM of set 1, 1,029 nets crossed against 2,335 tracks (44%); the
router found 1,072 of its 4,837 tracks free there. By driver: the tiles'
drain outputs 414 (263 of them through repair buffers), the result collector
147, the slab writer 136, the SRAMs' read data 128, the broadcast 106, the
configuration bus and distributor 63, others 35. The view table crossed
with none: it lay east of the slab sets. The tracks at that cut fall to
1,756 at 66 um, 1,344 at 58 um and 1,189 at 55 um.

Attempts
--------

Cut figures are at the fullest cut after the clock tree, with the router's
count of gcell edges over the adjusted capacity in the same global route
(all with free tracks). Slack in ps, the flow's own unless marked
sign-off (``--only slack,electrical`` at 800 ps on a configuration of the
attempt's files, own output folder).

========= ====== ==================================== ================ ===== ====== ========== ============== =======
run       spine  changes in                           fullest cut      over  placed tree       routed         cells
                                                      nets / tracks    edges setup  setup/hold setup/hold
========= ====== ==================================== ================ ===== ====== ========== ============== =======
base      77.22  release 1.4                          1,029 / 2,335    1     +59.9  +1.5/+4.6  +1.5/+0.7      22,754
a58       58.05  drain joined                         987 / 1,359      8     +44.1  +0.8/-1.3  \              \
a55       55.08  drain joined                         894 / 1,202      26    +44.2  +0.7/+4.2  \              \
b58       58.05  and sets 28 um from the west edge    918 / 1,359      0     +76.8  +2.6/+0.1  \              \
b55       55.08  and sets 28 um from the west edge    804 / 1,202      2     +41.9  +2.3/-2.0  \              \
c58       58.05  and the east units held east         687 / 1,359      2     +47.1  +0.5/-8.2  +0.7/+0.2      22,024
c55       55.08  and the east units held east         666 / 1,202      1     +52.2  +0.1/-5.6  -1.2/+0.7;     22,307
                                                                                               sign-off
                                                                                               +6.4/-3.0
d55       55.08  c55 with a setup margin of 15 ps     668 / 1,202      2     +61.4  +0.7/0.0   +0.7/-0.9;     22,346
                                                                                               sign-off
                                                                                               +5.6/-4.4
e55       55.08  d55, hold buffers in SLVT, port      656 / 1,202      0     +61.2  0.0/+4.6   +0.4/+4.4;     22,774
                 nets held, first join without a                                               sign-off
                 west bus                                                                      +2.4/+3.7
e58       58.05  the same at 58 um                    682 / 1,359      2     +66.5  +0.5/+10.0 +11.9/+12.1;   23,688
                                                                                               sign-off
                                                                                               +9.1/+9.2
========= ====== ==================================== ================ ===== ====== ========== ============== =======

Drain joined (a58, a55). The four column joins took the drain buses off the
spine: at a55's cuts the tiles' outputs and the collector fell to a few
nets. But the view table and the distributor now spread over set 1 and
crossed its cuts with 200 to 310 nets (a55: 186 and 97 at the third SRAM of
set 1), and 26 gcell edges overflowed. The egress zone, east of the result
SRAMs, was 39.5 um long, and at 55 um the rows above and below the SRAMs are
5.5 um tall, so the table had no room east of the sets.

Sets moved west (b58, b55). The ingress zone at the west end was 56.4 um long
and held little. With the sets 28 um from the west edge the egress zone is
67 um long, but the placer still pulled the table and the distributor over
set 1 (b55: 129 and 72 nets at the third SRAM of set 1). The picture showed
the far east of the spine half empty.

East units held east (c58, c55). The configuration units, the AHB slave and
the egress are placed in a region east of the result SRAMs during global
placement, and the region is dropped before the scan chains are stitched.
The fullest cut moved to set 0 (666 nets at c55: broadcast, slab writer, the
SRAMs' read select and data, and the 119-bit drain bus), and the route of
c55 ended with no violations. Two faults showed. The flow's final setup was
-1.2 ps on a drain path from ``u_tile_4/drain_valid`` through the four joins
(AO221 gates of the smallest size on 85 um spans, review A-R1), and sign-off
found hold 3.0 ps short at FF on 99 of the voxel input's pin flops with setup
at +6.4 ps, and two port buffers gone (``ahb_hwdata[0]``, ``sum_out_ready``):
with the region in place, placement took them out before the port nets were
held.

Setup margin (d55). With a margin of 15 ps in place of 5 ps, repair sized the
drain chain up, and its paths met. The pin flops' window did not open:
sign-off read +5.6 ps of setup and -4.4 ps of hold. That window is the
clock derate on about 430 ps of insertion, and a buffer added for hold at FF
costs its FF delay times the SS to FF ratio in setup. For three BUFx2 in a
row with 0.7 fF of load, the ratio is 2.10 in RVT, 1.89 in LVT and 1.74 in
SLVT (80.0/38.0, 60.1/31.8 and 49.2/28.3 ps, timed alone).

Hold buffers in SLVT (e55, e58). Repair for hold now may choose only SLVT
buffers, behind the tree and at routing. The port nets are held from
``buffer_ports`` on, the east port buffers join the region, and the first
join takes no west bus (review A-R9). At 800 ps sign-off reads +2.4 ps of
setup and +3.7 ps of hold at 55 um, and +9.1 and +9.2 ps at 58 um, both with
all 13 electrical items passing. Repair put 2,526 hold buffers into e55,
against 2,199 in c55 and 1,853 in release 1.4.

Pictures of the spine at each height tried, routed: 77 um
(``runs/top-spine-1.4.png``, run base), 55 um (``runs/top-spine-1.5-e55.png``)
and 58 um (``runs/top-spine-1.5-e58.png``); the configuration units are the
orange block at the east end.

Whole runs at 55 um (run top-area-1.5-w55)
------------------------------------------

A fresh clone of commit f09572b (spine 55.08 um, e55's layout exactly) with
an empty build folder ran ``make -j2 signoff SIGNOFF_ARGS=--record``::

  SIGNOFF PASS fp_tile_g1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fp_top_g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top read setup +2.4 ps and hold +3.7 ps at 800 ps (+90.4 ps and +3.7 ps
at 888 ps), 169.32 mW at 1.25 GHz (release 1.4: 169.27 mW) and 152.7 mW at
1.125 GHz, and a static drop of 1.75% on VDD and 1.68% on VSS at 1.25 GHz
(1.58% and 1.51% at 1.125 GHz). Then the own checks stopped at the layout
targets::

  outline_aspect               MISS width/height 1.111, near-square within 0.9 to 1.1
  layout_targets top: 1 missed

The die is 330.43 um wide, so a near-square die within 1.1 must be at least
300.4 um tall, and the lowest spine on the row grid that gives that is
58.05 um (e58: aspect 1.100, all layout targets met on its DEF).

Choice
------

The spine is 58.05 um (e58): die 330.43 x 300.51 um, 99,297 um2, against
105,630.6 um2 in release 1.4 (6% less). At 800 ps e58 has 9 ps on each side
of the pin flops' window, against 2 to 4 ps at 55 um. Its fullest cut after
the tree carries 682 nets against 1,359 tracks (50%), with 524 of the
router's tracks free there: broadcast 146, slab writer 136, the SRAMs' read
data and select 193, the drain bus 104, the configuration bus 34.

Not run or not checked here: the drain class and the other classes by
``make path-classes`` (judged by the whole runs), IR, power and the 888 ps
grade (judged by the whole runs), and a pair multiplexer for the SRAMs' read
data, which the counts did not call for.
