# Top ECO of release 1.3: the ID register and spare cells on release 1.2's
# routed top, with every 1.2 cell held where it stands (specification,
# Engineering changes). ECO_PATCH is the functional patch that
# cone_patch.py wrote from the synthesis of the new RTL.

source [file join [file dirname [info script]] .. common stage.tcl]
source $::flow_dir/common/spares.tcl
source $::flow_dir/eco/record.tcl
source $::flow_dir/eco/patch.tcl

load_kit
read_db $::env(INPUT)
read_flow_sdc_after_tree
set_wire_values
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set before [cell_record]
# routes of the edits are updated at the end of this session
global_route -start_incremental

remove_fill

# the functional patch: the cones of any other changed register copied
# from the new netlist (none in 1.3), the ID's terms joined to the read data
# and the response flops, the gates that then drive nothing swept; each ID
# bit must then be read from its own tie cell
source $::env(ECO_PATCH)
eco_id_read_data $::env(ECO_ID)
eco_id_response
eco_report_patch [eco_sweep]
check_id_ties

# the new cells legal, with every 1.2 cell held; then the spare ties beside
# the ID bits' tie cells and the clusters, legal with every other cell held
eco_first_places
legalise_spares $before
place_id_spares
place_spares
protect_spares
global_connect
legalise_spares
report_spares

global_route -end_incremental -congestion_report_file $::stage_dir/reports/$::stage.congestion.rpt
detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
repair_new_paths $before
if {[report_changes $before]} { error "eco: cells of the base moved or changed size" }
extract_for_timing
report_stage none
save_stage
