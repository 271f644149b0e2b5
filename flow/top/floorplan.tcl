# Fujieda-FP top floorplan: tiles around the spine, SRAMs in it, pins, taps and grid

source [file join [file dirname [info script]] .. common stage.tcl]

load_kit
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_flow_sdc
set_wire_values
flow_hook floorplan
set block [block]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# outline from the tile
# The core is the whole die, so the die is a whole number of sites and rows.
lassign [master_size fp_tile] tile_width tile_height
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set channel $::env(TILE_CHANNEL)
# Tile columns sit on a 0.96 um step, where the M5 and M7 tracks and the
# 10 nm macro grid meet.
set column_step [expr {floor(($tile_width + $channel) / 0.96) * 0.96}]
set die_width [expr {ceil((3 * $column_step + $tile_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $tile_height + $::env(SPINE_HEIGHT)) / $row_height - 1e-6) * $row_height}]
set north_y [expr {$die_height - $tile_height}]
set spine_low [expr {ceil($tile_height / $row_height - 1e-6) * $row_height}]
set spine_high [expr {floor($north_y / $row_height + 1e-6) * $row_height}]
set spine_height [expr {$spine_high - $spine_low}]
puts [format "die %.3f x %.3f um, tile %.3f x %.3f, channel %.3f, spine %.3f" \
  $die_width $die_height $tile_width $tile_height [expr {$column_step - $tile_width}] $spine_height]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Standard cells live in the spine alone: rows under the tiles go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_low - 1e-3 || [um [$box yMax]] > $spine_high + 1e-3} {
    odb::dbRow_destroy $row
  }
}

# tiles: the north row faces the spine with its south edge, the south row is mirrored
set tiles [instances_of fp_tile]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column * $column_step}]
  place_macro -macro_name [lindex $tiles $column] -location "$x $north_y" -orientation R0
  place_macro -macro_name [lindex $tiles [expr {$column + 4}]] -location "$x 0" -orientation MX
}

# slab buffers
# Each set is two facing pairs: the west SRAM of a pair is mirrored (MY), so
# both turn their pin edges to the logic channel between them. Set 0 lies
# behind the ingress zone, west of the broadcast root, and set 1 east of it;
# the egress zone takes the rest of the spine's length.
lassign [master_size fakeram_256x64] slab_width slab_height
set sram_channel $::env(SRAM_CHANNEL)
set pair_width [expr {2 * $slab_width + $sram_channel}]
set set_starts [list \
  [snap $::env(INGRESS_WIDTH) 0.27] \
  [snap [expr {$::env(INGRESS_WIDTH) + 2 * $pair_width + $::env(ROOT_WIDTH)}] 0.27]]
# SRAM rows on a 0.24 um step keep their M4 pins on track and on the macro grid.
set slab_y [snap [expr {$spine_low + ($spine_height - $slab_height) / 2}] 0.24]
set slab_buffers [instances_of fakeram_256x64]
foreach name $slab_buffers index {0 1 2 3 4 5 6 7} {
  set start [lindex $set_starts [expr {$index / 4}]]
  set pair [expr {($index % 4) / 2}]
  set x [expr {$start + $pair * $pair_width}]
  if {$index % 2} {
    place_macro -macro_name $name -location "[expr {$x + $slab_width + $sram_channel}] $slab_y" -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location "$x $slab_y" -orientation MY -exact
  }
}

# result buffers: stacked east of set 1, back to back with it, pins toward the egress
# A gap of two halos parts the pair, because a pin at the corner of the upper
# one could not be reached past the lower one's blockage when they touched.
lassign [master_size fakeram7_128x64] result_width result_height
set result_x [expr {[lindex $set_starts 1] + 2 * $pair_width}]
set result_gap [expr {2 * $::env(MACRO_HALO)}]
set result_middle [expr {$spine_low + $spine_height / 2}]
set result_ys [list \
  [snap [expr {$result_middle - $result_gap / 2 - $result_height}] 0.24] \
  [snap [expr {$result_middle + $result_gap / 2}] 0.24]]
