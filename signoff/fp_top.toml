include = "signoff/fp_top.limits.toml"
design = "designs/fp_top.json"
patience = 4

[vars]
tile_views = "build/fp_tile/views"

[files]
synth = "build/fp_top/1_synth.v"
def = "build/fp_top/6_final.def"
gds = "build/fp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fp_tile"
lef = "$tile_views/fp_tile.lef"
gds = "build/fp_tile/6_final.gds"
lib = { slow = "$tile_views/fp_tile_ss.lib", typical = "$tile_views/fp_tile_tt.lib", fast = "$tile_views/fp_tile_ff.lib" }

# scan flops replace the plain ones after the floorplan; the nine chains are
# stitched after placement, through the tiles
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and nine chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"


# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset is asserted asynchronously; it reaches the clk_core flops only through the reset synchronizer and the bridge's clk_fabric half through its own, while vox_in_ready and sum_out_valid are gated by it directly at the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.acknowledge", "u_config_bridge.request", "u_sequencer.core_busy_level", "u_sequencer.overrun_level", "u_sequencer.saturated_level"]
reason = "the apply handshake's request and acknowledge, and the status levels held for at least four core cycles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.g_tile[*].parameters"]
to = ["u_config_distributor.cfg_data"]
reason = "the view table is frozen from the apply request until the acknowledge falls, and the distributor reads it only while the synchronized request is high"

