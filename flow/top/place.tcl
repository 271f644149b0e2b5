# Fujieda-FP top placement: the top's own logic in the spine, timed

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# a buffer on every port but the clocks
buffer_ports -inputs -outputs

# global placement, then the nine scan chains by location
flow_hook place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
report_stage
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.global.figures
source $::flow_dir/scan/stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# spare cells (specification, Spare cells), off the chains, and the spare
# ties beside the ID bits
source $::flow_dir/common/spares.tcl
place_spares
place_id_spares
protect_spares
global_connect

# Repair at 800 ps took the buffer of ahb_hwdata[0] out and hung four loads
# on the port's net, which breaks sign-off's port buffer rule (run
# speed-1.4-p1), so the nets between the ports and their buffers stay as
# they are from here on, after the chains are stitched. The buffers
# themselves may still be sized.
set port_nets {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[string match clk_* [$bterm getName]]} continue
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend port_nets [$net getName] }
}
set_dont_touch [get_nets $port_nets]
puts "port nets held: [llength $port_nets]"

# design rules, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
keep_port_buffers
detailed_placement
check_placement
report_spares

report_stage
save_stage
