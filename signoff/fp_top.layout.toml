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
from = ["u_config_bridge.acknowledge", "u_config_bridge.request", "u_sequencer.core_busy_level", "u_sequencer.event_level"]
reason = "the apply handshake's request and acknowledge, the busy level, and the overrun and saturation levels, each held high and then low for 12 core cycles, each through a two-flop synchronizer"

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
sources.VDD = [["M9", 19.500, 19.922], ["M9", 19.500, 25.255], ["M9", 19.500, 30.588], ["M9", 14.500, 19.922], ["M9", 14.500, 25.255], ["M9", 14.500, 30.588], ["M9", 9.500, 19.922], ["M9", 9.500, 25.255], ["M9", 9.500, 30.588], ["M9", 19.500, 119.922], ["M9", 19.500, 125.255], ["M9", 19.500, 130.588], ["M9", 14.500, 119.922], ["M9", 14.500, 125.255], ["M9", 14.500, 130.588], ["M9", 9.500, 119.922], ["M9", 9.500, 125.255], ["M9", 9.500, 130.588], ["M9", 19.500, 219.922], ["M9", 19.500, 225.255], ["M9", 19.500, 230.588], ["M9", 14.500, 219.922], ["M9", 14.500, 225.255], ["M9", 14.500, 230.588], ["M9", 9.500, 219.922], ["M9", 9.500, 225.255], ["M9", 9.500, 230.588], ["M9", 69.500, 69.922], ["M9", 69.500, 75.255], ["M9", 69.500, 80.588], ["M9", 64.500, 69.922], ["M9", 64.500, 75.255], ["M9", 64.500, 80.588], ["M9", 59.500, 69.922], ["M9", 59.500, 75.255], ["M9", 59.500, 80.588], ["M9", 69.500, 169.922], ["M9", 69.500, 175.255], ["M9", 69.500, 180.588], ["M9", 64.500, 169.922], ["M9", 64.500, 175.255], ["M9", 64.500, 180.588], ["M9", 59.500, 169.922], ["M9", 59.500, 175.255], ["M9", 59.500, 180.588], ["M9", 69.500, 269.922], ["M9", 69.500, 275.255], ["M9", 69.500, 280.588], ["M9", 64.500, 269.922], ["M9", 64.500, 275.255], ["M9", 64.500, 280.588], ["M9", 59.500, 269.922], ["M9", 59.500, 275.255], ["M9", 59.500, 280.588], ["M9", 119.500, 19.922], ["M9", 119.500, 25.255], ["M9", 119.500, 30.588], ["M9", 114.500, 19.922], ["M9", 114.500, 25.255], ["M9", 114.500, 30.588], ["M9", 109.500, 19.922], ["M9", 109.500, 25.255], ["M9", 109.500, 30.588], ["M9", 119.500, 119.922], ["M9", 119.500, 125.255], ["M9", 119.500, 130.588], ["M9", 114.500, 119.922], ["M9", 114.500, 125.255], ["M9", 114.500, 130.588], ["M9", 109.500, 119.922], ["M9", 109.500, 125.255], ["M9", 109.500, 130.588], ["M9", 119.500, 219.922], ["M9", 119.500, 225.255], ["M9", 119.500, 230.588], ["M9", 114.500, 219.922], ["M9", 114.500, 225.255], ["M9", 114.500, 230.588], ["M9", 109.500, 219.922], ["M9", 109.500, 225.255], ["M9", 109.500, 230.588], ["M9", 169.500, 69.922], ["M9", 169.500, 75.255], ["M9", 169.500, 80.588], ["M9", 164.500, 69.922], ["M9", 164.500, 75.255], ["M9", 164.500, 80.588], ["M9", 159.500, 69.922], ["M9", 159.500, 75.255], ["M9", 159.500, 80.588], ["M9", 169.500, 169.922], ["M9", 169.500, 175.255], ["M9", 169.500, 180.588], ["M9", 164.500, 169.922], ["M9", 164.500, 175.255], ["M9", 164.500, 180.588], ["M9", 159.500, 169.922], ["M9", 159.500, 175.255], ["M9", 159.500, 180.588], ["M9", 169.500, 269.922], ["M9", 169.500, 275.255], ["M9", 169.500, 280.588], ["M9", 164.500, 269.922], ["M9", 164.500, 275.255], ["M9", 164.500, 280.588], ["M9", 159.500, 269.922], ["M9", 159.500, 275.255], ["M9", 159.500, 280.588], ["M9", 219.500, 19.922], ["M9", 219.500, 25.255], ["M9", 219.500, 30.588], ["M9", 214.500, 19.922], ["M9", 214.500, 25.255], ["M9", 214.500, 30.588], ["M9", 209.500, 19.922], ["M9", 209.500, 25.255], ["M9", 209.500, 30.588], ["M9", 219.500, 119.922], ["M9", 219.500, 125.255], ["M9", 219.500, 130.588], ["M9", 214.500, 119.922], ["M9", 214.500, 125.255], ["M9", 214.500, 130.588], ["M9", 209.500, 119.922], ["M9", 209.500, 125.255], ["M9", 209.500, 130.588], ["M9", 219.500, 219.922], ["M9", 219.500, 225.255], ["M9", 219.500, 230.588], ["M9", 214.500, 219.922], ["M9", 214.500, 225.255], ["M9", 214.500, 230.588], ["M9", 209.500, 219.922], ["M9", 209.500, 225.255], ["M9", 209.500, 230.588], ["M9", 269.500, 69.922], ["M9", 269.500, 75.255], ["M9", 269.500, 80.588], ["M9", 264.500, 69.922], ["M9", 264.500, 75.255], ["M9", 264.500, 80.588], ["M9", 259.500, 69.922], ["M9", 259.500, 75.255], ["M9", 259.500, 80.588], ["M9", 269.500, 169.922], ["M9", 269.500, 175.255], ["M9", 269.500, 180.588], ["M9", 264.500, 169.922], ["M9", 264.500, 175.255], ["M9", 264.500, 180.588], ["M9", 259.500, 169.922], ["M9", 259.500, 175.255], ["M9", 259.500, 180.588], ["M9", 269.500, 269.922], ["M9", 269.500, 275.255], ["M9", 269.500, 280.588], ["M9", 264.500, 269.922], ["M9", 264.500, 275.255], ["M9", 264.500, 280.588], ["M9", 259.500, 269.922], ["M9", 259.500, 275.255], ["M9", 259.500, 280.588], ["M9", 319.500, 19.922], ["M9", 319.500, 25.255], ["M9", 319.500, 30.588], ["M9", 314.500, 19.922], ["M9", 314.500, 25.255], ["M9", 314.500, 30.588], ["M9", 309.500, 19.922], ["M9", 309.500, 25.255], ["M9", 309.500, 30.588], ["M9", 319.500, 119.922], ["M9", 319.500, 125.255], ["M9", 319.500, 130.588], ["M9", 314.500, 119.922], ["M9", 314.500, 125.255], ["M9", 314.500, 130.588], ["M9", 309.500, 119.922], ["M9", 309.500, 125.255], ["M9", 309.500, 130.588], ["M9", 319.500, 219.922], ["M9", 319.500, 225.255], ["M9", 319.500, 230.588], ["M9", 314.500, 219.922], ["M9", 314.500, 225.255], ["M9", 314.500, 230.588], ["M9", 309.500, 219.922], ["M9", 309.500, 225.255], ["M9", 309.500, 230.588]]
sources.VSS = [["M9", 22.000, 69.922], ["M9", 22.000, 75.255], ["M9", 22.000, 80.588], ["M9", 17.000, 69.922], ["M9", 17.000, 75.255], ["M9", 17.000, 80.588], ["M9", 12.000, 69.922], ["M9", 12.000, 75.255], ["M9", 12.000, 80.588], ["M9", 22.000, 169.922], ["M9", 22.000, 175.255], ["M9", 22.000, 180.588], ["M9", 17.000, 169.922], ["M9", 17.000, 175.255], ["M9", 17.000, 180.588], ["M9", 12.000, 169.922], ["M9", 12.000, 175.255], ["M9", 12.000, 180.588], ["M9", 22.000, 269.922], ["M9", 22.000, 275.255], ["M9", 22.000, 280.588], ["M9", 17.000, 269.922], ["M9", 17.000, 275.255], ["M9", 17.000, 280.588], ["M9", 12.000, 269.922], ["M9", 12.000, 275.255], ["M9", 12.000, 280.588], ["M9", 72.000, 19.922], ["M9", 72.000, 25.255], ["M9", 72.000, 30.588], ["M9", 67.000, 19.922], ["M9", 67.000, 25.255], ["M9", 67.000, 30.588], ["M9", 62.000, 19.922], ["M9", 62.000, 25.255], ["M9", 62.000, 30.588], ["M9", 72.000, 119.922], ["M9", 72.000, 125.255], ["M9", 72.000, 130.588], ["M9", 67.000, 119.922], ["M9", 67.000, 125.255], ["M9", 67.000, 130.588], ["M9", 62.000, 119.922], ["M9", 62.000, 125.255], ["M9", 62.000, 130.588], ["M9", 72.000, 219.922], ["M9", 72.000, 225.255], ["M9", 72.000, 230.588], ["M9", 67.000, 219.922], ["M9", 67.000, 225.255], ["M9", 67.000, 230.588], ["M9", 62.000, 219.922], ["M9", 62.000, 225.255], ["M9", 62.000, 230.588], ["M9", 122.000, 69.922], ["M9", 122.000, 75.255], ["M9", 122.000, 80.588], ["M9", 117.000, 69.922], ["M9", 117.000, 75.255], ["M9", 117.000, 80.588], ["M9", 112.000, 69.922], ["M9", 112.000, 75.255], ["M9", 112.000, 80.588], ["M9", 122.000, 169.922], ["M9", 122.000, 175.255], ["M9", 122.000, 180.588], ["M9", 117.000, 169.922], ["M9", 117.000, 175.255], ["M9", 117.000, 180.588], ["M9", 112.000, 169.922], ["M9", 112.000, 175.255], ["M9", 112.000, 180.588], ["M9", 122.000, 269.922], ["M9", 122.000, 275.255], ["M9", 122.000, 280.588], ["M9", 117.000, 269.922], ["M9", 117.000, 275.255], ["M9", 117.000, 280.588], ["M9", 112.000, 269.922], ["M9", 112.000, 275.255], ["M9", 112.000, 280.588], ["M9", 172.000, 19.922], ["M9", 172.000, 25.255], ["M9", 172.000, 30.588], ["M9", 167.000, 19.922], ["M9", 167.000, 25.255], ["M9", 167.000, 30.588], ["M9", 162.000, 19.922], ["M9", 162.000, 25.255], ["M9", 162.000, 30.588], ["M9", 172.000, 119.922], ["M9", 172.000, 125.255], ["M9", 172.000, 130.588], ["M9", 167.000, 119.922], ["M9", 167.000, 125.255], ["M9", 167.000, 130.588], ["M9", 162.000, 119.922], ["M9", 162.000, 125.255], ["M9", 162.000, 130.588], ["M9", 172.000, 219.922], ["M9", 172.000, 225.255], ["M9", 172.000, 230.588], ["M9", 167.000, 219.922], ["M9", 167.000, 225.255], ["M9", 167.000, 230.588], ["M9", 162.000, 219.922], ["M9", 162.000, 225.255], ["M9", 162.000, 230.588], ["M9", 222.000, 69.922], ["M9", 222.000, 75.255], ["M9", 222.000, 80.588], ["M9", 217.000, 69.922], ["M9", 217.000, 75.255], ["M9", 217.000, 80.588], ["M9", 212.000, 69.922], ["M9", 212.000, 75.255], ["M9", 212.000, 80.588], ["M9", 222.000, 169.922], ["M9", 222.000, 175.255], ["M9", 222.000, 180.588], ["M9", 217.000, 169.922], ["M9", 217.000, 175.255], ["M9", 217.000, 180.588], ["M9", 212.000, 169.922], ["M9", 212.000, 175.255], ["M9", 212.000, 180.588], ["M9", 222.000, 269.922], ["M9", 222.000, 275.255], ["M9", 222.000, 280.588], ["M9", 217.000, 269.922], ["M9", 217.000, 275.255], ["M9", 217.000, 280.588], ["M9", 212.000, 269.922], ["M9", 212.000, 275.255], ["M9", 212.000, 280.588], ["M9", 272.000, 19.922], ["M9", 272.000, 25.255], ["M9", 272.000, 30.588], ["M9", 267.000, 19.922], ["M9", 267.000, 25.255], ["M9", 267.000, 30.588], ["M9", 262.000, 19.922], ["M9", 262.000, 25.255], ["M9", 262.000, 30.588], ["M9", 272.000, 119.922], ["M9", 272.000, 125.255], ["M9", 272.000, 130.588], ["M9", 267.000, 119.922], ["M9", 267.000, 125.255], ["M9", 267.000, 130.588], ["M9", 262.000, 119.922], ["M9", 262.000, 125.255], ["M9", 262.000, 130.588], ["M9", 272.000, 219.922], ["M9", 272.000, 225.255], ["M9", 272.000, 230.588], ["M9", 267.000, 219.922], ["M9", 267.000, 225.255], ["M9", 267.000, 230.588], ["M9", 262.000, 219.922], ["M9", 262.000, 225.255], ["M9", 262.000, 230.588], ["M9", 322.000, 69.922], ["M9", 322.000, 75.255], ["M9", 322.000, 80.588], ["M9", 317.000, 69.922], ["M9", 317.000, 75.255], ["M9", 317.000, 80.588], ["M9", 312.000, 69.922], ["M9", 312.000, 75.255], ["M9", 312.000, 80.588], ["M9", 322.000, 169.922], ["M9", 322.000, 175.255], ["M9", 322.000, 180.588], ["M9", 317.000, 169.922], ["M9", 317.000, 175.255], ["M9", 317.000, 180.588], ["M9", 312.000, 169.922], ["M9", 312.000, 175.255], ["M9", 312.000, 180.588], ["M9", 322.000, 269.922], ["M9", 322.000, 275.255], ["M9", 322.000, 280.588], ["M9", 317.000, 269.922], ["M9", 317.000, 275.255], ["M9", 317.000, 280.588], ["M9", 312.000, 269.922], ["M9", 312.000, 275.255], ["M9", 312.000, 280.588]]

