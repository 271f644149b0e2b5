# Floorplan and scan check of a placed block: the layout (DEF) and the flow's
# settings held to the targets below. Every item prints PASS or FAIL, and any
# FAIL ends the run with 1.

# targets
set target(utilization) 0.58
set target(top_layer) M6
set target(supply_layer) M6
set target(pin_edge) bottom
set target(chains) 1
set target(macro_orients) {R0 MX MY R180}
# The tree, hold buffers and repair on routes added 3% after placement in our
# runs; the band lets a placed block grow by up to 15% to the target.
set target(placed_low) [expr {$target(utilization) / 1.15}]
set target(placed_high) $target(utilization)
# The accumulator file is padded; the box of its cells must not be packed
# above the placer's target density.
set target(padded_density) $::env(PLACE_DENSITY)

set failures 0
proc verdict {ok item text} {
  if {$ok} { puts "PASS $item: $text" } else { puts "FAIL $item: $text"; incr ::failures }
}

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::micron} }
proc level {name} { [$::tech findLayer $name] getRoutingLevel }
proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# settings
verdict [expr {$::env(MAX_LAYER) eq $target(top_layer)}] settings \
  "signal routing ends on $::env(MAX_LAYER) (target $target(top_layer))"
verdict [expr {[level $::env(PIN_LAYER)] <= [level $target(top_layer)]}] settings \
  "pins on $::env(PIN_LAYER), at or below $target(top_layer)"

# utilization: cells, taps and macros over the core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
}
set utilization [expr {$cell_area / $core_area}]
verdict [expr {$utilization >= $target(placed_low) && $utilization <= $target(placed_high)}] utilization \
  [format "%.1f%% placed, band %.1f%% to %.1f%% for %.0f%% at the end" [expr {100 * $utilization}] \
    [expr {100 * $target(placed_low)}] [expr {100 * $target(placed_high)}] [expr {100 * $target(utilization)}]]

# keep-outs: the core margin, no cell outside the core, the far half's
# region, and room around the padded cells
set margin [expr {round($::env(CORE_MARGIN) * $micron)}]
verdict [expr {[$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin &&
               [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}] keep-outs \
  "core $::env(CORE_MARGIN) um inside the die on every side"
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
verdict [expr {$outside == 0}] keep-outs "$outside cells outside the core"

proc matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
    }
  }
  return $found
}
# The far half's region guides global placement and is then released, so
# the check looks at where its cells ended up.
set far [matching $::env(FAR_HALF)]
set record [file join [file dirname $::env(INPUT)] reports far_half.txt]
if {![file exists $record] || ![llength $far]} {
  verdict 0 keep-outs "no far half recorded in $record, or no cells match $::env(FAR_HALF)"
} else {
  set file [open $record]
  set border [string trim [read $file]]
  close $file
  set total 0.0
  set inside 0.0
  foreach inst $far {
    set box [$inst getBBox]
    set total [expr {$total + [area $inst]}]
    if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] >= $border - 2.0} { set inside [expr {$inside + [area $inst]}] }
  }
  verdict [expr {$inside >= 0.95 * $total}] keep-outs \
    [format "%.1f%% of the far half's cell area above %.1f um (95%% needed)" [expr {100 * $inside / $total}] $border]
}
set padded [matching $::env(PADDED)]
if {[llength $padded]} {
  set x0 [$core xMax]; set y0 [$core yMax]; set x1 [$core xMin]; set y1 [$core yMin]
  foreach inst $padded {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set inside 0.0
  foreach inst [$block getInsts] {
    if {[string match "FILLER*" [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside [expr {$inside + [area $inst]}] }
  }
  set density [expr {$inside / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  verdict [expr {$density <= $target(padded_density)}] keep-outs \
    [format "padded cells' box at %.1f%% density, placer's target %.1f%%, core %.1f%%" \
      [expr {100 * $density}] [expr {100 * $target(padded_density)}] [expr {100 * $utilization}]]
}

# pins: signals on the edge that faces the spine, supplies on the top layer
set wrong {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $target(supply_layer)} { lappend wrong "[$port getName] on $layer" }
      } elseif {[$box yMin] != [$die yMin] || [level $layer] > [level $target(top_layer)]} {
        lappend wrong "[$port getName] at [um [$box xMin]] [um [$box yMin]] on $layer"
      }
    }
  }
}
verdict [expr {![llength $wrong]}] pins "[llength $wrong] pins off the $target(pin_edge) edge or layer: [lrange $wrong 0 4]"

# macros
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni $target(macro_orients)} { lappend turned "[$inst getName] [$inst getOrient]" }
}
verdict [expr {![llength $turned]}] macros "$macros macros, [llength $turned] in a wrong orientation $turned"

