# The tile's layout and the project's own settings, shared by both speed
# grades' configurations (fp_tile at 1.125 GHz, fp_tile_g1250 at 1.25 GHz),
# which judge the same layout (specification, Speed grades).

[files]
synth = "build/fp_tile/1_synth.v"
def = "build/fp_tile/6_final.def"
gds = "build/fp_tile/6_final.gds"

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
