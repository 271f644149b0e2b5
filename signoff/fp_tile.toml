# The layout judged and its [frozen] settings come from the variant's file:
# release (release 1.3 against 1.2) or trial (a metal-only change on 1.3).
include = ["signoff/fp_tile.limits.toml", "signoff/fp_tile.$variant.toml"]
design = "designs/fp_tile.json"

[vars]
variant = "release"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_tile.shift.sdc"]

# tile port budgets: 60% of the period outside on each side
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan flops replace the plain ones after the floorplan, one chain is stitched
# after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and one chain is stitched after placement; the RTL declares scan_in and ties scan_out low"