foreach name [instances_of fakeram7_128x64] y $result_ys {
  place_macro -macro_name $name -location "$result_x $y" -orientation MY -exact
}
puts [format "spine zones: ingress %.1f um, root %.1f um, egress %.1f um" \
  [lindex $set_starts 0] [expr {[lindex $set_starts 1] - [lindex $set_starts 0] - 2 * $pair_width}] \
  [expr {$die_width - $result_x - $result_width}]]

# taps, with a keep-out around every macro
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# scan flops in place of the plain ones
source $::flow_dir/scan/swap.tcl

# power grid
# Rails in the spine, M5 and M6 straps over it, and M7 to M9 over the whole
# die. The tiles bring their supply pins on M6, the SRAMs on M4.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 straps every 5 um: at 10 um the top metals alone gave the east
# SRAMs 2.7% of drop, and a pad covered one VDD strap but two VSS straps.
# Straps of 1.5 um keep the 1.0 um spacing that wires of the die's height need.
add_pdn_stripe -grid core -layer M8 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 cuts stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 array breaks the layout's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
# The halo keeps the spine's M5 straps back from the tiles' pin edges.
define_pdn_grid -name tiles -macro -cells fp_tile -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_connect -grid srams -layers {M4 M5}

# The result SRAMs draw as much as the slab SRAMs through half as many supply
# pins, and the core's straps alone left them 0.7 points of drop above the
# cells around them. They get M5 and M6 straps of their own.
define_pdn_grid -name result_srams -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid result_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.1
add_pdn_stripe -grid result_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid result_srams -layers {M4 M5}
add_pdn_connect -grid result_srams -layers {M5 M6}
add_pdn_connect -grid result_srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# pins: voxel input, core clock and scan at the west end of the spine, the rest east
# They go in after the grid, so that they keep clear of its straps.
set west_pins {}
set east_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match {[VP][DS][DS]} $name]} continue
  if {[regexp {^(vox_in_|scan_|clk_core|rst_core_n)} $name]} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set spine_span "[expr {$spine_low + 2}]-[expr {$spine_high - 2}]"
set_io_pin_constraint -pin_names $west_pins -region left:$spine_span
set_io_pin_constraint -pin_names $east_pins -region right:$spine_span
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* \
  -exclude left:0-$spine_low -exclude left:$spine_high-$die_height \
  -exclude right:0-$spine_low -exclude right:$spine_high-$die_height

# bump points for the drop analysis
# Bumps stand on a 50 um checkerboard, VDD and VSS alternating, each a 16 um
# pad. A source point goes on every M9 strap of the bump's net under its pad,
# at three heights, because one point a bump overstates the drop on thin M9.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
}
set sources {VDD {} VSS {}}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$x0 + $i * $bump_pitch}]
    set bump_y [expr {$y0 + $j * $bump_pitch}]
    foreach strap [dict get $straps $net] {
      lassign $strap xmin xmax ymin ymax
      set x [expr {($xmin + $xmax) / 2}]
      if {abs($x - $bump_x) > $pad / 2} continue
      foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
        set y [expr {$bump_y + $dy}]
        if {$y > $ymin && $y < $ymax} { dict lappend sources $net [list $x $y] }
      }
    }
  }
}

# the points for sign-off's [power] table, and for the flow's own drop analysis
set out [open $::stage_dir/power_sources.txt w]
puts $out "# bumps: $columns x $rows at $bump_pitch um, pads of $pad um, written by the floorplan"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $out "sources.$net = \[[join $points {, }]\]"
  set csv [open $::stage_dir/power_sources_$net.csv w]
  foreach point [dict get $sources $net] { puts $csv [format "%.3f, %.3f, 1.6, 0.7" {*}$point] }
  close $csv
}
close $out

report_stage none
save_stage
