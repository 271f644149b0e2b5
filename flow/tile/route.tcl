# Tile routing: global route (congestion judged here), repair on routed
# estimates, detailed route

source [file join [file dirname [info script]] ../common/stage.tcl]

load_stage 1
flow_hook route
apply_padding

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -congestion_report_file $::stage_dir/reports/$::stage.congestion.rpt -verbose
report_stage global_routing
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.global.figures

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so this finds nothing today;
# it stays for a kit that has them.
check_antennas -report_file $::stage_dir/reports/$::stage.antenna.rpt

detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
check_antennas -report_file $::stage_dir/reports/$::stage.antenna.rpt

report_stage none
save_stage
