# Layout targets of one level's final DEF

set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set failures 0

proc figure {name value {unit ""}} {
  puts [format "%-28s %s %s" $name $value $unit]
}

proc require {name ok detail} {
  global failures
  if {$ok} {
    puts [format "%-28s ok   %s" $name $detail]
  } else {
    puts [format "%-28s MISS %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# inputs
foreach file [concat $::env(LEF_FILES) [list $def_file]] {
  if {![file readable $file]} {
    puts "layout_targets: missing $file"
    exit 2
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
figure design [$block getName]

# cells and macros
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  puts "layout_targets: no placed cells in $def_file"
  exit 2
}

# threshold mix
set slvt_limit 0.32
set slvt_share [expr {double($slvt_cells) / $logic_cells}]
require slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.3f of %d cells (%d SLVT), at most %.2f" $slvt_share $logic_cells $slvt_cells $slvt_limit]

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure die_um [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
if {$level eq "tile"} {
  # The specification's tile utilization of 58% (Floorplan) is a ceiling on
  # the routed tile. No floor is held, because a larger outline fails
  # sign-off's die area goal and fewer cells in the same outline are no miss.
  set ceiling 0.58
  figure core_area_um2 [format %.1f $core_area]
  require utilization [expr {$utilization <= $ceiling}] \
    [format "%.3f, at most %.2f" $utilization $ceiling]
} else {
  # The top has no utilization target, and its rows cover the spine alone, so
  # its ratio of cell area to core area means nothing.
  figure core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]
}

# routing layers
set top_layer [dict get {tile M6 top M7} $level]
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op <= $::odb::dbWireDecoder_VIA} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    dict incr used [$layer getName]
    if {[$layer getRoutingLevel] > $top_number} {
      dict lappend above [$layer getName] [$net getName]
    }
  }
}
if {[dict size $used] == 0} {
  require routing_layers 0 "no routed signal wires in $def_file"
} else {
  set detail "signal and clock wires on [lsort [dict keys $used]], top $top_layer"
  if {[info exists above]} {
    dict for {name nets} $above {
      append detail "; $name on [llength [lsort -unique $nets]] nets (e.g. [lindex $nets 0])"
    }
  }
  require routing_layers [expr {![info exists above]}] $detail
}

# pin sides
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set edge_tolerance [expr {$dbu / 2}]

proc pin_edge {bterm} {
  global die_box edge_tolerance
  lassign $die_box x0 y0 x1 y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] - $x0 <= $edge_tolerance} { lappend edges west }
      if {$x1 - [$box xMax] <= $edge_tolerance} { lappend edges east }
      if {[$box yMin] - $y0 <= $edge_tolerance} { lappend edges south }
      if {$y1 - [$box yMax] <= $edge_tolerance} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

if {$level eq "tile"} {
  # Drawn as a north-row tile (R0), whose spine edge is its south edge.
  set side_of {* south}
} else {
  set side_of {
    clk_core west rst_core_n west vox_in_* west scan_* west
    clk_fabric east rst_fabric_n east sum_out_* east ahb_* east
  }
}
set pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_of {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set edges [pin_edge $bterm]
  if {$wanted eq "" || $wanted ni $edges} {
    lappend misplaced "$name on [expr {$edges eq {} ? {no edge} : $edges}] (wanted [expr {$wanted eq {} ? {none listed} : $wanted}])"
  }
}
require pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
  "$pins signal pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

if {$level eq "tile"} {
  if {$failures} {
    puts "layout_targets $level: $failures missed"
    exit 1
  }
  puts "layout_targets $level: all met"
  exit 0
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
require outline_aspect [expr {$aspect >= 0.9 && $aspect <= 1.1}] \
  [format "width/height %.3f, near-square within 0.9 to 1.1" $aspect]

# tiles: two rows of four, north R0 and south MX
set tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fp_tile"} {
    lappend tiles $inst
  }
}
require tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] instances of fp_tile"

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {north {} south {}}
foreach tile $tiles {
  set box [$tile getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
  dict lappend rows $row $tile
}
set orientation_misses {}
set order_misses {}
set widest 0
set channel_report {}
foreach row {north south} first {0 4} wanted {R0 MX} {
  set placed [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [dict get $rows $row]]
  set index $first
  set previous ""
  foreach tile $placed {
    if {[$tile getName] ne "u_tile_$index"} {
      lappend order_misses "[$tile getName] at $row position [expr {$index - $first}]"
    }
    if {[$tile getOrient] ne $wanted} {
      lappend orientation_misses "[$tile getName] [$tile getOrient]"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]]
      lappend channel_report [format %.2f $gap]
      set widest [expr {max($widest, $gap)}]
    }
    set previous $tile
    incr index
  }
}
require tile_rows [expr {[llength $order_misses] == 0}] \
  "u_tile_0..3 north, u_tile_4..7 south, west to east[expr {[llength $order_misses] ? ": [join $order_misses {, }]" : ""}]"
require tile_orientation [expr {[llength $tiles] == 8 && [llength $orientation_misses] == 0}] \
  "north R0, south MX[expr {[llength $orientation_misses] ? ": [join $orientation_misses {, }]" : ""}]"
require tile_channels [expr {[llength $channel_report] == 6 && $widest <= 12.0}] \
  "widest [format %.2f $widest] um of {$channel_report}, at most 12"

# SRAMs
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

set slab_srams {}
set result_srams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend slab_srams $inst }
    fakeram7_128x64 { lappend result_srams $inst }
  }
}
require sram_count [expr {[llength $slab_srams] == 8 && [llength $result_srams] == 2}] \
  "[llength $slab_srams] fakeram_256x64, [llength $result_srams] fakeram7_128x64"

# The slab buffers stand upright, west to east in facing pairs whose pin
# edges share one channel.
set slab_srams [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $slab_srams]
set sram_misses {}
foreach inst $slab_srams {
  set box [$inst getBBox]
  if {[$box dy] <= [$box dx]} {
    lappend sram_misses "[$inst getName] lies flat"
  }
}
foreach {west east} $slab_srams {
  if {$east eq ""} {
    break
  }
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    lappend sram_misses "[$west getName] ([$west getOrient], pins [pin_side $west]) and [$east getName] ([$east getOrient], pins [pin_side $east]) do not face"
  }
}
require slab_sram_pairs [expr {[llength $slab_srams] == 8 && [llength $sram_misses] == 0}] \
  "[llength $slab_srams] upright in facing pairs[expr {[llength $sram_misses] ? ": [join $sram_misses {; }]" : ""}]"

set east_of_slabs 0
foreach inst $slab_srams {
  set east_of_slabs [expr {max($east_of_slabs, [[$inst getBBox] xMax])}]
}
set result_misses {}
foreach inst $result_srams {
  if {[[$inst getBBox] xMin] < $east_of_slabs} {
    lappend result_misses "[$inst getName] west of a slab buffer"
  }
}
if {[llength $result_srams] == 2} {
  lassign $result_srams first second
  if {[[$first getBBox] xMin] != [[$second getBBox] xMin]} {
    lappend result_misses "not stacked in one column"
  }
}
set orientations {}
foreach inst $result_srams {
  lappend orientations "[$inst getOrient] pins [pin_side $inst]"
}
require result_srams [expr {[llength $result_srams] == 2 && [llength $result_misses] == 0}] \
  "stacked east of the slab buffers ([join $orientations {, }])[expr {[llength $result_misses] ? ": [join $result_misses {; }]" : ""}]"

if {$failures} {
  puts "layout_targets $level: $failures missed"
  exit 1
}
puts "layout_targets $level: all met"
