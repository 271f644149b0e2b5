# Top: the voxel input's window on the routed layout
#
# The pin flops behind the voxel input ports have a window of a few ps
# between setup at SS and hold at FF, and repair leaves it to the buffers it
# happened to pick on estimates: a path can end with hold to spare and setup
# short. On extracted parasitics, a path whose setup is under WINDOW_SETUP
# first gives back its hold buffer nearest the flop while its hold stays at
# WINDOW_HOLD_REMOVE or more, and the changed nets are routed again. Then
# each path is balanced by the threshold voltage of its hold buffers, which
# changes no footprint: a faster one where setup is under WINDOW_SETUP and
# hold can give, a slower one where hold is under WINDOW_HOLD and setup can
# give (ps, the flow's own figures).

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage 1
extract_for_timing
report_stage none
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.before.figures

set setup_floor $::env(WINDOW_SETUP)
set hold_floor $::env(WINDOW_HOLD)
set ladder {SL L R}

# The hold buffers on the path into a data pin, nearest the flop first: each
# drives the next alone.
proc hold_buffers_into {pin} {
  set buffers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]] || ![string match *hold* [get_full_name $cell]]} break
    lappend buffers $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $buffers
}

# the same buffer one step faster (-1) or slower (+1) in threshold voltage
proc step {cell direction} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem vt
  set index [expr {[lsearch $::ladder $vt] + $direction}]
  if {$index < 0 || $index >= [llength $::ladder]} { return "" }
  return [lindex [get_lib_cells -quiet */$stem[lindex $::ladder $index]] 0]
}

proc slacks {pin} {
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

proc data_pins {} {
  set pins {}
  foreach inst [insts_matching $::env(WINDOW_FLOPS)] {
    set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
    if {![llength $cell]} { set cell [get_cells -quiet [$inst getName]] }
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data]} { lappend pins [list [$inst getName] $data] }
  }
  return $pins
}

# hold buffers out where setup is short
set removed {}
foreach entry [data_pins] {
  lassign $entry name data
  lassign [slacks $data] setup hold
  if {$setup >= $setup_floor} continue
  set buffer [lindex [hold_buffers_into $data] 0]
  if {$buffer eq ""} continue
  set in [get_pins -of_objects $buffer -filter "direction == input"]
  set out [get_pins -of_objects $buffer -filter "direction == output"]
  set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
                       [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
  if {$hold - 1.05 * $delay < $::env(WINDOW_HOLD_REMOVE)} continue
  lappend removed [get_full_name $buffer]
}
if {[llength $removed]} {
  global_route -start_incremental
  foreach name $removed {
    set inst [[block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt
  extract_for_timing
}
puts "window: [llength $removed] hold buffers removed"

set changed 0
set flops 0
set report [open $::stage_dir/reports/$::stage.window.rpt w]
puts $report [format "%-44s %15s %15s %8s" "pin flop" "setup before" "hold before" "changed"]
puts $report [format "%-44s %15s %15s" "" "after" "after"]
foreach inst [insts_matching $::env(WINDOW_FLOPS)] {
  set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
  if {![llength $cell]} { set cell [get_cells -quiet [$inst getName]] }
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {![llength $data]} continue
  incr flops
  lassign [slacks $data] setup hold
  set before [list $setup $hold]
  set count 0
  foreach buffer [hold_buffers_into $data] {
    foreach direction {-1 1} {
      while {1} {
        lassign [slacks $data] setup hold
        if {$direction < 0 && !($setup < $setup_floor && $hold > $hold_floor)} break
        if {$direction > 0 && !($hold < $hold_floor && $setup > $setup_floor)} break
        set master [get_property $buffer ref_name]
        set next [step $buffer $direction]
        if {$next eq ""} break
        replace_cell $buffer $next
        lassign [slacks $data] after_setup after_hold
        if {min($after_setup - $setup_floor, $after_hold - $hold_floor) < min($setup - $setup_floor, $hold - $hold_floor)} {
          replace_cell $buffer [lindex [get_lib_cells */$master] 0]
          break
        }
        incr count
      }
    }
  }
  lassign [slacks $data] setup hold
  puts $report [format "%-44s %7.1f %7.1f %7.1f %7.1f %8d" [$inst getName] {*}$before $setup $hold $count]
  incr changed $count
}
close $report
puts "window: $flops pin flops, $changed hold buffers changed in threshold voltage"

report_stage none
save_stage
