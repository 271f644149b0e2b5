# Fujieda-FP tile, 1.25 GHz speed grade: the specification's limits.
# The 1.125 GHz grade keeps its own file, fp_tile.limits.toml, unchanged.
kind = "block"
kit = "asap7"
# cell ceiling at twice the estimate of 28,000, held as the bar itself
cells = 56000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock of the 1.25 GHz grade in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.125 GHz grade: 74.09 x 121.23 um
[[goal]]
figure = "die_area_um2"
max = 8990.0
