# Nets and tracks across vertical cuts of the top's spine
#
# Every horizontal wire of the top runs in the spine, because the tiles block
# M1 to M6 and M7 is vertical. A net with pins on both sides of a vertical
# cut must cross it there. For each cut we count those nets by the unit that
# drives them, and the horizontal tracks that the spine offers at the cut: the
# layers' tracks between the tiles, less those under a macro's obstruction or
# a supply strap, times one less the router's adjustment. Cuts are taken at
# the middle of each slab SRAM and at the broadcast root, between the sets.
# With CUT_GRID=1 the script also runs a global route and reads the router's
# tracks along each cut and what wires and blockages take of them. The
# fullest cut, by nets over tracks, is named at the end.

source [file join [file dirname [info script]] .. common stage.tcl]

load_kit
read_db $::env(INPUT)
set block [block]
set tech [ord::get_db_tech]
set out_file $::env(CUT_REPORT)
set adjustment $::env(ROUTING_ADJUSTMENT)

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# the spine: between the tiles' facing edges
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fp_tile"} { lappend tiles $inst }
  if {[string match fakeram* $master]} { lappend srams $inst }
}
if {[llength $tiles] != 8 || [llength $srams] != 10} {
  error "spine_cut: expected 8 tiles and 10 SRAMs, found [llength $tiles] and [llength $srams]"
}
set spine_low 0.0
set spine_high 1e9
set die [box_um [$block getDieArea]]
set die_middle [expr {[lindex $die 1] + ([lindex $die 3] - [lindex $die 1]) / 2}]
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  if {$y1 <= $die_middle} { set spine_low [expr {max($spine_low, $y1)}] }
  if {$y0 >= $die_middle} { set spine_high [expr {min($spine_high, $y0)}] }
}
set spine [expr {$spine_high - $spine_low}]

# cuts
set cuts {}
set slab_edges {}
foreach sram $srams {
  if {[[$sram getMaster] getName] ne "fakeram_256x64"} continue
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  lappend cuts [list "slab [$sram getName]" [expr {($x0 + $x1) / 2}]]
  lappend slab_edges [list $x0 $x1]
}
set slab_edges [lsort -real -index 0 $slab_edges]
set root_x [expr {([lindex $slab_edges 3 1] + [lindex $slab_edges 4 0]) / 2}]
lappend cuts [list "broadcast root" $root_x]
set cuts [lsort -real -index 1 $cuts]

# The unit behind a net: its driver's module, or for a buffer that repair
# put in, the unit at the start of its chain of buffers, marked so.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repair_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {![regexp {^(g_[a-z_]+\\?\[[0-9]+\\?\]\.)?u_[a-z_]+[./]} [$inst getName]] && [regexp {^(BUF|INV|HB)} $master]}
}

proc driver_unit {net} {
  set through_buffers 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$through_buffers ? "input ports, buffered" : "input ports"}]
        }
      }
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_repair_buffer $inst]} break
    set through_buffers 1
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fp_tile"} {
    set unit "tile outputs"
  } elseif {[string match fakeram* $master]} {
    set unit "SRAM read data"
  } elseif {[regexp {^(g_[a-z_]+\\?\[[0-9]+\\?\]\.)?(u_[a-z_]+)[./]} [$inst getName] -> group found]} {
    set unit $found
  } else {
    set unit "other cells"
  }
  expr {$through_buffers ? "$unit, buffered" : $unit}
}

# pin positions of each signal net
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      lappend xs [um [lindex $found 1]]
    } else {
      lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -real $xs]
  lappend spans [list [lindex $xs 0] [lindex $xs end] [driver_unit $net] [$net getSigType]]
}

# horizontal tracks between the tiles at x, less blocked ones
proc layer_blocks {layer x {kind all}} {
  set blocked {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
    if {$x < $ix0 || $x > $ix1} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer} continue
      set rect [odb::Rect]
      $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $rect
      if {$x >= [um [$rect xMin]] && $x <= [um [$rect xMax]]} {
        lappend blocked [list [um [$rect yMin]] [um [$rect yMax]]]
      }
    }
  }
  if {$kind eq "macros"} { return $blocked }
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        lassign [box_um $wire] wx0 wy0 wx1 wy1
        if {$x >= $wx0 && $x <= $wx1} { lappend blocked [list $wy0 $wy1] }
      }
    }
  }
  return $blocked
}

proc all_tracks {layer low high} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    set y [um $y]
    if {$y >= $low && $y <= $high} { incr count }
  }
  return $count
}

