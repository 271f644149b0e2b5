# Fujieda-FP tile, functional mode (ps, fF)

# core clock: the speed grade's period in ps, from FP_CORE_PERIOD (sign-off's
# mode variables or the build's environment): 800 for the 1.25 GHz grade,
# 888 for the 1.125 GHz grade (specification, Speed grades)
if {![info exists ::env(FP_CORE_PERIOD)]} {
  error "fp_tile.func.sdc: FP_CORE_PERIOD is not set"
}
set core_period $::env(FP_CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Sign-off holds scan_en low in this mode and times it in the shift mode. The
# flow's own runs set FP_SDC_PURPOSE and leave it free, so that the shift
# paths get hold repair. The timing views leave it free too, so that the
# tile's model has arcs for the pin.
if {![info exists ::env(FP_SDC_PURPOSE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $core_period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The flow times this mode alone, with scan_en free (above). In functional
# operation scan_en stays low, so its setup paths at the core period are not
# real and are cut here. Their setup at the shift period is timed by
# sign-off's shift mode, and the hold paths stay timed in the flow.
if {[info exists ::env(FP_SDC_PURPOSE)] && $::env(FP_SDC_PURPOSE) eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# The input flops' hold lost 1.3 ps from the flow's final timing to sign-off's
# in the 1.1 tile, where they are the tile's worst hold paths, so the flow
# repairs them against an input that may change 6 ps before the mean clock
# arrival. Sign-off and the timing views keep the budget above.
if {[info exists ::env(FP_SDC_PURPOSE)] && $::env(FP_SDC_PURPOSE) eq "flow"} {
  set_input_delay {*}$outside -min -6 [delete_from_list $inputs [get_ports scan_en]]
}
