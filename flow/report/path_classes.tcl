# Worst setup or hold slack of each class of paths at one corner and mode.
# A class is the pair of units that a path starts and ends in: the first
# level of the instance name below the top, a tile's unit for flat timing
# (u_tile_N/UNIT, with N written as *), or "port" for a port.
#
# Inputs from the environment: LIB_FILES, NETLISTS (the top's first), DESIGN,
# SPEFS (each "INSTANCE=FILE", INSTANCE "" for the top), SDC_FILE, CHECK
# (max or min), COUNT (paths to read, 20000 by default). Paths into a clock
# gate's enable form classes of their own.

proc stop {message} {
  puts "path_classes: $message"
  exit 1
}

foreach name {LIB_FILES NETLISTS DESIGN SPEFS SDC_FILE CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20000}]
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC_FILE)] {
  if {![file readable $file]} { stop "missing $file" }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
if {[catch {link_design $::env(DESIGN)} message]} { stop "link failed: $message" }
foreach entry $::env(SPEFS) {
  lassign [split $entry =] instance file
  if {![file readable $file]} { stop "missing $file" }
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
# as sign-off reads the constraints: the tree is built, so port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  set parts [split $name /]
  set first [lindex $parts 0]
  set cell [get_cells -quiet $first]
  if {[llength $cell] == 1 && ![get_property $cell is_hierarchical]} {
    if {[regexp {^u_tile_[0-9]+$} $first]} { return "u_tile_* (timing model)" }
    return "own cells"
  }
  if {[regexp {^u_tile_[0-9]+$} $first] && [llength $parts] > 2} {
    set inner [get_cells -quiet "$first/[lindex $parts 1]"]
    if {[llength $inner] == 1 && ![get_property $inner is_hierarchical]} { return "u_tile_*/own cells" }
    return "u_tile_*/[regsub {\[[0-9]+\]} [lindex $parts 1] {[*]}]"
  }
  return [regsub {\[[0-9]+\]} $first {[*]}]
}

set paths [find_timing_paths -path_delay $::env(CHECK) -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { stop "no path found" }
set worst [dict create]
foreach path $paths {
  set class "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
  if {[string first / [get_full_name [$path endpoint]]] >= 0} {
    set end_cell [get_cells -of_objects [$path endpoint]]
    if {[string match ICG* [get_property $end_cell ref_name]]} { append class " (gate enable)" }
  }
  set slack [$path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
set rows {}
dict for {class entry} $worst { lappend rows [concat [list $class] $entry] }
puts "worst $::env(CHECK) slack by class, from [llength $paths] endpoints"
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack from to
  puts [format "%-48s %+8.1f ps  %s -> %s" $class [expr {$slack * 1e12}] $from $to]
}
