# Setup and hold slack into the clock gates' enables at the placed stage, by
# unit, with placement wire estimates and ideal clocks as placement sees them

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage
estimate_parasitics -placement

set enables [get_pins -quiet -hierarchical */ENA]
set enables [lsearch -all -inline -not [lmap pin $enables {
  expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : ""}
}] {}]
if {![llength $enables]} { error "gate_enables: no clock gate enable found" }

foreach check {max min} corner {ss ff} {
  set slacks [dict create]
  foreach pin $enables {
    set path [find_timing_paths -to $pin -path_delay $check -corner $corner]
    if {![llength $path]} { error "gate_enables: no $check path to [get_full_name $pin]" }
    set parts [split [get_full_name $pin] /]
    set unit [expr {[llength $parts] > 2 ? [regsub {\[[0-9]+\]} [lindex $parts 0] {[*]}] : "own cells"}]
    dict lappend slacks $unit [list [$path slack] [get_full_name $pin]]
  }
  puts "clock gate enables, $check at $corner, [llength $enables] gates"
  dict for {unit entries} $slacks {
    lassign [lindex [lsort -real -index 0 $entries] 0] slack pin
    puts [format "  %-24s %4d gates  worst %+7.1f ps  %s" $unit [llength $entries] [expr {$slack * 1e12}] $pin]
  }
}
