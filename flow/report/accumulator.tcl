# Accumulator file of the routed tile: area share and the read-to-write loop
# of each port

set checks $::env(CHECKS)
set file_prefix $::env(FILE_INSTANCE)/
set entry_pattern $::env(ENTRY_PATTERN)
set port_pattern $::env(PORT_PATTERN)
set ports 4

proc stop {message} {
  puts "accumulator: $message"
  exit 1
}

# inputs
set inputs [concat $::env(LEF_FILES) $::env(LIB_FILES) \
  [list $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]]
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    stop "unparsed annotation report: [string range $text 0 200]"
  }
  return $count
}

set before [unannotated]
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  stop "read_spef $::env(SPEF_FILE): $message"
}
set after [unannotated]
if {$after >= $before} {
  stop "$::env(SPEF_FILE) annotated no net"
}
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# area share, logic cells only
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set total_area 0.0
set file_area 0.0
set total_cells 0
set file_cells 0
set port_cells {}
set entry_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  incr total_cells
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[string first $file_prefix $plain] == 0} {
    set file_area [expr {$file_area + $area}]
    incr file_cells
    if {[string match $entry_pattern $plain]} {
      lappend entry_names $name
    }
    for {set p 0} {$p < $ports} {incr p} {
      if {[string first "[format $port_pattern $p]/" $plain] == 0} {
        dict lappend port_cells $p $name
      }
    }
  }
}
if {$file_cells == 0} {
  stop "no cell under $file_prefix"
}
set share [expr {$file_area / $total_area}]

# entries of the file
set entry_clocks {}
set entry_inputs {}
foreach name $entry_names {
  set cell [get_cells [list $name]]
  lappend entry_clocks {*}[get_pins -of_objects $cell -filter "is_clock"]
  lappend entry_inputs {*}[get_pins -of_objects $cell -filter "direction == input && !is_clock && name != SI && name != SE"]
}
if {[llength $entry_clocks] == 0} {
  stop "no entry flop matches $entry_pattern"
}

# worst loop of each port
set rows {}
for {set p 0} {$p < $ports} {incr p} {
  set instance [format $port_pattern $p]
  if {![dict exists $port_cells $p]} {
    stop "no cell under $instance"
  }
  set through {}
  foreach name [dict get $port_cells $p] {
    lappend through {*}[get_pins -of_objects [get_cells [list $name]] -filter "direction == output"]
  }
  set paths [find_timing_paths -path_delay max -from $entry_clocks -through $through \
    -to $entry_inputs -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no path from the entries through $instance back to them"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    stop "unparsed slack '$slack' for $instance"
  }
  lappend rows [list $instance [format %.1f $slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# table
set lines {}
lappend lines [format "accumulator file %s: %d of %d cells, %.1f of %.1f um2, area share %.3f" \
  [string trimright $file_prefix /] $file_cells $total_cells $file_area $total_area $share]
lappend lines "parasitics: $::env(SPEF_FILE), $before unannotated drivers before, $after after"
lappend lines [format "%-16s %10s  %s" port "slack (ps)" "worst path, entry to entry"]
foreach row $rows {
  lassign $row instance slack from to
  lappend lines [format "%-16s %10s  %s -> %s" $instance $slack $from $to]
}
set out [open $checks/accumulator.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
