# Fujieda-FP tile, scan shift mode (ps, fF)

# core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside drivers and loads
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# The timing views leave the clock port undriven, because a driver there would
# be counted into every arc of the tile's model.
if {![info exists ::env(FP_SDC_PURPOSE)] || $::env(FP_SDC_PURPOSE) ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# port budgets, 60% of the period outside, from the mean clock arrival
# scan_en is not held in this mode but is one of the inputs, so its setup and
# hold to the SE pins of the scan flops and clock gates are timed at the shift
# period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * 10000}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
