# Hand-off views of a routed level from its final database, one mode a
# session: that mode's constraints as read for sign-off (scan_en held by case
# analysis in func, the clock port driven), written back with every value
# resolved; in the func session also the parasitics and both netlists.

source [file join [file dirname [info script]] stage.tcl]

set mode $::env(MODE)
set out $::env(OUTPUT_DIR)
set design $::env(DESIGN)
file mkdir $out

load_kit ss
read_db $::env(INPUT)
set_wire_values

if {$mode eq "func"} {
  # The kit has one set of extraction rules, which serves the slow and the
  # fast corner alike: one extraction, written under each corner's name.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {ss ff} { write_spef $out/${design}_$corner.spef }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v
  write_verilog $out/${design}_physical.v
  read_spef $out/${design}_ss.spef
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# the sign-off reading of the constraints, after the tree
unset -nocomplain ::env(FP_SDC_PURPOSE)
set ::env(SDC_FILE) $::env(MODE_SDC)
read_flow_sdc_after_tree
write_sdc -no_timestamp $out/$design.$mode.sdc
puts "handoff: $mode written to $out"
