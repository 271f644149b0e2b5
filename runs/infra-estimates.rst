Flow run: wire estimates from the extraction rules
==================================================

The top's clock tree was estimated at about twice its extracted delay on the
platform's wire values (225.7 ps estimated and 129.3 ps extracted at the
reference register, FF corner), and hold repaired on those estimates then
failed by up to 34 ps after extraction. The layout tool can tie its
estimates to the extraction rules, so the flow got a ``wires`` hook that does
this at the end of ``set_wire_values``. We ran the tile with and without it
before deciding whether the tile takes it too.

Runs
----

Both tile runs started from the same synthesised netlist in scratch build
folders, on 4 threads, through ``make tile-finish tile-views``, one with the
flow's hooks and one with a copy of the hooks without ``wires.tcl``. Clock
latency is the register clock pins' range from ``report_clock_latency``,
estimated after the tree (``4_cts``) and extracted after the finish
(``6_final``).

====================================== ================ ==================
figure                                 platform values  extraction rules
====================================== ================ ==================
latency SS, estimated after the tree   192.7 to 256.4   146.7 to 200.3
latency SS, extracted at the finish    178.4 to 242.5   166.6 to 233.5
latency FF, estimated after the tree   115.5 to 152.9   83.2 to 116.7
latency FF, extracted at the finish    106.4 to 144.7   94.4 to 133.9
setup WNS after routing, estimated     15.9 ps          10.3 ps
setup WNS at the finish, extracted     21.6 ps          3.9 ps
hold WNS at the finish, extracted      8.7 ps           9.4 ps
utilization at the finish              56.6%            55.9%
====================================== ================ ==================

On the tile the rules estimate the tree 12% to 14% short of extraction,
where the platform's values estimate it 6% to 9% long. The skew follows the
same way: 53.6 ps estimated against 66.9 ps extracted at SS with the rules,
63.7 against 64.1 ps without. Repair on the shorter estimates added less
area (55.9% against 56.6%), and the extracted setup slack fell from 21.6 to
3.9 ps, still met.

Decision
--------

The rules are the default for a level, so the top gets them without a
setting. The tile sets ``WIRE_ESTIMATES = platform`` and keeps the
platform's values.

Not checked
-----------

The top's figures above are the top flow's, not repeated here. Each tile
figure comes from one run of each kind. The ``routed`` hook, the top's
repair on the extracted routes, is not called by the tile and was not run
here.
