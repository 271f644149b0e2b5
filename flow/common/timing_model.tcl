# Liberty timing model of a routed block at one corner. Each corner is
# written in a session of its own with that corner alone loaded, and from
# the constraints without a driver on the clock port.

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(CORNER)
load_kit $corner
read_db $::env(INPUT)
set_wire_values
read_flow_sdc_after_tree
extract_for_timing
file mkdir [file dirname $::env(OUTPUT)]
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  -cell_name $::env(DESIGN) $::env(OUTPUT)
