# Tile ECO of release 1.3: spare cells on release 1.2's routed tile, with
# every 1.2 cell held where it stands (specification, Engineering changes)

source [file join [file dirname [info script]] ../common/stage.tcl]
source $::flow_dir/common/spares.tcl
source $::flow_dir/eco/record.tcl

load_stage 1
apply_padding
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set before [cell_record]
# routes of the edits are updated at the end of this session
global_route -start_incremental

remove_fill
place_spares
protect_spares
global_connect
legalise_spares
report_spares

global_route -end_incremental -congestion_report_file $::stage_dir/reports/$::stage.congestion.rpt
detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
if {[report_changes $before]} { error "eco: cells of the base moved or changed size" }
extract_for_timing
report_stage none
save_stage
