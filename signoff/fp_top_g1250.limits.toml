# Fujieda-FP top level, 1.25 GHz speed grade: the specification's limits.
# The 1.125 GHz grade keeps its own file, fp_top.limits.toml, unchanged.
kind = "block"
kit = "asap7"
# cell ceiling at twice the estimate of 14,000, held as the bar itself
cells = 28000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts 3 mW at 1.125 GHz for IR, scaled with the clock to 1.25 GHz
[power]
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeram7_128x64 = 3.34

# core clock of the 1.25 GHz grade and the unchanged fabric clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outside driver and load on every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# voxel input, west edge: the memory-side neighbour keeps its timing, so the
# delays stay in nanoseconds at the faster clock
[[timing.port]]
name = "vox_in_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# sums out, east edge, likewise
[[timing.port]]
name = "sum_out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite on the fabric clock, east edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# sustained workload
[[goal]]
figure = "bench_updates_per_cycle"
min = 24.0

# the outline of the 1.125 GHz grade: 330.43 x 319.68 um
[[goal]]
figure = "die_area_um2"
max = 105700.0
