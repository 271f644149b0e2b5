# The top at the 1.25 GHz speed grade: the layout of signoff/fp_top.layout.toml,
# the same for both grades, against this grade's limits, with the core clock
# at 800 ps in the functional mode. The tiles are judged by the tile's run
# of the same grade (fp_tile_g1250).
include = ["signoff/fp_top_g1250.limits.toml", "signoff/fp_top.layout.toml"]
design = "designs/fp_top_g1250.json"

[vars]
tile_views = "build/fp_tile/views"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_top.func.sdc"]
vars = { FP_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_top.shift.sdc"]
vars = { FP_CORE_PERIOD = "800" }

# the hardened tile: one layout and one set of timing views for both grades
[[macro]]
name = "fp_tile"
lef = "$tile_views/fp_tile.lef"
gds = "build/fp_tile/6_final.gds"
lib = { slow = "$tile_views/fp_tile_ss.lib", typical = "$tile_views/fp_tile_tt.lib", fast = "$tile_views/fp_tile_ff.lib" }
report = "build/signoff/fp_tile_g1250/report.json"

# scan in the functional mode: a fifth of the core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.160]
