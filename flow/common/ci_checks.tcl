# Checks that stop CI on a placed level: unconstrained endpoints and other
# gaps of the constraints, illegal macros, and supplies left unconnected.
# Constraints that match nothing show as warnings of read_sdc, which the
# make recipe finds in this session's log.

source [file join [file dirname [info script]] stage.tcl]

load_stage
set failures {}
set report $::stage_dir/reports/$::stage.txt

# constraints
check_setup -verbose > $::stage_dir/reports/$::stage.setup.rpt
set file [open $::stage_dir/reports/$::stage.setup.rpt]
foreach line [split [read $file] \n] {
  if {[string match "Warning:*" $line]} { lappend failures "check_setup: $line" }
}
close $file

# macros: placed, inside the core, on the site grid, in a legal orientation,
# and apart from each other
set core [[block] getCoreArea]
set boxes {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed"; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] % 10 || [$box yMin] % 10} { lappend failures "macro $name is off the placement grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every power and ground pin on a net, and each grid whole
set open 0
foreach inst [[block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open
      if {$open <= 5} { lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected" }
    }
  }
}
if {$open > 5} { lappend failures "[expr {$open - 5}] more supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid of $net: $message" }
}

set out [open $report w]
foreach failure $failures { puts $out "FAIL $failure" }
puts $out "[llength $failures] failed"
close $out
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "ci checks: passed"
