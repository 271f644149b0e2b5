# Fujieda-FP top routing: global routes, repair on them, detailed routes

source [file join [file dirname [info script]] .. common stage.tcl]

load_kit
read_db $::env(INPUT)
read_flow_sdc_after_tree
set_wire_values
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
flow_hook route

# global routes
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::stage_dir/reports/5_route.congestion.rpt

# repair on the routes' wires
# Design rules were repaired at placement and behind the tree. A second
# repair_design here sharpens the edges of every net into or over a macro,
# which no limit asks for: on this spine it added 6,500 buffers and raised
# the global-route overflow from 14 to 185 edges.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# hold buffers in SLVT alone, as behind the tree
set rvt_lvt_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
set_dont_use $rvt_lvt_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $rvt_lvt_buffers
set_dont_use $::env(DONT_USE)
keep_port_buffers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::stage_dir/reports/5_route.congestion_repaired.rpt
report_stage global_routing
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.global.figures

# detailed routes
detailed_route -output_drc $::stage_dir/reports/5_route.drc.rpt -verbose 1

# Hold repaired on estimates was missed on the extracted routes by up to
# 34 ps (the tiles' scan inputs and the SRAMs' data inputs), so the router's
# own repair on extracted parasitics, with routing of what it changes, runs
# from the hook.
set_dont_use $rvt_lvt_buffers
flow_hook routed
unset_dont_use $rvt_lvt_buffers
set_dont_use $::env(DONT_USE)

save_stage
