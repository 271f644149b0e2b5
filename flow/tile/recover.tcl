# Power recovery on spare setup slack: a slower threshold voltage (SLVT to
# LVT, LVT to RVT) and, where RECOVER_TREE_PASSES asks for it after the tree,
# a smaller drive, one cell at a time, kept where the worst paths through the
# cell and through its drivers keep RECOVER_MARGIN (ps) at SS, or their slack
# before the stage if that was less.
#
# The cells of the level's port paths are held: the fan-out of every input
# but the clocks up to the first register, the fan-in of every output back to
# the launching register, and the loads of the nets that those cells drive.
# The timing models that the top reads then keep the port paths as they are.
# Clock network cells, registers, clock gates, ties, spares and fixed cells
# are never touched.

source [file join [file dirname [info script]] ../common/stage.tcl]

# After routing, threshold voltages alone, which keep every cell's footprint
# and so the wiring
load_stage 1
if {[string match 5_* $::stage]} {
  set passes {vt}
  extract_for_timing
} else {
  set passes $::env(RECOVER_TREE_PASSES)
  estimate_parasitics -placement
}
report_stage none
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.before.figures

set margin [sta::time_ui_sta $::env(RECOVER_MARGIN)]
set ::before [sta::worst_slack_cmd max]
set ::before_hold [sta::worst_slack_cmd min]

# held cells, traced on the database: forward from the inputs and back from
# the outputs, through every cell but registers and clock gates
proc is_register {inst} {
  regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]
}
set held [dict create]
set pending {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lappend pending [list $net [$bterm getIoType]]
}
while {[llength $pending]} {
  lassign [lindex $pending end] net direction
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    if {[dict exists $held [$inst getName]] || [is_register $inst]} continue
    dict set held [$inst getName] 1
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL"} continue
      if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend pending [list [$next getNet] $direction]
      }
    }
  }
}
set cone [dict size $held]
foreach name [dict keys $held] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { dict set held [[$load getInst] getName] 1 }
    }
  }
}
puts "recover: $cone cells on port paths, [dict size $held] held with their loads"

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc outputs_of {name} {
  get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"
}

# Pin properties give slack in the user's unit (ps), the timer's own
# commands in seconds; the script compares in seconds.
proc pin_slack {pin path_delay} {
  set slack [get_property $pin slack_$path_delay]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  sta::time_ui_sta $slack
}

proc worst_slack {name} {
  set worst 1e30
  foreach pin [outputs_of $name] {
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}

# The worst path through the cell and through each of its drivers, whose
# load the change alters
proc worst_slack_around {name} {
  set pins [outputs_of $name]
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"] }
  }
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}

# candidates
set candidates {}
set skipped [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG|DLL|TIE)} $master]} continue
  if {[string match spare_* $name] || [$inst isDoNotTouch]} { dict incr skipped spare; continue }
  if {[dict exists $held $name]} { dict incr skipped held; continue }
  if {[is_clock_cell $inst]} { dict incr skipped clock; continue }
  lappend candidates $name
}
puts "recover: [llength $candidates] candidates; skipped [dict get $skipped held] held, [dict get $skipped clock] clock, [dict get $skipped spare] spare or fixed"

# drive sizes of one family, smallest first
proc size_value {size} {
  if {[regexp {^xp(\d+)$} $size -> fraction]} { return [expr {double("0.$fraction")}] }
  regexp {^x(\d+)(?:p(\d+))?$} $size -> whole fraction
  if {$fraction eq ""} { set fraction 0 }
  return [expr {$whole + double("0.$fraction")}]
}
set families [dict create]
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $cell]
  set barred 0
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} { set barred 1 }
  }
  if {$barred} continue
  if {![regexp {^(.*?)(xp\d+|x\d+(?:p\d+)?)(f?_ASAP7_75t_(?:SL|L|R))$} $name -> base size tail]} continue
  dict lappend families $base$tail [list [size_value $size] $name]
}
set smaller [dict create]
dict for {family members} $families {
  set members [lsort -real -index 0 -unique $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    dict set smaller [lindex $members $i 1] [lindex $members [expr {$i - 1}] 1]
  }
}

proc slower {master} {
  if {![regsub {_SL$} $master _L next] && ![regsub {_L$} $master _R next]} { return "" }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $next]} { return "" }
  }
  return $next
}

