# Fujieda-FP top, functional mode (ps, fF); the shift mode reads this file too
if {![info exists shift_mode]} {
  set shift_mode 0
}
if {$shift_mode} {
  set core_period 10000
  set fabric_period 10000
} else {
  # the speed grade's period in ps, from FP_CORE_PERIOD (sign-off's mode
  # variables or the build's environment): 800 for the 1.25 GHz grade, 888
  # for the 1.125 GHz grade (specification, Speed grades)
  if {![info exists ::env(FP_CORE_PERIOD)]} {
    error "fp_top.func.sdc: FP_CORE_PERIOD is not set"
  }
  set core_period $::env(FP_CORE_PERIOD)
  set fabric_period 2000
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan controls
set scan_controls [get_ports {scan_en scan_mode}]
# Sign-off holds scan_en and scan_mode at 0 in func. In shift they are inputs
# with the scan budget (below), so that their paths are timed at the shift
# period. The flow's own runs set FP_SDC_PURPOSE and leave them free, so that
# the shift paths behind clock gates get hold repair.
if {!$shift_mode && ![info exists ::env(FP_SDC_PURPOSE)]} {
  set_case_analysis 0 $scan_controls
}

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view alone, so their delays carry 10% each way.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# port budgets, from the registers' mean clock arrival
# The flat timing of both levels (flow/report/flat_timing.tcl) names the
# reference itself: there the tiles' flops are registers of the design too,
# while the top's budgets count from the top's own registers, as in its
# sign-off and hand-off.
source /opt/signoff/sdc.tcl
if {[llength [info commands flat_block_reference]]} {
  set core_outside [flat_block_reference clk_core]
  set fabric_outside [flat_block_reference clk_fabric]
} else {
  set core_outside [at_mean_arrival clk_core]
  set fabric_outside [at_mean_arrival clk_fabric]
}

# voxel input, west edge
set voxel_inputs [get_ports {vox_in_valid vox_in_data[*]}]
set_input_delay {*}$core_outside -max 578 $voxel_inputs
set_input_delay {*}$core_outside -min 0 $voxel_inputs
set_output_delay {*}$core_outside -max 578 [get_ports vox_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vox_in_ready]

# sums out, east edge
set sum_outputs [get_ports {sum_out_valid sum_out_data[*] sum_out_last}]
set_input_delay {*}$core_outside -max 400 [get_ports sum_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sum_out_ready]
set_output_delay {*}$core_outside -max 400 $sum_outputs
set_output_delay {*}$core_outside -min 0 $sum_outputs

# AHB-Lite, east edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# HRESETn comes from the system's reset flop on the fabric clock. It also
# holds ahb_hreadyout high through a gate, so it gets a quarter of the period
# outside rather than the bus's half.
set_input_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# scan chains, west edge, a fifth of the period outside
# Chains 0 to 7 run on the core clock and chain 8 on the fabric clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.2 * $core_period}]
set fabric_scan_budget [expr {0.2 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# scan controls in shift
# scan_en reaches the SE pins of the scan flops and clock gates in both clock
# domains, and scan_mode the reset synchronizers' bypass in both, so each
# gets the scan budget on both clocks. Their setup and hold are then timed
# against the registers' own clock, and the crossing bound below covers the
# other clock.
if {$shift_mode} {
  set_input_delay {*}$core_outside -max $core_scan_budget $scan_controls
  set_input_delay {*}$core_outside -min 0 $scan_controls
  set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay $scan_controls
  set_input_delay {*}$fabric_outside -min 0 -add_delay $scan_controls
}

# core reset
# rst_core_n is asserted asynchronously. It enters the reset synchronizer and
# its scan bypass, and forces vox_in_ready and sum_out_valid low through a
# gate, so its paths are bounded to one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# flow's own runs
# In func the scan controls are free (above) and get the scan budget as input
# delay, so that every scan enable pin is timed and shift paths get hold
# repair. Both stay low in functional operation, so their setup paths at the
# functional period are not real and are cut. Sign-off's shift mode times
# their setup at the shift period. The core reset gets a delay of 0 on the
# core clock without a reference register, which its bound below overrides,
# so that no input is left without a delay.
if {[info exists ::env(FP_SDC_PURPOSE)]} {
  if {!$shift_mode} {
    set_input_delay {*}$core_outside -max $core_scan_budget $scan_controls
    set_input_delay {*}$core_outside -min 0 $scan_controls
    set_false_path -setup -from $scan_controls
  }
  set_input_delay 0 -clock clk_core [get_ports rst_core_n]
}

# clock crossings
# The clocks are asynchronous. Each crossing is a two-flop synchronizer, or a
# read of the frozen view table after the synchronized apply request, so it is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
