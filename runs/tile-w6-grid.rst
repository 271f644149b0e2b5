Tile run: power grid pitch
==========================

The routed tile at W = 6 (RTL as of 05:40 on 22 December) was given a
static drop analysis in the layout tool, ``analyze_power_grid`` at the slow
corner with the supply fed at the M6 straps, the block's pins. No workload
was at hand, so the power came from an activity of 0.2 on the inputs,
propagated through the logic: 166 to 170 mW, which is likely several times
what the bench's workload will give.

=================== =========== ============ =============== ================
M5 pitch            M6 pitch    power        worst drop VDD  setup, hold
=================== =========== ============ =============== ================
5.4 um              5.4 um      170 mW       57.1 mV, 9.1%   +23.7, +9.0 ps
2.7 um              5.4 um      166 mW       29.5 mV, 4.7%   +17.8, +9.9 ps
2.7 um              2.7 um      168 mW       25.9 mV, 4.1%   +32.8, +5.3 ps
=================== =========== ============ =============== ================

The worst points lie in the mapper, for example at (10.4, 105.6) um, where
the drawn activity is highest. Halving the M5 pitch halved the drop; halving
the M6 pitch as well gained a tenth more and would take a quarter of the top
signal layer, so the flow keeps M5 at 2.7 um and M6 at 5.4 um. Routing stayed
clean (0 violations) in all three.

Open: whether the tile meets its 1.0% at the workload's power. If the drop
scales with power, it does below about 35 mW; sign-off's own run with the
workload decides.
