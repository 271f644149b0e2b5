# The top's layout and the project's own settings, shared by both speed
# grades' configurations (fp_top at 1.125 GHz, fp_top_g1250 at 1.25 GHz),
# which judge the same layout (specification, Speed grades).
patience = 4

[files]
synth = "build/fp_top/1_synth.v"
def = "build/fp_top/6_final.def"
gds = "build/fp_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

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
# ones: the AHB-Lite reset on the fabric clock, scan in the shift mode, and
# every group in the shift mode at the functional figures. Scan's budget in
# the functional mode follows the period and stands in each grade's file.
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

# bump points on M9: 7 x 6 bumps at a 50 um pitch, three points on the M9
# straps under each 16 um pad, written by the top's floorplan and copied here
# by flow/top/power_sources.py (make top-power-sources)
[power]
sources.VDD = [["M9", 19.500, 18.437], ["M9", 19.500, 23.770], ["M9", 19.500, 29.103], ["M9", 14.500, 18.437], ["M9", 14.500, 23.770], ["M9", 14.500, 29.103], ["M9", 9.500, 18.437], ["M9", 9.500, 23.770], ["M9", 9.500, 29.103], ["M9", 19.500, 118.437], ["M9", 19.500, 123.770], ["M9", 19.500, 129.103], ["M9", 14.500, 118.437], ["M9", 14.500, 123.770], ["M9", 14.500, 129.103], ["M9", 9.500, 118.437], ["M9", 9.500, 123.770], ["M9", 9.500, 129.103], ["M9", 19.500, 218.437], ["M9", 19.500, 223.770], ["M9", 19.500, 229.103], ["M9", 14.500, 218.437], ["M9", 14.500, 223.770], ["M9", 14.500, 229.103], ["M9", 9.500, 218.437], ["M9", 9.500, 223.770], ["M9", 9.500, 229.103], ["M9", 69.500, 68.437], ["M9", 69.500, 73.770], ["M9", 69.500, 79.103], ["M9", 64.500, 68.437], ["M9", 64.500, 73.770], ["M9", 64.500, 79.103], ["M9", 59.500, 68.437], ["M9", 59.500, 73.770], ["M9", 59.500, 79.103], ["M9", 69.500, 168.437], ["M9", 69.500, 173.770], ["M9", 69.500, 179.103], ["M9", 64.500, 168.437], ["M9", 64.500, 173.770], ["M9", 64.500, 179.103], ["M9", 59.500, 168.437], ["M9", 59.500, 173.770], ["M9", 59.500, 179.103], ["M9", 69.500, 268.437], ["M9", 69.500, 273.770], ["M9", 69.500, 279.103], ["M9", 64.500, 268.437], ["M9", 64.500, 273.770], ["M9", 64.500, 279.103], ["M9", 59.500, 268.437], ["M9", 59.500, 273.770], ["M9", 59.500, 279.103], ["M9", 119.500, 18.437], ["M9", 119.500, 23.770], ["M9", 119.500, 29.103], ["M9", 114.500, 18.437], ["M9", 114.500, 23.770], ["M9", 114.500, 29.103], ["M9", 109.500, 18.437], ["M9", 109.500, 23.770], ["M9", 109.500, 29.103], ["M9", 119.500, 118.437], ["M9", 119.500, 123.770], ["M9", 119.500, 129.103], ["M9", 114.500, 118.437], ["M9", 114.500, 123.770], ["M9", 114.500, 129.103], ["M9", 109.500, 118.437], ["M9", 109.500, 123.770], ["M9", 109.500, 129.103], ["M9", 119.500, 218.437], ["M9", 119.500, 223.770], ["M9", 119.500, 229.103], ["M9", 114.500, 218.437], ["M9", 114.500, 223.770], ["M9", 114.500, 229.103], ["M9", 109.500, 218.437], ["M9", 109.500, 223.770], ["M9", 109.500, 229.103], ["M9", 169.500, 68.437], ["M9", 169.500, 73.770], ["M9", 169.500, 79.103], ["M9", 164.500, 68.437], ["M9", 164.500, 73.770], ["M9", 164.500, 79.103], ["M9", 159.500, 68.437], ["M9", 159.500, 73.770], ["M9", 159.500, 79.103], ["M9", 169.500, 168.437], ["M9", 169.500, 173.770], ["M9", 169.500, 179.103], ["M9", 164.500, 168.437], ["M9", 164.500, 173.770], ["M9", 164.500, 179.103], ["M9", 159.500, 168.437], ["M9", 159.500, 173.770], ["M9", 159.500, 179.103], ["M9", 169.500, 268.437], ["M9", 169.500, 273.770], ["M9", 169.500, 279.103], ["M9", 164.500, 268.437], ["M9", 164.500, 273.770], ["M9", 164.500, 279.103], ["M9", 159.500, 268.437], ["M9", 159.500, 273.770], ["M9", 159.500, 279.103], ["M9", 219.500, 18.437], ["M9", 219.500, 23.770], ["M9", 219.500, 29.103], ["M9", 214.500, 18.437], ["M9", 214.500, 23.770], ["M9", 214.500, 29.103], ["M9", 209.500, 18.437], ["M9", 209.500, 23.770], ["M9", 209.500, 29.103], ["M9", 219.500, 118.437], ["M9", 219.500, 123.770], ["M9", 219.500, 129.103], ["M9", 214.500, 118.437], ["M9", 214.500, 123.770], ["M9", 214.500, 129.103], ["M9", 209.500, 118.437], ["M9", 209.500, 123.770], ["M9", 209.500, 129.103], ["M9", 219.500, 218.437], ["M9", 219.500, 223.770], ["M9", 219.500, 229.103], ["M9", 214.500, 218.437], ["M9", 214.500, 223.770], ["M9", 214.500, 229.103], ["M9", 209.500, 218.437], ["M9", 209.500, 223.770], ["M9", 209.500, 229.103], ["M9", 269.500, 68.437], ["M9", 269.500, 73.770], ["M9", 269.500, 79.103], ["M9", 264.500, 68.437], ["M9", 264.500, 73.770], ["M9", 264.500, 79.103], ["M9", 259.500, 68.437], ["M9", 259.500, 73.770], ["M9", 259.500, 79.103], ["M9", 269.500, 168.437], ["M9", 269.500, 173.770], ["M9", 269.500, 179.103], ["M9", 264.500, 168.437], ["M9", 264.500, 173.770], ["M9", 264.500, 179.103], ["M9", 259.500, 168.437], ["M9", 259.500, 173.770], ["M9", 259.500, 179.103], ["M9", 269.500, 268.437], ["M9", 269.500, 273.770], ["M9", 269.500, 279.103], ["M9", 264.500, 268.437], ["M9", 264.500, 273.770], ["M9", 264.500, 279.103], ["M9", 259.500, 268.437], ["M9", 259.500, 273.770], ["M9", 259.500, 279.103], ["M9", 319.500, 18.437], ["M9", 319.500, 23.770], ["M9", 319.500, 29.103], ["M9", 314.500, 18.437], ["M9", 314.500, 23.770], ["M9", 314.500, 29.103], ["M9", 309.500, 18.437], ["M9", 309.500, 23.770], ["M9", 309.500, 29.103], ["M9", 319.500, 118.437], ["M9", 319.500, 123.770], ["M9", 319.500, 129.103], ["M9", 314.500, 118.437], ["M9", 314.500, 123.770], ["M9", 314.500, 129.103], ["M9", 309.500, 118.437], ["M9", 309.500, 123.770], ["M9", 309.500, 129.103], ["M9", 319.500, 218.437], ["M9", 319.500, 223.770], ["M9", 319.500, 229.103], ["M9", 314.500, 218.437], ["M9", 314.500, 223.770], ["M9", 314.500, 229.103], ["M9", 309.500, 218.437], ["M9", 309.500, 223.770], ["M9", 309.500, 229.103]]
sources.VSS = [["M9", 22.000, 68.437], ["M9", 22.000, 73.770], ["M9", 22.000, 79.103], ["M9", 17.000, 68.437], ["M9", 17.000, 73.770], ["M9", 17.000, 79.103], ["M9", 12.000, 68.437], ["M9", 12.000, 73.770], ["M9", 12.000, 79.103], ["M9", 22.000, 168.437], ["M9", 22.000, 173.770], ["M9", 22.000, 179.103], ["M9", 17.000, 168.437], ["M9", 17.000, 173.770], ["M9", 17.000, 179.103], ["M9", 12.000, 168.437], ["M9", 12.000, 173.770], ["M9", 12.000, 179.103], ["M9", 22.000, 268.437], ["M9", 22.000, 273.770], ["M9", 22.000, 279.103], ["M9", 17.000, 268.437], ["M9", 17.000, 273.770], ["M9", 17.000, 279.103], ["M9", 12.000, 268.437], ["M9", 12.000, 273.770], ["M9", 12.000, 279.103], ["M9", 72.000, 18.437], ["M9", 72.000, 23.770], ["M9", 72.000, 29.103], ["M9", 67.000, 18.437], ["M9", 67.000, 23.770], ["M9", 67.000, 29.103], ["M9", 62.000, 18.437], ["M9", 62.000, 23.770], ["M9", 62.000, 29.103], ["M9", 72.000, 118.437], ["M9", 72.000, 123.770], ["M9", 72.000, 129.103], ["M9", 67.000, 118.437], ["M9", 67.000, 123.770], ["M9", 67.000, 129.103], ["M9", 62.000, 118.437], ["M9", 62.000, 123.770], ["M9", 62.000, 129.103], ["M9", 72.000, 218.437], ["M9", 72.000, 223.770], ["M9", 72.000, 229.103], ["M9", 67.000, 218.437], ["M9", 67.000, 223.770], ["M9", 67.000, 229.103], ["M9", 62.000, 218.437], ["M9", 62.000, 223.770], ["M9", 62.000, 229.103], ["M9", 122.000, 68.437], ["M9", 122.000, 73.770], ["M9", 122.000, 79.103], ["M9", 117.000, 68.437], ["M9", 117.000, 73.770], ["M9", 117.000, 79.103], ["M9", 112.000, 68.437], ["M9", 112.000, 73.770], ["M9", 112.000, 79.103], ["M9", 122.000, 168.437], ["M9", 122.000, 173.770], ["M9", 122.000, 179.103], ["M9", 117.000, 168.437], ["M9", 117.000, 173.770], ["M9", 117.000, 179.103], ["M9", 112.000, 168.437], ["M9", 112.000, 173.770], ["M9", 112.000, 179.103], ["M9", 122.000, 268.437], ["M9", 122.000, 273.770], ["M9", 122.000, 279.103], ["M9", 117.000, 268.437], ["M9", 117.000, 273.770], ["M9", 117.000, 279.103], ["M9", 112.000, 268.437], ["M9", 112.000, 273.770], ["M9", 112.000, 279.103], ["M9", 172.000, 18.437], ["M9", 172.000, 23.770], ["M9", 172.000, 29.103], ["M9", 167.000, 18.437], ["M9", 167.000, 23.770], ["M9", 167.000, 29.103], ["M9", 162.000, 18.437], ["M9", 162.000, 23.770], ["M9", 162.000, 29.103], ["M9", 172.000, 118.437], ["M9", 172.000, 123.770], ["M9", 172.000, 129.103], ["M9", 167.000, 118.437], ["M9", 167.000, 123.770], ["M9", 167.000, 129.103], ["M9", 162.000, 118.437], ["M9", 162.000, 123.770], ["M9", 162.000, 129.103], ["M9", 172.000, 218.437], ["M9", 172.000, 223.770], ["M9", 172.000, 229.103], ["M9", 167.000, 218.437], ["M9", 167.000, 223.770], ["M9", 167.000, 229.103], ["M9", 162.000, 218.437], ["M9", 162.000, 223.770], ["M9", 162.000, 229.103], ["M9", 222.000, 68.437], ["M9", 222.000, 73.770], ["M9", 222.000, 79.103], ["M9", 217.000, 68.437], ["M9", 217.000, 73.770], ["M9", 217.000, 79.103], ["M9", 212.000, 68.437], ["M9", 212.000, 73.770], ["M9", 212.000, 79.103], ["M9", 222.000, 168.437], ["M9", 222.000, 173.770], ["M9", 222.000, 179.103], ["M9", 217.000, 168.437], ["M9", 217.000, 173.770], ["M9", 217.000, 179.103], ["M9", 212.000, 168.437], ["M9", 212.000, 173.770], ["M9", 212.000, 179.103], ["M9", 222.000, 268.437], ["M9", 222.000, 273.770], ["M9", 222.000, 279.103], ["M9", 217.000, 268.437], ["M9", 217.000, 273.770], ["M9", 217.000, 279.103], ["M9", 212.000, 268.437], ["M9", 212.000, 273.770], ["M9", 212.000, 279.103], ["M9", 272.000, 18.437], ["M9", 272.000, 23.770], ["M9", 272.000, 29.103], ["M9", 267.000, 18.437], ["M9", 267.000, 23.770], ["M9", 267.000, 29.103], ["M9", 262.000, 18.437], ["M9", 262.000, 23.770], ["M9", 262.000, 29.103], ["M9", 272.000, 118.437], ["M9", 272.000, 123.770], ["M9", 272.000, 129.103], ["M9", 267.000, 118.437], ["M9", 267.000, 123.770], ["M9", 267.000, 129.103], ["M9", 262.000, 118.437], ["M9", 262.000, 123.770], ["M9", 262.000, 129.103], ["M9", 272.000, 218.437], ["M9", 272.000, 223.770], ["M9", 272.000, 229.103], ["M9", 267.000, 218.437], ["M9", 267.000, 223.770], ["M9", 267.000, 229.103], ["M9", 262.000, 218.437], ["M9", 262.000, 223.770], ["M9", 262.000, 229.103], ["M9", 322.000, 68.437], ["M9", 322.000, 73.770], ["M9", 322.000, 79.103], ["M9", 317.000, 68.437], ["M9", 317.000, 73.770], ["M9", 317.000, 79.103], ["M9", 312.000, 68.437], ["M9", 312.000, 73.770], ["M9", 312.000, 79.103], ["M9", 322.000, 168.437], ["M9", 322.000, 173.770], ["M9", 322.000, 179.103], ["M9", 317.000, 168.437], ["M9", 317.000, 173.770], ["M9", 317.000, 179.103], ["M9", 312.000, 168.437], ["M9", 312.000, 173.770], ["M9", 312.000, 179.103], ["M9", 322.000, 268.437], ["M9", 322.000, 273.770], ["M9", 322.000, 279.103], ["M9", 317.000, 268.437], ["M9", 317.000, 273.770], ["M9", 317.000, 279.103], ["M9", 312.000, 268.437], ["M9", 312.000, 273.770], ["M9", 312.000, 279.103]]

# AHB-Lite inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a word slave with zero wait states treats NONSEQ and SEQ alike, so htrans[0] is unused, and every register is 24 bits or fewer, so hwdata[31:24] is reserved"
