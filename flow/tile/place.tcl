# Tile placement: global placement, the scan chain by location, repair on
# ideal clocks, legal placement

source [file join [file dirname [info script]] ../common/stage.tcl]

load_stage
flow_hook place
apply_padding

# a buffer on every port but the clock, so that no port meets logic directly
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The regions have done their work. Buffers of repair and of the tree join no
# group, and the placer would keep them out of a region, away from the cells
# they serve; from here on cells move only locally.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
report_stage
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.global.figures

source $::flow_dir/scan/stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# spare cells (specification, Spare cells), off the chain
source $::flow_dir/common/spares.tcl
place_spares
protect_spares
global_connect

# repair on ideal clocks; the tree and hold come in the next stage
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
report_spares

report_stage
save_stage
