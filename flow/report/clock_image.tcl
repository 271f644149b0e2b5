# Picture of a level's clock tree as built: the placement dimmed, the clock
# nets over it, the tree's buffers and the clock gates marked, and at the
# top the tiles named

proc stop {message} {
  puts "clock_image: $message"
  exit 1
}

foreach name {INPUT OUTPUT IMAGE_PIXELS MARKER_SIZE LEGEND_SIZE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
}
if {![file readable $::env(INPUT)]} { stop "missing $::env(INPUT)" }
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  if {![info exists ::env(LEF_FILES)]} { stop "a DEF needs LEF_FILES" }
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(INPUT)
}
set block [ord::get_db_block]

# Clock nets, each with its port: from the clock ports through buffers,
# inverters and the clock pins of clock gates
set nets [dict create]
set buffers [dict create]
set gates [dict create]
set pending {}
foreach port {clk_core clk_fabric} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} continue
  if {[$term getNet] eq "NULL"} { stop "clock port $port drives no net" }
  lappend pending [list [$term getNet] $port]
}
if {![llength $pending]} { stop "no clock port" }
while {[llength $pending]} {
  lassign [lindex $pending end] net port
  set pending [lrange $pending 0 end-1]
  if {[dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] $port
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK"} {
      dict set gates [$inst getName] 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set buffers [$inst getName] 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $port] }
    }
  }
}

# the tree's own nets: those that drive a buffer, inverter or gate of it
set trunk [dict create]
dict for {name port} $nets {
  foreach term [[$block findNet $name] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [[$term getInst] getName]
    if {[dict exists $buffers $inst] || [dict exists $gates $inst]} {
      dict set trunk $name 1
      break
    }
  }
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fp_tile"} { lappend tiles [$inst getName] }
}
set ports [lsort -unique [dict values $nets]]
puts "clock nets: [dict size $nets] ([dict size $trunk] to the tree's own cells), buffers and inverters:\
  [dict size $buffers], clock gates: [dict size $gates], tiles: [llength $tiles], ports: $ports"

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc center {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Highlight groups: 1 yellow, 3 magenta, 5 dark green, 6 dark magenta. The
# tree's cells are too small to see at this scale, so each gets a marker.
proc draw {nets trunk buffers gates tiles ports} {
  gui::set_display_controls Instances/* visible true
  foreach control {Nets/* Layers/* Instances/Physical/* Misc/*} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls Misc/Labels visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set groups {clk_core {1 5} clk_fabric {3 6}}
  dict for {net port} $nets {
    if {![dict exists $trunk $net]} { gui::highlight_net $net [lindex [dict get $groups $port] 1] }
  }
  dict for {net port} $nets {
    if {[dict exists $trunk $net]} { gui::highlight_net $net [lindex [dict get $groups $port] 0] }
  }
  set size $::env(MARKER_SIZE)
  foreach inst [dict keys $buffers] { add_label -position [center $inst] -anchor center -color red -size $size "\u25a0" }
  foreach inst [dict keys $gates] { add_label -position [center $inst] -anchor center -color cyan -size $size "\u25c6" }
  foreach inst $tiles { add_label -position [center $inst] -anchor center -color white -size $::env(LEGEND_SIZE) $inst }

  # the legend below the die, a line a label
  set die [[ord::get_db_block] getDieArea]
  set longer [um [expr {max([$die dx], [$die dy])}]]
  set resolution [expr {$longer / $::env(IMAGE_PIXELS)}]
  set legend [list "clk_core nets: yellow to buffers and gates, green to flops"]
  if {"clk_fabric" in $ports} { lappend legend "clk_fabric nets: magenta to buffers and gates, dark magenta to flops" }
  lappend legend "red \u25a0 buffers and inverters, cyan \u25c6 clock gates"
  set line [expr {2.2 * $::env(LEGEND_SIZE) * $resolution}]
  set margin [expr {([llength $legend] + 0.5) * $line}]
  set y [expr {[um [$die yMin]] - $line}]
  foreach text $legend {
    add_label -position [list [um [$die xMin]] $y] -anchor "left center" -color white -size $::env(LEGEND_SIZE) $text
    set y [expr {$y - $line}]
  }
  file mkdir [file dirname $::env(OUTPUT)]
  save_image -resolution $resolution -area [list [um [$die xMin]] [expr {[um [$die yMin]] - $margin}] \
    [um [$die xMax]] [um [$die yMax]]] $::env(OUTPUT)
}
gui::show [list draw $nets $trunk $buffers $gates $tiles $ports] false
