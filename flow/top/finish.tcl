# Fujieda-FP top finish: fillers, extracted timing, the final database and netlist

source [file join [file dirname [info script]] .. common stage.tcl]

load_kit
read_db $::env(INPUT)
read_flow_sdc_after_tree
set_wire_values
flow_hook finish

# fillers, then supply pins of every new cell
filler_placement {DECAP* FILLER*}
global_connect
check_placement
flow_hook finish_checks

# timing on extracted wires, and the parasitics for the hand-off
# The figures are taken with the SPEF read back, as sign-off reads it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::stage_dir/6_final.spef
read_spef $::stage_dir/6_final.spef
report_stage none

# The flow's own drop estimate, fed at the bump points of the floorplan. The
# platform leaves M8 and M9 without resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -vsrc $::env(LEVEL_DIR)/power_sources_$net.csv \
    -voltage_file $::stage_dir/reports/6_final.drop_$net.csv
}

save_stage
write_verilog $::stage_dir/6_final.v
