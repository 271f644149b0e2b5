# Fujieda-FP top placement: the top's own logic in the spine, timed

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# a buffer on every port but the clocks
buffer_ports -inputs -outputs

# The nets between the ports and their buffers stay as they are from here
# on: with the east region in place, the placer's repair took the buffers of
# ahb_hwdata[0] and sum_out_ready out (run top-area-1.5-c55), as repair at
# 800 ps had done for ahb_hwdata[0] in release 1.4 (run speed-1.4-p1). The
# scan ports' nets follow once the chains are stitched. The buffers
# themselves may still be sized.
proc port_nets {pattern} {
  set nets {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[string match clk_* [$bterm getName]] || ![string match $pattern [$bterm getName]]} continue
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
  return $nets
}
set port_nets [lsearch -all -inline -not -glob [port_nets *] scan_*]
set_dont_touch [get_nets $port_nets]

# The configuration units and the egress go east of the result SRAMs for
# global placement. Left free, the view table spread over set 1 and its read
# path crossed the spine there with 200 to 300 nets (specification,
# Floorplan). The placer keeps other cells out of the region, so it holds
# every unit that belongs there.
set east_units [insts_matching $::env(EAST_UNITS)]
if {[llength $east_units]} {
  set east_x 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      set east_x [expr {max($east_x, [[$inst getBBox] xMax] + [dbu $::env(MACRO_HALO)])}]
    }
  }
  set spine_rows [[block] getRows]
  set spine_low [lindex [lsort -integer [lmap row $spine_rows {[$row getBBox] yMin}]] 0]
  set spine_high [lindex [lsort -integer [lmap row $spine_rows {[$row getBBox] yMax}]] end]
  set region [odb::dbRegion_create [block] east_units]
  odb::dbBox_create $region $east_x $spine_low [[[block] getDieArea] xMax] $spine_high
  set group [odb::dbGroup_create $region east_units]
  foreach inst $east_units { $group addInst $inst }

  # The buffers of the east edge's ports belong to the region too, or the
  # placer keeps them out of it, away from their pins.
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getBBox] xMin] < $east_x} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $group addInst $inst
        lappend east_units $inst
      }
    }
  }
  puts [format "east units: %d cells from x %.2f um" [llength $east_units] [um $east_x]]
}

# global placement, then the nine scan chains by location
flow_hook place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The region has done its work: buffers of repair and of the tree join no
# group, and from here on cells move only locally.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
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

# the scan ports' nets too, now that the chains are stitched
set port_nets [port_nets *]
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
