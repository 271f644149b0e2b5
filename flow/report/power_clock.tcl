# Power of every instance of a sign-off run, first with the run's activity and
# then with every pin off the clock nets held still: what a flop keeps in the
# second table is the power of its clock pin.
#
# Inputs from the environment: LIB_FILES (the TT libraries that the run's
# power step read), RUN_DIR (the sign-off output), OUT_DIR.

proc stop {message} {
  puts "power_clock: $message"
  exit 1
}

foreach name {LIB_FILES RUN_DIR OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
}
set run $::env(RUN_DIR)
set odb $run/layout/final.odb
set spef $run/parasitics/TT.spef
set sdc $run/power/ports.sdc
set activity $run/activity/activity.tcl
foreach file [concat $::env(LIB_FILES) $odb $spef $sdc $activity] {
  if {![file readable $file]} { stop "missing $file" }
}
file mkdir $::env(OUT_DIR)

# design as the power step loads it
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $odb
# the parasitics divide hierarchy with the divider that their header names
set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The ports file gives its loads in pF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sdc
# the activity file keeps its table in ::so::activity
namespace eval ::so {}
source $activity

proc write_table {path} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
  return $total
}

set total [write_table $::env(OUT_DIR)/all_active.tsv]
puts [format "all pins active: %.6f mW" [expr {$total * 1e3}]]

# Clock nets: from the clock ports through buffers, inverters and the clock
# pins of clock gates.
set clock_ports [get_ports -quiet {clk_core clk_fabric}]
if {![llength $clock_ports]} { stop "no clock port" }
set pending {}
set clock_names {}
foreach port $clock_ports {
  lappend clock_names [get_full_name $port]
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} { stop "clock port [get_full_name $port] drives no net" }
  lappend pending $net
}
set clock_nets [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} continue
  dict set clock_nets $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    set through [expr {[regexp {^(BUF|HB|INV|CKINV)} $cell] || ([regexp {^ICG} $cell] && [get_property $pin lib_pin_name] eq "CLK")}]
    if {!$through} continue
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$out net] ne "NULL"} { lappend pending [$out net] }
    }
  }
}
set list [open $::env(OUT_DIR)/clock_nets.txt w]
foreach name [lsort [dict keys $clock_nets]] { puts $list [string map {\\ {}} $name] }
close $list
puts "clock nets: [dict size $clock_nets]"

# Every other pin and port is held still at its high-time share. The share
# is read from the activity file's table: reading it back from each pin ran
# longer than the rest of the session together.
proc high_share {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} { stop "no activity for $name" }
  return [lindex $::so::activity($name) 1]
}
set still 0
set open 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  set net [$pin net]
  if {$net eq "NULL"} {
    sta::set_power_pin_activity $pin 0 0
    incr open
    incr still
    continue
  }
  if {[dict exists $clock_nets [get_full_name $net]]} continue
  sta::set_power_pin_activity $pin 0 [high_share $pin]
  incr still
}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  sta::set_power_input_port_activity $port 0 [high_share $port]
}
puts "pins held still: $still, of them unconnected: $open"

set total [write_table $::env(OUT_DIR)/clock_only.tsv]
puts [format "clock nets active: %.6f mW" [expr {$total * 1e3}]]
