# Tile floorplan: outline, scan flops, taps, power grid, pins and the two
# halves of the U-shaped flow

source [file join [file dirname [info script]] ../common/stage.tcl]

load_kit
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_flow_sdc
set_wire_values
flow_hook floorplan

# outline, from whole rows and sites (README gives the derivation)
set site {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found; break }
}
set core_width [expr {$::env(CORE_SITES) * [um [$site getWidth]]}]
set core_height [expr {$::env(CORE_ROWS) * [um [$site getHeight]]}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

source $::flow_dir/scan/swap.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::flow_dir/common/pdn.tcl

# Pins all face the spine on the south edge, each group over its share of the
# width (PIN_GROUPS: patterns joined by +, then the share's start and end).
foreach group $::env(PIN_GROUPS) {
  lassign [split $group :] patterns from to
  set ports {}
  foreach pattern [split $patterns +] { lappend ports {*}[get_ports $pattern] }
  set x0 [format %.2f [expr {$from * $die_width}]]
  set x1 [format %.2f [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names $ports -region bottom:$x0-$x1
  if {[llength $ports] > 1} { set_io_pin_constraint -pin_names $ports -group }
  puts "pins: [llength $ports] of $patterns at $x0-$x1 um"
}
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# U-shaped flow: queue, lanes and accumulator file in the half next to the
# pins, the mapper with its seed table in the far half. The placer keeps other
# cells out of a region, so only the far half gets one, sized to its cells'
# share of the area plus REGION_SLACK, and the rest of the core is the near
# half by itself. The region guides global placement only (see place.tcl).
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set far [insts_matching $::env(FAR_HALF)]
set far_share [expr {[area_of $far] / [area_of [[block] getInsts]]}]
set far_height [expr {min(0.9, $far_share * (1.0 + $::env(REGION_SLACK))) * $core_height}]
set rows [expr {int(ceil($far_height / [um [$site getHeight]]))}]
set far_height [expr {$rows * [um [$site getHeight]]}]
puts [format "far half: %d cells, %.1f%% of the cell area, top %.2f um of the core" \
  [llength $far] [expr {100 * $far_share}] $far_height]

set region [odb::dbRegion_create [block] far_half]
set core [[block] getCoreArea]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - [dbu $far_height]}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region far_half]
foreach inst $far { $group addInst $inst }
set record [open $::stage_dir/reports/far_half.txt w]
puts $record [format "%.3f" [expr {[um [$core yMax]] - $far_height}]]
close $record

report_stage none
save_stage
