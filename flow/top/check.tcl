# Floorplan and scan check of the placed top: the layout (DEF) and the flow's
# settings held to the targets below. Every item prints PASS or FAIL, and any
# FAIL ends the run with 1.

# targets
set target(top_layer) M7
set target(min_layer) M2
set target(channel) 12.0
set target(spine_utilization) 0.58
set target(west_pins) {vox_in_* scan_* clk_core rst_core_n}
set target(pin_layers) {M4 M5 M6}
set target(ingress_reach) 20.0
set target(chains) 9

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
proc is_macro {inst} { [$inst getMaster] isBlock }
proc is_physical {inst} { regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName] }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# settings
verdict [expr {$::env(MAX_LAYER) eq $target(top_layer) && $::env(MIN_LAYER) eq $target(min_layer)}] settings \
  "signals route on $::env(MIN_LAYER) to $::env(MAX_LAYER) (target $target(min_layer) to $target(top_layer))"
verdict [expr {$::env(TILE_CHANNEL) <= $target(channel)}] settings \
  "tile channel set to $::env(TILE_CHANNEL) um (at most $target(channel))"

# macros: tiles in two rows around the spine, the north row upright and the
# south row mirrored; slab buffers in facing pairs; result buffers turned to the
# east edge
set die [$block getDieArea]
set tiles {}
set slabs {}
set results {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  switch -glob [[$inst getMaster] getName] {
    fp_tile { lappend tiles $inst }
    fakeram_256x64 { lappend slabs $inst }
    fakeram7_128x64 { lappend results $inst }
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
set wrong {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMin] > $middle} {
    lappend north $tile
    if {[$tile getOrient] ne "R0"} { lappend wrong "[$tile getName] [$tile getOrient]" }
  } else {
    lappend south $tile
    if {[$tile getOrient] ne "MX"} { lappend wrong "[$tile getName] [$tile getOrient]" }
  }
}
verdict [expr {[llength $north] == 4 && [llength $south] == 4 && ![llength $wrong]}] macros \
  "[llength $north] tiles north (R0), [llength $south] south (MX), wrong: $wrong"

set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slabs]
set wrong {}
foreach {west east} $sorted {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend wrong "[$west getName] [$west getOrient] / [$east getName] [$east getOrient]"
  }
}
verdict [expr {[llength $slabs] == 8 && ![llength $wrong]}] macros \
  "[llength $slabs] slab buffers in pairs with pin edges facing (MY then R0), wrong: $wrong"
set wrong {}
foreach result $results {
  if {[$result getOrient] ne "MY"} { lappend wrong "[$result getName] [$result getOrient]" }
}
verdict [expr {[llength $results] == 2 && ![llength $wrong]}] macros \
  "[llength $results] result buffers with pins east (MY), wrong: $wrong"

# spine: the rows between the tile rows
set rows [$block getRows]
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "spine: %.2f to %.2f um, %.1f um tall, rows %.0f um2" [um $spine_low] [um $spine_high] \
  [um [expr {$spine_high - $spine_low}]] $row_area]

# channels between tiles of a row: plain, and at most the target wide
set widths {}
foreach row [list $north $south] {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set west [[lindex $ordered [expr {$i - 1}]] getBBox]
    set east [[lindex $ordered $i] getBBox]
    lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
  }
}
set widest [tcl::mathfunc::max {*}$widths]
verdict [expr {$widest <= $target(channel) + 1e-6}] channels [format "widest tile channel %.2f um" $widest]

# utilization of the spine's rows by standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
}
set utilization [expr {$cell_area / $row_area}]
verdict [expr {$utilization <= $target(spine_utilization)}] utilization \
  [format "%.1f%% of the spine's rows, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(spine_utilization)}]]

# keep-outs: every cell in the spine, none within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set outside {}
set in_halo {}
set macro_boxes [lmap inst [concat $tiles $slabs $results] {$inst getBBox}]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { lappend outside [$inst getName] }
  if {[is_physical $inst]} continue
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      lappend in_halo [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $outside]}] keep-outs "[llength $outside] cells outside the spine: [lrange $outside 0 4]"
verdict [expr {![llength $in_halo]}] keep-outs \
  "[llength $in_halo] cells within $::env(MACRO_HALO) um of a macro: [lrange $in_halo 0 4]"

# pins: the west group on the west edge, the rest on the east, both within the
# spine, on the pin layers
set wrong {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set west 0
  foreach pattern $target(west_pins) { if {[string match $pattern $name]} { set west 1 } }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {$west ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$edge || [$box yMin] < $spine_low || [$box yMax] > $spine_high || $layer ni $target(pin_layers)} {
        lappend wrong "$name at [um [$box xMin]] [um [$box yMin]] on $layer"
      }
    }
  }
}
verdict [expr {![llength $wrong]}] pins "[llength $wrong] pins off their edge, the spine or the pin layers: [lrange $wrong 0 4]"