# AHB-Lite inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a word slave with zero wait states treats NONSEQ and SEQ alike, so htrans[0] is unused, and every register is 24 bits or fewer, so hwdata[31:24] is reserved"

# STATUS events beside the held bench's twelve runs: the paused cases run in
# a wrapper that holds the stream to the host program's waits for beats
# (tests/stream_pause), the others in the held bench as it stands
[[extra_bench]]
top = "stream_pause_tb"
files = ["tb/fp_ahb_master.sv", "tb/fp_stream_sender.sv", "tb/fp_sums_checker.sv", "tb/fp_tb.sv",
  "tests/stream_pause/stream_pause_tb.sv"]
plusargs = ["+test=core_busy_pause", "+test=overrun_pause", "+test=saturated_pause"]

[[extra_bench]]
top = "fp_tb"
files = ["tb/fp_ahb_master.sv", "tb/fp_stream_sender.sv", "tb/fp_sums_checker.sv", "tb/fp_tb.sv"]
plusargs = ["+test=overrun_clear", "+test=saturated_clear", "+test=late_clear"]

# The voxel input's pin flops hang one level nearer the clock root than the
# tree builder's leaves (flow/top/cts.tcl), which shortens the derated part
# of their clock paths and so widens the input's window (specification,
# Clock trees). They are clocked ahead of the registers' mean arrival by
# design, and the other port registers keep sign-off's 40 ps.
[[timing.offset]]
name = ["u_voxel_ingress/pin_*"]
reason = "the voxel input's 129 pin flops are clocked one level nearer the clock root than the other registers, 35 to 48 ps ahead of the registers' mean arrival at SS, 22 to 32 ps at TT and 16 to 23 ps at FF, so that the input's setup at SS and its hold at FF both hold within the port budgets"
