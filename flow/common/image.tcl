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
  file mkdir [file dirname $::env(OUTPUT)]
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(OUTPUT)
}
gui::show "draw $routed" false
