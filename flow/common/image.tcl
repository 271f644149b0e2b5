# Picture of a stage, drawn from its DEF: units in the colours of
# IMAGE_GROUPS, and on a routed stage the wiring as well

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT)
set routed [expr {[string match "*final*" $::env(INPUT)] || [string match "*route*" $::env(INPUT)]}]

proc draw {routed} {
  foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    gui::set_display_controls $control visible false
  }
  if {!$routed} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
  }
  set colour 0
  foreach pattern $::env(IMAGE_GROUPS) {
    select -type Inst -name $pattern -highlight $colour
    incr colour
  }
  # IMAGE_RESOLUTION in um a pixel, or IMAGE_PIXELS along the longer side
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  } else {
    set die [[ord::get_db_block] getDieArea]
    set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set resolution [expr {$longer / $::env(IMAGE_PIXELS)}]
  }
  file mkdir [file dirname $::env(OUTPUT)]
  if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) eq "spine"} {
    save_image -resolution $resolution -area [spine_area] $::env(OUTPUT)
  } else {
    save_image -resolution $resolution $::env(OUTPUT)
  }
}

# The top's spine, between the facing edges of the two rows of tiles, with
# a margin of 3 um
proc spine_area {} {
  set block [ord::get_db_block]
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set low [$die yMin]
  set high [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fp_tile"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} { set low [expr {max($low, [$box yMax])}] }
    if {[$box yMin] >= $middle} { set high [expr {min($high, [$box yMin])}] }
  }
  list [expr {[$die xMin] / $scale}] [expr {$low / $scale - 3}] [expr {[$die xMax] / $scale}] [expr {$high / $scale + 3}]
}
gui::show "draw $routed" false