# One pass: each candidate with room, most slack first, tries its next cell
# and keeps it when the worst path through it still meets the margin.
proc recover_pass {label candidates next_of} {
  upvar margin margin
  set ranked {}
  foreach name $candidates {
    set slack [worst_slack $name]
    if {$slack < 1e29 && $slack > $margin} { lappend ranked [list $name $slack] }
  }
  set kept 0
  set undone 0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set next [$next_of $master]
    if {$next eq ""} continue
    set lib_cell [get_lib_cells -quiet */$next]
    if {![llength $lib_cell]} continue
    set key [get_full_name $cell]
    if {![dict exists $::original $key]} {
      dict set ::original $key $master
      dict set ::handles $key $cell
    }
    set floor [expr {min($margin, [worst_slack_around $name])}]
    replace_cell $cell [lindex $lib_cell 0]
    if {[worst_slack_around $name] < $floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
    } else {
      incr kept
    }
  }
  puts "recover: $label: [llength $ranked] with room, $kept kept, $undone undone"
}

proc smaller_of {master} {
  if {[dict exists $::smaller $master]} { return [dict get $::smaller $master] }
  return ""
}

set ::original [dict create]
set ::handles [dict create]
foreach pass $passes {
  switch $pass {
    vt { recover_pass "threshold voltage" $candidates slower }
    size { recover_pass "drive" $candidates smaller_of }
    default { error "recover: unknown pass $pass" }
  }
}

# A change also moves the slews of its driver's other loads, so a path can
# still fall under the margin, or under its slack before the stage, at setup
# or at hold. Such a path gets back its changed cells, then those beside it
# (the other loads of its nets), one at a time until it meets its floor,
# worst path first.
proc restore_path {path_delay floor} {
  set end [lindex [find_timing_paths -path_delay $path_delay] 0]
  set endpoint [$end pin]
  set on {}
  set beside {}
  foreach pin [lreverse [[$end path] pins]] {
    lappend on [get_full_name [get_cells -of_objects $pin]]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend beside [get_full_name [get_cells -of_objects $load]]
    }
  }
  set changed 0
  foreach key [concat $on $beside] {
    if {![restore $key]} continue
    incr changed
    if {[pin_slack $endpoint $path_delay] >= $floor} break
  }
  return $changed
}

# a changed cell back to its master of the stage's input
proc restore {key} {
  if {![dict exists $::original $key]} { return 0 }
  set cell [dict get $::handles $key]
  set master [dict get $::original $key]
  if {[get_property $cell ref_name] eq $master} { return 0 }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return 1
}

set floors [dict create max [expr {min($margin, $::before)}] \
  min [expr {min([sta::time_ui_sta $::env(HOLD_MARGIN)], $::before_hold)}]]
dict for {path_delay floor} $floors {
  set rounds 0
  set restored 0
  while {[sta::worst_slack_cmd $path_delay] < $floor && $rounds < $::env(RECOVER_RESTORE_ROUNDS)} {
    incr rounds
    set changed [restore_path $path_delay $floor]
    if {!$changed} break
    incr restored $changed
  }
  puts "recover: $path_delay: $restored cells restored on $rounds paths under [sta::time_sta_ui $floor] ps"
}

# Slew and capacitance limits: a changed cell that now drives a pin over a
# limit goes back to its master of the stage's input.
set report $::stage_dir/reports/$::stage.limits.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set restored 0
foreach line [split [read [set file [open $report]]] \n][close $file] {
  set pin [lindex $line 0]
  if {$pin eq "" || ![llength [get_pins -quiet $pin]]} continue
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    incr restored [restore [get_full_name [get_cells -of_objects $driver]]]
  }
}
puts "recover: $restored cells restored for slew or capacitance"

# The stage fails where a path stays under its floor.
dict for {path_delay floor} $floors {
  set worst [sta::worst_slack_cmd $path_delay]
  if {$worst < $floor} {
    error "recover: $path_delay slack [sta::time_sta_ui $worst] ps stays under its floor of [sta::time_sta_ui $floor] ps"
  }
}
if {"size" in $passes} {
  detailed_placement
  check_placement -verbose
}
report_stage none
save_stage