# The voxel input leaves little time inside the block, so the first flop of
# each data bit stands near its pin. (vox_in_valid meets the ready flop in a
# gate first.)
proc loads {net} {
  set found {}
  foreach pin [$net getITerms] { if {[$pin isInputSignal]} { lappend found $pin } }
  return $found
}
proc first_flops {net} {
  set nets [list $net]
  set found {}
  for {set i 0} {$i < [llength $nets] && $i < 50} {incr i} {
    foreach pin [loads [lindex $nets $i]] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}
set far {}
set worst 0.0
foreach port [$block getBTerms] {
  if {![string match "vox_in_data*" [$port getName]]} continue
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set flops [first_flops [$port getNet]]
  if {![llength $flops]} { lappend far "[$port getName] reaches no flop"; continue }
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [um [expr {abs([$box xMin] - [$pin_box xMin]) + abs(([$box yMin] + [$box yMax]) / 2 - [$pin_box yMin])}]]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $target(ingress_reach)} { lappend far [format "%s %.1f um" [$port getName] $distance] }
  }
}
verdict [expr {![llength $far]}] ingress [format "first voxel input flops at most %.1f um from their pins (target %.0f), far: %s" \
  $worst $target(ingress_reach) [lrange $far 0 4]]

# scan: nine chains, chain t from scan_in[t] through tile t and then top flops
# of the core clock to scan_out[t], chain 8 through the fabric flops alone
proc is_scan {inst} { string match "SDF*" [[$inst getMaster] getName] }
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
# the next stage behind a net, through buffers and inverters: a flop, a tile
# or an output port
proc next_stage {net} {
  set nets [list $net]
  set found {}
  for {set i 0} {$i < [llength $nets] && $i < 5000} {incr i} {
    set net [lindex $nets $i]
    foreach out [$net getBTerms] {
      if {[string match "scan_out*" [$out getName]]} { lappend found [list port [$out getName]] }
    }
    foreach pin [loads $net] {
      set inst [$pin getInst]
      set term [[$pin getMTerm] getName]
      if {[is_scan $inst] && $term eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_macro $inst] && $term eq "scan_in"} {
        lappend found [list tile $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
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

set visited [dict create]
set chain_faults {}
set recorded {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set clock [expr {$chain < 8 ? "clk_core" : "clk_fabric"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing or unconnected"; continue }
  set net [$port getNet]
  set order {}
  set tile_seen 0
  set ended ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain has [llength $next] successors after [expr {$tile_seen ? "its tile and " : ""}][llength $order] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set ended $object; break }
    if {$kind eq "tile"} {
      if {[llength $order] || $tile_seen || [$object getName] ne "u_tile_$chain"} {
        lappend chain_faults "chain $chain meets [$object getName] after [llength $order] flops"
      }
      set tile_seen 1
      set net [[$object findITerm scan_out] getNet]
      if {$net eq "NULL"} { lappend chain_faults "chain $chain: [$object getName]/scan_out unconnected"; break }
      continue
    }
    if {[dict exists $visited $object]} { lappend chain_faults "chain $chain loops at [$object getName]"; break }
    dict set visited $object 1
    lappend order [$object getName]
    if {[clock_root $object] ne $clock} {
      lappend chain_faults "chain $chain: [$object getName] is on [clock_root $object], not $clock"
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_faults "chain $chain: [$object getName]/QN unconnected"; break }
  }
  if {$ended ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$ended'" }
  if {$chain < 8 && !$tile_seen} { lappend chain_faults "chain $chain does not pass u_tile_$chain" }
  if {[llength $order] && [string match "*first_stage*" [lindex $order end]]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage, [lindex $order end]"
  }
  lappend recorded $order
  puts "chain $chain: [llength $order] top flops"
}
set missed [expr {[llength $flops] - [dict size $visited]}]
verdict [expr {![llength $chain_faults] && $missed == 0}] scan \
  "$target(chains) chains, [dict size $visited] flops on them, $missed off every chain; faults: [lrange $chain_faults 0 4]"

# the stitching's record, if it names the chains, must match what is wired
if {[file exists $::env(CHAIN)]} {
  set file [open $::env(CHAIN)]
  set names [lmap line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set line
  }]
  close $file
  set wired [concat {*}$recorded]
  verdict [expr {[lsort $names] eq [lsort $wired]}] scan \
    "record $::env(CHAIN) lists [llength $names] flops, the layout chains [llength $wired]"
} else {
  verdict 0 scan "no chain record at $::env(CHAIN)"
}

# bump points: sign-off's power sources must be the ones that the floorplan
# wrote for this die
proc source_lines {path} {
  set lines {}
  if {![file exists $path]} { return $lines }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(VDD|VSS) = } $line]} { lappend lines [string trim $line] }
  }
  close $file
  return [lsort $lines]
}
set power_config [expr {[info exists ::env(POWER_CONFIG)] ? $::env(POWER_CONFIG) : "signoff/fp_top.layout.toml"}]
set floorplan_sources [source_lines $::env(LEVEL_DIR)/power_sources.txt]
set config_sources [source_lines $power_config]
verdict [expr {[llength $floorplan_sources] == 2 && $floorplan_sources eq $config_sources}] power \
  "$power_config holds [llength $config_sources] of the floorplan's 2 source lists, equal: [expr {$floorplan_sources eq $config_sources}]"

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
