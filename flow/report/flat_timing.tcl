# Flat timing of fp_top with its eight tiles, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set tiles 8

proc stop {message} {
  puts "flat_timing $::mode $::corner: $message"
  exit 1
}

# inputs
set inputs [concat $::env(LIB_FILES) [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) \
  $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(SDC_FILE)]]
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
if {[catch {link_design fp_top} message]} {
  stop "link failed: $message"
}

# The tiles must link as modules, so that their own cells are timed. A tile
# read as a black box would leave the paths at its ports open.
for {set t 0} {$t < $tiles} {incr t} {
  set tile [get_cells -quiet u_tile_$t]
  if {[llength $tile] != 1} {
    stop "no instance u_tile_$t"
  }
  if {![get_property $tile is_hierarchical] || [get_property $tile ref_name] ne "fp_tile"} {
    stop "u_tile_$t is not linked to the module fp_tile"
  }
}
set leaf_cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_cells
  if {[$cell liberty_cell] eq "NULL"} {
    set ref [get_property $cell ref_name]
    # Physical-only cells have no Liberty, and no timing.
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $ref]} {
      lappend unlinked "[get_full_name $cell] ($ref)"
    }
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] unlinked instances, e.g. [join [lrange $unlinked 0 2] {, }]"
}

# parasitics, the top's and then each tile's under its instance
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    stop "unparsed annotation report: [string range $text 0 200]"
  }
  return $count
}

set before [unannotated]
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "read_spef $::env(TOP_SPEF): $message"
}
set after [unannotated]
if {$after >= $before} {
  stop "$::env(TOP_SPEF) annotated no net"
}
for {set t 0} {$t < $tiles} {incr t} {
  set before $after
  if {[catch {read_spef -path u_tile_$t $::env(TILE_SPEF)} message]} {
    stop "read_spef -path u_tile_$t: $message"
  }
  set after [unannotated]
  if {$after >= $before} {
    stop "$::env(TILE_SPEF) annotated no net of u_tile_$t"
  }
}

# constraints
# The SDC places its port budgets against the registers' mean clock arrival,
# which it takes from the built tree only when told that the tree exists.
# The top's budgets count from the top's own registers, as in its sign-off,
# where the tiles are macros; flat, the tiles' flops would move that mean
# (by about 40 ps at SS on the 1.6 layouts), so the SDC asks this procedure
# for the register nearest the mean of the top's own registers instead.
set clock_tree_built 1
proc flat_block_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tile_*/* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    # the middle of the early and the late arrival, which takes the derates
    # out
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      stop "no clock arrival at $name"
    }
    lappend arrivals $pin [expr {($early + $late) / 2}]
  }
  if {[llength $arrivals] == 0} {
    stop "no register of the top's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  set distance inf
  dict for {pin arrival} $arrivals {
    if {abs($arrival - $mean) < $distance} {
      set distance [expr {abs($arrival - $mean)}]
      set nearest $pin
    }
  }
  puts [format "flat reference %s: %s at %.1f ps, mean %.1f ps of %d registers of the top" \
    $clock [get_full_name $nearest] [dict get $arrivals $nearest] $mean [dict size $arrivals]]
  return [list -clock $clock -reference_pin $nearest]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  stop "read_sdc $::env(SDC_FILE): $message"
}
set_propagated_clock [all_clocks]

# slack
proc slack_figures {kind} {
  set min_max [dict get {setup max hold min} $kind]
  set worst [worst_slack -$min_max]
  set total [total_negative_slack -$min_max]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e20} {
    stop "no $kind paths, or an unparsed slack ($worst, $total)"
  }
  return [list $worst $total]
}

# Paths that cross a tile boundary pass one of the tiles' port pins.
proc crossing_paths {kind count} {
  set min_max [dict get {setup max hold min} $kind]
  set ports [get_pins -quiet u_tile_*/*]
  if {[llength $ports] == 0} {
    stop "no tile port pins"
  }
  set paths [find_timing_paths -path_delay $min_max -through $ports \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach path $paths {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $found] == 0} {
    stop "no $kind path crosses a tile boundary"
  }
  return $found
}

set kinds [expr {$corner eq "FF" ? {hold} : {setup hold}}]
set line "flat $mode $corner:"
set failed 0
set report [open $checks/flat_timing.$mode.$corner.rpt w]
puts $report "mode $mode, corner $corner, [llength [get_cells u_tile_*]] tiles linked, $leaf_cells leaf cells"
puts $report "unannotated drivers after all SPEF: $after"
foreach kind $kinds {
  lassign [slack_figures $kind] worst total
  set crossing [crossing_paths $kind 5]
  set crossing_worst [lindex $crossing 0 0]
  append line [format " %s_ws=%.1f %s_tns=%.1f %s_cross_ws=%.1f" \
    $kind $worst $kind $total $kind $crossing_worst]
  if {$worst < 0 || $crossing_worst < 0} {
    set failed 1
  }
  puts $report "\n$kind: worst slack [format %.1f $worst] ps, total negative [format %.1f $total] ps"
  puts $report "worst paths across a tile boundary:"
  foreach path $crossing {
    puts $report [format "  %8.1f  %s -> %s" {*}$path]
  }
  puts $report "\nworst $kind path:"
  with_output_to_variable text {
    report_checks -path_delay [dict get {setup max hold min} $kind] -format full_clock_expanded -digits 1
  }
  puts $report $text
}
close $report

puts "$line ([expr {$failed ? "NEGATIVE SLACK" : "met"}])"
exit $failed