# scan: follow each chain from its scan_in through buffers and inverters
proc is_scan {inst} { string match "SDF*" [[$inst getMaster] getName] }
proc loads {net} {
  set found {}
  foreach pin [$net getITerms] { if {[$pin isInputSignal]} { lappend found $pin } }
  return $found
}
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set pin [expr {[string match "ICG*" [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell findITerm A]}]
    if {$pin eq "NULL"} { return "" }
  }
  return ""
}
set flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  # spare flops stay off the chains (specification, Spare cells)
  if {[string match spare_* [$inst getName]]} { if {[is_scan $inst]} { incr spare_flops }; continue }
  if {[is_scan $inst]} { lappend flops $inst } elseif {[regexp {^(DFF|DH|DL)} $name]} { incr plain }
}
puts "spare flops, off the chains: $spare_flops"
verdict [expr {$plain == 0}] scan "[llength $flops] scan flops, $plain plain flops or latches"

# The next scan input behind a net, through the buffers and inverters that
# repair may have put on the way: {flop} or {"" port} or {}.
proc next_stage {net} {
  set nets [list $net]
  set found {}
  for {set i 0} {$i < [llength $nets] && $i < 5000} {incr i} {
    set net [lindex $nets $i]
    foreach out [$net getBTerms] {
      if {[string match "scan_out*" [$out getName]]} { lappend found [list "" [$out getName]] }
    }
    foreach pin [loads $net] {
      set inst [$pin getInst]
      if {[is_scan $inst] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list $inst ""]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}
set chains {}
set forks 0
foreach port [$block getBTerms] {
  if {![string match "scan_in*" [$port getName]]} continue
  set chain {}
  set net [$port getNet]
  set end ""
  while {[llength $chain] <= [llength $flops]} {
    set found [next_stage $net]
    if {[llength $found] != 1} { if {[llength $found] > 1} { incr forks }; break }
    lassign [lindex $found 0] inst end
    if {$end ne ""} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  lappend chains [list [$port getName] $end $chain]
}
verdict [expr {$forks == 0}] scan "$forks chains fork"
verdict [expr {[llength $chains] == $target(chains)}] scan "[llength $chains] chains (target $target(chains))"
foreach entry $chains {
  lassign $entry start end chain
  set members [lsort -unique [lmap inst $chain { $inst getName }]]
  verdict [expr {$end ne "" && [llength $members] == [llength $chain]}] scan \
    "chain from $start: [llength $chain] flops, ends at [expr {$end eq "" ? "no scan_out" : $end}]"
  verdict [expr {[llength $chain] == [llength $flops]}] scan \
    "chain from $start holds [llength $chain] of [llength $flops] scan flops"
  set roots [lsort -unique [lmap inst $chain { clock_root $inst }]]
  verdict [expr {[llength $roots] == 1 && [lindex $roots 0] ne ""}] scan "chain from $start is clocked from $roots"
  set last [lindex $chain end]
  set avoided 0
  foreach pattern $::env(SCAN_AVOID_END) {
    if {$last ne "" && [string match $pattern [$last getName]]} { set avoided 1 }
  }
  verdict [expr {!$avoided}] scan "chain from $start ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
  if {[info exists ::env(CHAIN)] && [file exists $::env(CHAIN)]} {
    set file [open $::env(CHAIN)]
    set recorded [lsort [lsearch -all -inline -not -glob [split [string trim [read $file]] \n] "#*"]]
    close $file
    verdict [expr {$recorded eq $members}] scan "chain from $start has the members that the stitching recorded"
  }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