# Port budgets of the project's own, beside the specification's functional
# ones: the AHB-Lite reset on the fabric clock, scan, and every group in the
# shift mode at the functional figures.
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_fabric_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1776]
output_ns = [0.0, 0.1776]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "vox_in_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "sum_out_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# bump points on M9: 7 x 7 bumps at a 50 um pitch, three points on the M9
# straps under each 16 um pad, written by the top's floorplan and copied here
# by flow/top/power_sources.py (make top-power-sources)
[power]
sources.VDD = [["M9", 19.500, 19.087], ["M9", 19.500, 24.420], ["M9", 19.500, 29.753], ["M9", 14.500, 19.087], ["M9", 14.500, 24.420], ["M9", 14.500, 29.753], ["M9", 9.500, 19.087], ["M9", 9.500, 24.420], ["M9", 9.500, 29.753], ["M9", 19.500, 119.087], ["M9", 19.500, 124.420], ["M9", 19.500, 129.753], ["M9", 14.500, 119.087], ["M9", 14.500, 124.420], ["M9", 14.500, 129.753], ["M9", 9.500, 119.087], ["M9", 9.500, 124.420], ["M9", 9.500, 129.753], ["M9", 19.500, 219.087], ["M9", 19.500, 224.420], ["M9", 19.500, 229.753], ["M9", 14.500, 219.087], ["M9", 14.500, 224.420], ["M9", 14.500, 229.753], ["M9", 9.500, 219.087], ["M9", 9.500, 224.420], ["M9", 9.500, 229.753], ["M9", 19.500, 319.087], ["M9", 19.500, 324.420], ["M9", 19.500, 329.753], ["M9", 14.500, 319.087], ["M9", 14.500, 324.420], ["M9", 14.500, 329.753], ["M9", 9.500, 319.087], ["M9", 9.500, 324.420], ["M9", 9.500, 329.753], ["M9", 69.500, 69.087], ["M9", 69.500, 74.420], ["M9", 69.500, 79.753], ["M9", 64.500, 69.087], ["M9", 64.500, 74.420], ["M9", 64.500, 79.753], ["M9", 59.500, 69.087], ["M9", 59.500, 74.420], ["M9", 59.500, 79.753], ["M9", 69.500, 169.087], ["M9", 69.500, 174.420], ["M9", 69.500, 179.753], ["M9", 64.500, 169.087], ["M9", 64.500, 174.420], ["M9", 64.500, 179.753], ["M9", 59.500, 169.087], ["M9", 59.500, 174.420], ["M9", 59.500, 179.753], ["M9", 69.500, 269.087], ["M9", 69.500, 274.420], ["M9", 69.500, 279.753], ["M9", 64.500, 269.087], ["M9", 64.500, 274.420], ["M9", 64.500, 279.753], ["M9", 59.500, 269.087], ["M9", 59.500, 274.420], ["M9", 59.500, 279.753], ["M9", 119.500, 19.087], ["M9", 119.500, 24.420], ["M9", 119.500, 29.753], ["M9", 114.500, 19.087], ["M9", 114.500, 24.420], ["M9", 114.500, 29.753], ["M9", 109.500, 19.087], ["M9", 109.500, 24.420], ["M9", 109.500, 29.753], ["M9", 119.500, 119.087], ["M9", 119.500, 124.420], ["M9", 119.500, 129.753], ["M9", 114.500, 119.087], ["M9", 114.500, 124.420], ["M9", 114.500, 129.753], ["M9", 109.500, 119.087], ["M9", 109.500, 124.420], ["M9", 109.500, 129.753], ["M9", 119.500, 219.087], ["M9", 119.500, 224.420], ["M9", 119.500, 229.753], ["M9", 114.500, 219.087], ["M9", 114.500, 224.420], ["M9", 114.500, 229.753], ["M9", 109.500, 219.087], ["M9", 109.500, 224.420], ["M9", 109.500, 229.753], ["M9", 119.500, 319.087], ["M9", 119.500, 324.420], ["M9", 119.500, 329.753], ["M9", 114.500, 319.087], ["M9", 114.500, 324.420], ["M9", 114.500, 329.753], ["M9", 109.500, 319.087], ["M9", 109.500, 324.420], ["M9", 109.500, 329.753], ["M9", 169.500, 69.087], ["M9", 169.500, 74.420], ["M9", 169.500, 79.753], ["M9", 164.500, 69.087], ["M9", 164.500, 74.420], ["M9", 164.500, 79.753], ["M9", 159.500, 69.087], ["M9", 159.500, 74.420], ["M9", 159.500, 79.753], ["M9", 169.500, 169.087], ["M9", 169.500, 174.420], ["M9", 169.500, 179.753], ["M9", 164.500, 169.087], ["M9", 164.500, 174.420], ["M9", 164.500, 179.753], ["M9", 159.500, 169.087], ["M9", 159.500, 174.420], ["M9", 159.500, 179.753], ["M9", 169.500, 269.087], ["M9", 169.500, 274.420], ["M9", 169.500, 279.753], ["M9", 164.500, 269.087], ["M9", 164.500, 274.420], ["M9", 164.500, 279.753], ["M9", 159.500, 269.087], ["M9", 159.500, 274.420], ["M9", 159.500, 279.753], ["M9", 219.500, 19.087], ["M9", 219.500, 24.420], ["M9", 219.500, 29.753], ["M9", 214.500, 19.087], ["M9", 214.500, 24.420], ["M9", 214.500, 29.753], ["M9", 209.500, 19.087], ["M9", 209.500, 24.420], ["M9", 209.500, 29.753], ["M9", 219.500, 119.087], ["M9", 219.500, 124.420], ["M9", 219.500, 129.753], ["M9", 214.500, 119.087], ["M9", 214.500, 124.420], ["M9", 214.500, 129.753], ["M9", 209.500, 119.087], ["M9", 209.500, 124.420], ["M9", 209.500, 129.753], ["M9", 219.500, 219.087], ["M9", 219.500, 224.420], ["M9", 219.500, 229.753], ["M9", 214.500, 219.087], ["M9", 214.500, 224.420], ["M9", 214.500, 229.753], ["M9", 209.500, 219.087], ["M9", 209.500, 224.420], ["M9", 209.500, 229.753], ["M9", 219.500, 319.087], ["M9", 219.500, 324.420], ["M9", 219.500, 329.753], ["M9", 214.500, 319.087], ["M9", 214.500, 324.420], ["M9", 214.500, 329.753], ["M9", 209.500, 319.087], ["M9", 209.500, 324.420], ["M9", 209.500, 329.753], ["M9", 269.500, 69.087], ["M9", 269.500, 74.420], ["M9", 269.500, 79.753], ["M9", 264.500, 69.087], ["M9", 264.500, 74.420], ["M9", 264.500, 79.753], ["M9", 259.500, 69.087], ["M9", 259.500, 74.420], ["M9", 259.500, 79.753], ["M9", 269.500, 169.087], ["M9", 269.500, 174.420], ["M9", 269.500, 179.753], ["M9", 264.500, 169.087], ["M9", 264.500, 174.420], ["M9", 264.500, 179.753], ["M9", 259.500, 169.087], ["M9", 259.500, 174.420], ["M9", 259.500, 179.753], ["M9", 269.500, 269.087], ["M9", 269.500, 274.420], ["M9", 269.500, 279.753], ["M9", 264.500, 269.087], ["M9", 264.500, 274.420], ["M9", 264.500, 279.753], ["M9", 259.500, 269.087], ["M9", 259.500, 274.420], ["M9", 259.500, 279.753], ["M9", 319.500, 19.087], ["M9", 319.500, 24.420], ["M9", 319.500, 29.753], ["M9", 314.500, 19.087], ["M9", 314.500, 24.420], ["M9", 314.500, 29.753], ["M9", 309.500, 19.087], ["M9", 309.500, 24.420], ["M9", 309.500, 29.753], ["M9", 319.500, 119.087], ["M9", 319.500, 124.420], ["M9", 319.500, 129.753], ["M9", 314.500, 119.087], ["M9", 314.500, 124.420], ["M9", 314.500, 129.753], ["M9", 309.500, 119.087], ["M9", 309.500, 124.420], ["M9", 309.500, 129.753], ["M9", 319.500, 219.087], ["M9", 319.500, 224.420], ["M9", 319.500, 229.753], ["M9", 314.500, 219.087], ["M9", 314.500, 224.420], ["M9", 314.500, 229.753], ["M9", 309.500, 219.087], ["M9", 309.500, 224.420], ["M9", 309.500, 229.753], ["M9", 319.500, 319.087], ["M9", 319.500, 324.420], ["M9", 319.500, 329.753], ["M9", 314.500, 319.087], ["M9", 314.500, 324.420], ["M9", 314.500, 329.753], ["M9", 309.500, 319.087], ["M9", 309.500, 324.420], ["M9", 309.500, 329.753]]
sources.VSS = [["M9", 22.000, 69.087], ["M9", 22.000, 74.420], ["M9", 22.000, 79.753], ["M9", 17.000, 69.087], ["M9", 17.000, 74.420], ["M9", 17.000, 79.753], ["M9", 12.000, 69.087], ["M9", 12.000, 74.420], ["M9", 12.000, 79.753], ["M9", 22.000, 169.087], ["M9", 22.000, 174.420], ["M9", 22.000, 179.753], ["M9", 17.000, 169.087], ["M9", 17.000, 174.420], ["M9", 17.000, 179.753], ["M9", 12.000, 169.087], ["M9", 12.000, 174.420], ["M9", 12.000, 179.753], ["M9", 22.000, 269.087], ["M9", 22.000, 274.420], ["M9", 22.000, 279.753], ["M9", 17.000, 269.087], ["M9", 17.000, 274.420], ["M9", 17.000, 279.753], ["M9", 12.000, 269.087], ["M9", 12.000, 274.420], ["M9", 12.000, 279.753], ["M9", 72.000, 19.087], ["M9", 72.000, 24.420], ["M9", 72.000, 29.753], ["M9", 67.000, 19.087], ["M9", 67.000, 24.420], ["M9", 67.000, 29.753], ["M9", 62.000, 19.087], ["M9", 62.000, 24.420], ["M9", 62.000, 29.753], ["M9", 72.000, 119.087], ["M9", 72.000, 124.420], ["M9", 72.000, 129.753], ["M9", 67.000, 119.087], ["M9", 67.000, 124.420], ["M9", 67.000, 129.753], ["M9", 62.000, 119.087], ["M9", 62.000, 124.420], ["M9", 62.000, 129.753], ["M9", 72.000, 219.087], ["M9", 72.000, 224.420], ["M9", 72.000, 229.753], ["M9", 67.000, 219.087], ["M9", 67.000, 224.420], ["M9", 67.000, 229.753], ["M9", 62.000, 219.087], ["M9", 62.000, 224.420], ["M9", 62.000, 229.753], ["M9", 72.000, 319.087], ["M9", 72.000, 324.420], ["M9", 72.000, 329.753], ["M9", 67.000, 319.087], ["M9", 67.000, 324.420], ["M9", 67.000, 329.753], ["M9", 62.000, 319.087], ["M9", 62.000, 324.420], ["M9", 62.000, 329.753], ["M9", 122.000, 69.087], ["M9", 122.000, 74.420], ["M9", 122.000, 79.753], ["M9", 117.000, 69.087], ["M9", 117.000, 74.420], ["M9", 117.000, 79.753], ["M9", 112.000, 69.087], ["M9", 112.000, 74.420], ["M9", 112.000, 79.753], ["M9", 122.000, 169.087], ["M9", 122.000, 174.420], ["M9", 122.000, 179.753], ["M9", 117.000, 169.087], ["M9", 117.000, 174.420], ["M9", 117.000, 179.753], ["M9", 112.000, 169.087], ["M9", 112.000, 174.420], ["M9", 112.000, 179.753], ["M9", 122.000, 269.087], ["M9", 122.000, 274.420], ["M9", 122.000, 279.753], ["M9", 117.000, 269.087], ["M9", 117.000, 274.420], ["M9", 117.000, 279.753], ["M9", 112.000, 269.087], ["M9", 112.000, 274.420], ["M9", 112.000, 279.753], ["M9", 172.000, 19.087], ["M9", 172.000, 24.420], ["M9", 172.000, 29.753], ["M9", 167.000, 19.087], ["M9", 167.000, 24.420], ["M9", 167.000, 29.753], ["M9", 162.000, 19.087], ["M9", 162.000, 24.420], ["M9", 162.000, 29.753], ["M9", 172.000, 119.087], ["M9", 172.000, 124.420], ["M9", 172.000, 129.753], ["M9", 167.000, 119.087], ["M9", 167.000, 124.420], ["M9", 167.000, 129.753], ["M9", 162.000, 119.087], ["M9", 162.000, 124.420], ["M9", 162.000, 129.753], ["M9", 172.000, 219.087], ["M9", 172.000, 224.420], ["M9", 172.000, 229.753], ["M9", 167.000, 219.087], ["M9", 167.000, 224.420], ["M9", 167.000, 229.753], ["M9", 162.000, 219.087], ["M9", 162.000, 224.420], ["M9", 162.000, 229.753], ["M9", 172.000, 319.087], ["M9", 172.000, 324.420], ["M9", 172.000, 329.753], ["M9", 167.000, 319.087], ["M9", 167.000, 324.420], ["M9", 167.000, 329.753], ["M9", 162.000, 319.087], ["M9", 162.000, 324.420], ["M9", 162.000, 329.753], ["M9", 222.000, 69.087], ["M9", 222.000, 74.420], ["M9", 222.000, 79.753], ["M9", 217.000, 69.087], ["M9", 217.000, 74.420], ["M9", 217.000, 79.753], ["M9", 212.000, 69.087], ["M9", 212.000, 74.420], ["M9", 212.000, 79.753], ["M9", 222.000, 169.087], ["M9", 222.000, 174.420], ["M9", 222.000, 179.753], ["M9", 217.000, 169.087], ["M9", 217.000, 174.420], ["M9", 217.000, 179.753], ["M9", 212.000, 169.087], ["M9", 212.000, 174.420], ["M9", 212.000, 179.753], ["M9", 222.000, 269.087], ["M9", 222.000, 274.420], ["M9", 222.000, 279.753], ["M9", 217.000, 269.087], ["M9", 217.000, 274.420], ["M9", 217.000, 279.753], ["M9", 212.000, 269.087], ["M9", 212.000, 274.420], ["M9", 212.000, 279.753], ["M9", 272.000, 19.087], ["M9", 272.000, 24.420], ["M9", 272.000, 29.753], ["M9", 267.000, 19.087], ["M9", 267.000, 24.420], ["M9", 267.000, 29.753], ["M9", 262.000, 19.087], ["M9", 262.000, 24.420], ["M9", 262.000, 29.753], ["M9", 272.000, 119.087], ["M9", 272.000, 124.420], ["M9", 272.000, 129.753], ["M9", 267.000, 119.087], ["M9", 267.000, 124.420], ["M9", 267.000, 129.753], ["M9", 262.000, 119.087], ["M9", 262.000, 124.420], ["M9", 262.000, 129.753], ["M9", 272.000, 219.087], ["M9", 272.000, 224.420], ["M9", 272.000, 229.753], ["M9", 267.000, 219.087], ["M9", 267.000, 224.420], ["M9", 267.000, 229.753], ["M9", 262.000, 219.087], ["M9", 262.000, 224.420], ["M9", 262.000, 229.753], ["M9", 272.000, 319.087], ["M9", 272.000, 324.420], ["M9", 272.000, 329.753], ["M9", 267.000, 319.087], ["M9", 267.000, 324.420], ["M9", 267.000, 329.753], ["M9", 262.000, 319.087], ["M9", 262.000, 324.420], ["M9", 262.000, 329.753], ["M9", 322.000, 69.087], ["M9", 322.000, 74.420], ["M9", 322.000, 79.753], ["M9", 317.000, 69.087], ["M9", 317.000, 74.420], ["M9", 317.000, 79.753], ["M9", 312.000, 69.087], ["M9", 312.000, 74.420], ["M9", 312.000, 79.753], ["M9", 322.000, 169.087], ["M9", 322.000, 174.420], ["M9", 322.000, 179.753], ["M9", 317.000, 169.087], ["M9", 317.000, 174.420], ["M9", 317.000, 179.753], ["M9", 312.000, 169.087], ["M9", 312.000, 174.420], ["M9", 312.000, 179.753], ["M9", 322.000, 269.087], ["M9", 322.000, 274.420], ["M9", 322.000, 279.753], ["M9", 317.000, 269.087], ["M9", 317.000, 274.420], ["M9", 317.000, 279.753], ["M9", 312.000, 269.087], ["M9", 312.000, 274.420], ["M9", 312.000, 279.753]]

# AHB-Lite inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a word slave with zero wait states treats NONSEQ and SEQ alike, so htrans[0] is unused, and every register is 24 bits or fewer, so hwdata[31:24] is reserved"