proc free_tracks {layer x low high {kind all}} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set blocked [layer_blocks $layer $x $kind]
  set half [expr {[um [[[ord::get_db_tech] findLayer $layer] getWidth]] / 2}]
  set count 0
  foreach y [$grid getGridY] {
    set y [um $y]
    if {$y < $low || $y > $high} continue
    set free 1
    foreach span $blocked {
      if {$y + $half > [lindex $span 0] && $y - $half < [lindex $span 1]} { set free 0; break }
    }
    incr count $free
  }
  return $count
}

set horizontal {}
for {set level [string range $::env(MIN_LAYER) 1 end]} {$level <= [string range $::env(MAX_LAYER) 1 end]} {incr level} {
  set layer [$tech findLayer M$level]
  if {[$layer getDirection] eq "HORIZONTAL"} { lappend horizontal M$level }
}

# the router's own capacity and usage along a cut, from the gcell grid
proc grid_edges {x low high} {
  set grid [[block] getGCellGrid]
  if {$grid eq "NULL"} { error "spine_cut: no gcell grid in the database" }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set column -1
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    if {[um [lindex $grid_x $i]] <= $x && [um [lindex $grid_x [expr {$i + 1}]]] > $x} { set column $i }
  }
  if {$column < 0} { error "spine_cut: cut at $x lies outside the gcell grid" }
  set capacity 0
  set usage 0
  foreach layer $::horizontal {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set y [um [lindex $grid_y $j]]
      if {$y < $low || $y >= $high} continue
      set capacity [expr {$capacity + [$grid getCapacity $tech_layer $column $j]}]
      set usage [expr {$usage + [$grid getUsage $tech_layer $column $j]}]
    }
  }
  list $capacity $usage
}

# The router's count needs a global route in this session.
if {[info exists ::env(CUT_GRID)] && $::env(CUT_GRID)} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $adjustment
  global_route -allow_congestion
}

set report [open $out_file w]
puts $report [format "spine %.3f um (y %.3f to %.3f), routing adjustment %.2f, layers %s" \
  $spine $spine_low $spine_high $adjustment [join $horizontal {, }]]
set worst ""
foreach cut $cuts {
  lassign $cut label x
  set by_unit [dict create]
  set crossing 0
  foreach span $spans {
    lassign $span x0 x1 unit
    if {$x0 < $x && $x1 > $x} {
      dict incr by_unit $unit
      incr crossing
    }
  }
  set tracks 0
  set per_layer {}
  foreach layer $horizontal {
    set free [free_tracks $layer $x $spine_low $spine_high]
    incr tracks $free
    lappend per_layer "$layer $free"
  }
  set usable [expr {int($tracks * (1.0 - $adjustment))}]
  puts $report [format "cut %-28s x %8.3f  nets %5d  tracks %5d (%s), after adjustment %5d" \
    $label $x $crossing $tracks [join $per_layer {, }] $usable]

  # Other spine heights: the macros' blocked tracks stay, the rest scales
  # with the height, straps included.
  set projected {}
  foreach height $::env(CUT_HEIGHTS) {
    set free 0.0
    foreach layer $horizontal {
      set all [all_tracks $layer $spine_low $spine_high]
      set under_macros [expr {$all - [free_tracks $layer $x $spine_low $spine_high macros]}]
      set open [free_tracks $layer $x $spine_low $spine_high]
      set strap_share [expr {$all > $under_macros ? 1.0 - double($open) / ($all - $under_macros) : 0.0}]
      set free [expr {$free + max(0.0, ($all * $height / $spine - $under_macros) * (1.0 - $strap_share))}]
    }
    lappend projected [format "%s um %d" $height [expr {int($free * (1.0 - $adjustment))}]]
  }
  puts $report "    tracks after adjustment at other heights: [join $projected {, }]"
  if {[info exists ::env(CUT_GRID)] && $::env(CUT_GRID)} {
    lassign [grid_edges $x $spine_low $spine_high] capacity usage
    puts $report [format "    router: %.0f tracks across the gcell edges of the cut, %.0f taken by wires and blockages, %.0f free" \
      $capacity $usage [expr {$capacity - $usage}]]
  }
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $report [format "    %-22s %5d" $unit $count]
  }
  # The worst cut is the fullest, not the one with most nets: a cut through an
  # SRAM has less than half the tracks of one beside it.
  set share [expr {double($crossing) / max(1, $usable)}]
  if {$worst eq "" || $share > [lindex $worst 4]} { set worst [list $label $crossing $usable $x $share] }
}
puts $report [format "fullest cut: %s at x %.3f, %d nets against %d tracks (%.0f%%)" \
  [lindex $worst 0] [lindex $worst 3] [lindex $worst 1] [lindex $worst 2] [expr {100 * [lindex $worst 4]}]]
close $report
puts [exec cat $out_file]
