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
sources.VDD = [["M9", 19.500, 29.507], ["M9", 19.500, 34.840], ["M9", 19.500, 40.173], ["M9", 14.500, 29.507], ["M9", 14.500, 34.840], ["M9", 14.500, 40.173], ["M9", 9.500, 29.507], ["M9", 9.500, 34.840], ["M9", 9.500, 40.173], ["M9", 19.500, 129.507], ["M9", 19.500, 134.840], ["M9", 19.500, 140.173], ["M9", 14.500, 129.507], ["M9", 14.500, 134.840], ["M9", 14.500, 140.173], ["M9", 9.500, 129.507], ["M9", 9.500, 134.840], ["M9", 9.500, 140.173], ["M9", 19.500, 229.507], ["M9", 19.500, 234.840], ["M9", 19.500, 240.173], ["M9", 14.500, 229.507], ["M9", 14.500, 234.840], ["M9", 14.500, 240.173], ["M9", 9.500, 229.507], ["M9", 9.500, 234.840], ["M9", 9.500, 240.173], ["M9", 69.500, 79.507], ["M9", 69.500, 84.840], ["M9", 69.500, 90.173], ["M9", 64.500, 79.507], ["M9", 64.500, 84.840], ["M9", 64.500, 90.173], ["M9", 59.500, 79.507], ["M9", 59.500, 84.840], ["M9", 59.500, 90.173], ["M9", 69.500, 179.507], ["M9", 69.500, 184.840], ["M9", 69.500, 190.173], ["M9", 64.500, 179.507], ["M9", 64.500, 184.840], ["M9", 64.500, 190.173], ["M9", 59.500, 179.507], ["M9", 59.500, 184.840], ["M9", 59.500, 190.173], ["M9", 69.500, 279.507], ["M9", 69.500, 284.840], ["M9", 69.500, 290.173], ["M9", 64.500, 279.507], ["M9", 64.500, 284.840], ["M9", 64.500, 290.173], ["M9", 59.500, 279.507], ["M9", 59.500, 284.840], ["M9", 59.500, 290.173], ["M9", 119.500, 29.507], ["M9", 119.500, 34.840], ["M9", 119.500, 40.173], ["M9", 114.500, 29.507], ["M9", 114.500, 34.840], ["M9", 114.500, 40.173], ["M9", 109.500, 29.507], ["M9", 109.500, 34.840], ["M9", 109.500, 40.173], ["M9", 119.500, 129.507], ["M9", 119.500, 134.840], ["M9", 119.500, 140.173], ["M9", 114.500, 129.507], ["M9", 114.500, 134.840], ["M9", 114.500, 140.173], ["M9", 109.500, 129.507], ["M9", 109.500, 134.840], ["M9", 109.500, 140.173], ["M9", 119.500, 229.507], ["M9", 119.500, 234.840], ["M9", 119.500, 240.173], ["M9", 114.500, 229.507], ["M9", 114.500, 234.840], ["M9", 114.500, 240.173], ["M9", 109.500, 229.507], ["M9", 109.500, 234.840], ["M9", 109.500, 240.173], ["M9", 169.500, 79.507], ["M9", 169.500, 84.840], ["M9", 169.500, 90.173], ["M9", 164.500, 79.507], ["M9", 164.500, 84.840], ["M9", 164.500, 90.173], ["M9", 159.500, 79.507], ["M9", 159.500, 84.840], ["M9", 159.500, 90.173], ["M9", 169.500, 179.507], ["M9", 169.500, 184.840], ["M9", 169.500, 190.173], ["M9", 164.500, 179.507], ["M9", 164.500, 184.840], ["M9", 164.500, 190.173], ["M9", 159.500, 179.507], ["M9", 159.500, 184.840], ["M9", 159.500, 190.173], ["M9", 169.500, 279.507], ["M9", 169.500, 284.840], ["M9", 169.500, 290.173], ["M9", 164.500, 279.507], ["M9", 164.500, 284.840], ["M9", 164.500, 290.173], ["M9", 159.500, 279.507], ["M9", 159.500, 284.840], ["M9", 159.500, 290.173], ["M9", 219.500, 29.507], ["M9", 219.500, 34.840], ["M9", 219.500, 40.173], ["M9", 214.500, 29.507], ["M9", 214.500, 34.840], ["M9", 214.500, 40.173], ["M9", 209.500, 29.507], ["M9", 209.500, 34.840], ["M9", 209.500, 40.173], ["M9", 219.500, 129.507], ["M9", 219.500, 134.840], ["M9", 219.500, 140.173], ["M9", 214.500, 129.507], ["M9", 214.500, 134.840], ["M9", 214.500, 140.173], ["M9", 209.500, 129.507], ["M9", 209.500, 134.840], ["M9", 209.500, 140.173], ["M9", 219.500, 229.507], ["M9", 219.500, 234.840], ["M9", 219.500, 240.173], ["M9", 214.500, 229.507], ["M9", 214.500, 234.840], ["M9", 214.500, 240.173], ["M9", 209.500, 229.507], ["M9", 209.500, 234.840], ["M9", 209.500, 240.173], ["M9", 269.500, 79.507], ["M9", 269.500, 84.840], ["M9", 269.500, 90.173], ["M9", 264.500, 79.507], ["M9", 264.500, 84.840], ["M9", 264.500, 90.173], ["M9", 259.500, 79.507], ["M9", 259.500, 84.840], ["M9", 259.500, 90.173], ["M9", 269.500, 179.507], ["M9", 269.500, 184.840], ["M9", 269.500, 190.173], ["M9", 264.500, 179.507], ["M9", 264.500, 184.840], ["M9", 264.500, 190.173], ["M9", 259.500, 179.507], ["M9", 259.500, 184.840], ["M9", 259.500, 190.173], ["M9", 269.500, 279.507], ["M9", 269.500, 284.840], ["M9", 269.500, 290.173], ["M9", 264.500, 279.507], ["M9", 264.500, 284.840], ["M9", 264.500, 290.173], ["M9", 259.500, 279.507], ["M9", 259.500, 284.840], ["M9", 259.500, 290.173], ["M9", 319.500, 29.507], ["M9", 319.500, 34.840], ["M9", 319.500, 40.173], ["M9", 314.500, 29.507], ["M9", 314.500, 34.840], ["M9", 314.500, 40.173], ["M9", 309.500, 29.507], ["M9", 309.500, 34.840], ["M9", 309.500, 40.173], ["M9", 319.500, 129.507], ["M9", 319.500, 134.840], ["M9", 319.500, 140.173], ["M9", 314.500, 129.507], ["M9", 314.500, 134.840], ["M9", 314.500, 140.173], ["M9", 309.500, 129.507], ["M9", 309.500, 134.840], ["M9", 309.500, 140.173], ["M9", 319.500, 229.507], ["M9", 319.500, 234.840], ["M9", 319.500, 240.173], ["M9", 314.500, 229.507], ["M9", 314.500, 234.840], ["M9", 314.500, 240.173], ["M9", 309.500, 229.507], ["M9", 309.500, 234.840], ["M9", 309.500, 240.173]]
sources.VSS = [["M9", 22.000, 79.507], ["M9", 22.000, 84.840], ["M9", 22.000, 90.173], ["M9", 17.000, 79.507], ["M9", 17.000, 84.840], ["M9", 17.000, 90.173], ["M9", 12.000, 79.507], ["M9", 12.000, 84.840], ["M9", 12.000, 90.173], ["M9", 22.000, 179.507], ["M9", 22.000, 184.840], ["M9", 22.000, 190.173], ["M9", 17.000, 179.507], ["M9", 17.000, 184.840], ["M9", 17.000, 190.173], ["M9", 12.000, 179.507], ["M9", 12.000, 184.840], ["M9", 12.000, 190.173], ["M9", 22.000, 279.507], ["M9", 22.000, 284.840], ["M9", 22.000, 290.173], ["M9", 17.000, 279.507], ["M9", 17.000, 284.840], ["M9", 17.000, 290.173], ["M9", 12.000, 279.507], ["M9", 12.000, 284.840], ["M9", 12.000, 290.173], ["M9", 72.000, 29.507], ["M9", 72.000, 34.840], ["M9", 72.000, 40.173], ["M9", 67.000, 29.507], ["M9", 67.000, 34.840], ["M9", 67.000, 40.173], ["M9", 62.000, 29.507], ["M9", 62.000, 34.840], ["M9", 62.000, 40.173], ["M9", 72.000, 129.507], ["M9", 72.000, 134.840], ["M9", 72.000, 140.173], ["M9", 67.000, 129.507], ["M9", 67.000, 134.840], ["M9", 67.000, 140.173], ["M9", 62.000, 129.507], ["M9", 62.000, 134.840], ["M9", 62.000, 140.173], ["M9", 72.000, 229.507], ["M9", 72.000, 234.840], ["M9", 72.000, 240.173], ["M9", 67.000, 229.507], ["M9", 67.000, 234.840], ["M9", 67.000, 240.173], ["M9", 62.000, 229.507], ["M9", 62.000, 234.840], ["M9", 62.000, 240.173], ["M9", 122.000, 79.507], ["M9", 122.000, 84.840], ["M9", 122.000, 90.173], ["M9", 117.000, 79.507], ["M9", 117.000, 84.840], ["M9", 117.000, 90.173], ["M9", 112.000, 79.507], ["M9", 112.000, 84.840], ["M9", 112.000, 90.173], ["M9", 122.000, 179.507], ["M9", 122.000, 184.840], ["M9", 122.000, 190.173], ["M9", 117.000, 179.507], ["M9", 117.000, 184.840], ["M9", 117.000, 190.173], ["M9", 112.000, 179.507], ["M9", 112.000, 184.840], ["M9", 112.000, 190.173], ["M9", 122.000, 279.507], ["M9", 122.000, 284.840], ["M9", 122.000, 290.173], ["M9", 117.000, 279.507], ["M9", 117.000, 284.840], ["M9", 117.000, 290.173], ["M9", 112.000, 279.507], ["M9", 112.000, 284.840], ["M9", 112.000, 290.173], ["M9", 172.000, 29.507], ["M9", 172.000, 34.840], ["M9", 172.000, 40.173], ["M9", 167.000, 29.507], ["M9", 167.000, 34.840], ["M9", 167.000, 40.173], ["M9", 162.000, 29.507], ["M9", 162.000, 34.840], ["M9", 162.000, 40.173], ["M9", 172.000, 129.507], ["M9", 172.000, 134.840], ["M9", 172.000, 140.173], ["M9", 167.000, 129.507], ["M9", 167.000, 134.840], ["M9", 167.000, 140.173], ["M9", 162.000, 129.507], ["M9", 162.000, 134.840], ["M9", 162.000, 140.173], ["M9", 172.000, 229.507], ["M9", 172.000, 234.840], ["M9", 172.000, 240.173], ["M9", 167.000, 229.507], ["M9", 167.000, 234.840], ["M9", 167.000, 240.173], ["M9", 162.000, 229.507], ["M9", 162.000, 234.840], ["M9", 162.000, 240.173], ["M9", 222.000, 79.507], ["M9", 222.000, 84.840], ["M9", 222.000, 90.173], ["M9", 217.000, 79.507], ["M9", 217.000, 84.840], ["M9", 217.000, 90.173], ["M9", 212.000, 79.507], ["M9", 212.000, 84.840], ["M9", 212.000, 90.173], ["M9", 222.000, 179.507], ["M9", 222.000, 184.840], ["M9", 222.000, 190.173], ["M9", 217.000, 179.507], ["M9", 217.000, 184.840], ["M9", 217.000, 190.173], ["M9", 212.000, 179.507], ["M9", 212.000, 184.840], ["M9", 212.000, 190.173], ["M9", 222.000, 279.507], ["M9", 222.000, 284.840], ["M9", 222.000, 290.173], ["M9", 217.000, 279.507], ["M9", 217.000, 284.840], ["M9", 217.000, 290.173], ["M9", 212.000, 279.507], ["M9", 212.000, 284.840], ["M9", 212.000, 290.173], ["M9", 272.000, 29.507], ["M9", 272.000, 34.840], ["M9", 272.000, 40.173], ["M9", 267.000, 29.507], ["M9", 267.000, 34.840], ["M9", 267.000, 40.173], ["M9", 262.000, 29.507], ["M9", 262.000, 34.840], ["M9", 262.000, 40.173], ["M9", 272.000, 129.507], ["M9", 272.000, 134.840], ["M9", 272.000, 140.173], ["M9", 267.000, 129.507], ["M9", 267.000, 134.840], ["M9", 267.000, 140.173], ["M9", 262.000, 129.507], ["M9", 262.000, 134.840], ["M9", 262.000, 140.173], ["M9", 272.000, 229.507], ["M9", 272.000, 234.840], ["M9", 272.000, 240.173], ["M9", 267.000, 229.507], ["M9", 267.000, 234.840], ["M9", 267.000, 240.173], ["M9", 262.000, 229.507], ["M9", 262.000, 234.840], ["M9", 262.000, 240.173], ["M9", 322.000, 79.507], ["M9", 322.000, 84.840], ["M9", 322.000, 90.173], ["M9", 317.000, 79.507], ["M9", 317.000, 84.840], ["M9", 317.000, 90.173], ["M9", 312.000, 79.507], ["M9", 312.000, 84.840], ["M9", 312.000, 90.173], ["M9", 322.000, 179.507], ["M9", 322.000, 184.840], ["M9", 322.000, 190.173], ["M9", 317.000, 179.507], ["M9", 317.000, 184.840], ["M9", 317.000, 190.173], ["M9", 312.000, 179.507], ["M9", 312.000, 184.840], ["M9", 312.000, 190.173], ["M9", 322.000, 279.507], ["M9", 322.000, 284.840], ["M9", 322.000, 290.173], ["M9", 317.000, 279.507], ["M9", 317.000, 284.840], ["M9", 317.000, 290.173], ["M9", 312.000, 279.507], ["M9", 312.000, 284.840], ["M9", 312.000, 290.173]]

# AHB-Lite inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a word slave with zero wait states treats NONSEQ and SEQ alike, so htrans[0] is unused, and every register is 24 bits or fewer, so hwdata[31:24] is reserved"
