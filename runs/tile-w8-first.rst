Tile run: first layout at W = 8
===============================

The tile at W = 8 (RTL as of 04:55 on 22 December) from synthesis to GDS and
views on 8 threads, in a core of 76.14 by 144.72 um sized from the plan's
figures, with the far half's region released after global placement (run
tile-w8-region). It served to measure how much area the tree, hold repair
and routing add, which sizes the core (``flow/README.rst``).

=============================== ===============
figure                          value
=============================== ===============
cells, synthesis                38,414
cell area with scan flops       5,512.1 um2
cells, routed                   41,701
cell area, routed               5,852.2 um2
growth from the scan netlist    6.2%
cells over the core, routed     53.1%
setup WNS, extracted, slow      +21.6 ps
hold WNS, extracted             +10.5 ps
router violations               0
=============================== ===============

Timing was met at every stage, so growth stayed at the low end of what ASAP7
blocks showed (8 to 24%). The core at W = 6 plans on 8%.

Not checked: sign-off's extraction, the typical corner, IR drop.
