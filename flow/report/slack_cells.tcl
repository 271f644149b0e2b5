# Worst slack through each standard cell of a tile sign-off run, one corner
# a session, and the table that joins the two sessions' files

proc stop {message} {
  puts "slack_cells: $message"
  exit 1
}

foreach name {STEP OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
}
set out $::env(OUT_DIR)
set checks {SS max FF min}
set check_names {max setup min hold}
set cell_pattern {^(.*)(x[0-9p]*[0-9])[A-Za-z]*_ASAP7_75t_(L|R|SL)$}
set physical {^(FILLER|DECAP|TAPCELL)}

# timing session: SS for setup, FF for hold
if {$::env(STEP) in {SS FF}} {
  set corner $::env(STEP)
  set check [dict get $checks $corner]
  foreach name {LIB_FILES RUN_DIR SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
  }
  set netlist $::env(RUN_DIR)/layout/final.v
  set spef $::env(RUN_DIR)/parasitics/$corner.spef
  foreach file [concat $::env(LIB_FILES) $netlist $spef $::env(SDC_FILE)] {
    if {![file readable $file]} { stop "$corner: missing $file" }
  }

  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  read_verilog $netlist
  if {[catch {link_design fp_tile} message]} { stop "$corner: link failed: $message" }

  # Parasitics. Only drivers without loads (spare cells' outputs) may stay
  # unannotated, so a SPEF cut short or of another layout stops the run.
  proc unannotated {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
      stop "unparsed annotation report: [string range $text 0 200]"
    }
    set loaded {}
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {![llength $pin]} { stop "annotation report names $name, which is no pin or port" }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    return [list $count $loaded]
  }
  if {[catch {read_spef $spef} message]} { stop "$corner: read_spef $spef: $message" }
  lassign [unannotated] count loaded
  if {[llength $loaded]} {
    stop "$corner: $spef leaves [llength $loaded] loaded drivers without parasitics, e.g. [join [lrange $loaded 0 2] {, }]"
  }

  # as sign-off reads the constraints, with the tree built
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk_core] period]

  # Clock network: from the clock port through buffers, inverters and the
  # clock pins of clock gates, as the power report traces it
  set clock_cells [dict create]
  set clock_nets [dict create]
  set pending [get_nets clk_core]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [get_full_name $net]]} continue
    dict set clock_nets [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set ref [get_property $inst ref_name]
      set gate [regexp {^ICG} $ref]
      if {!([regexp {^(BUF|HB|INV|CKINV)} $ref] || ($gate && [get_property $pin lib_pin_name] eq "CLK"))} continue
      dict set clock_cells [get_full_name $inst] 1
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend pending $next }
      }
    }
  }

  # Port paths: forward from every input but the clock to the first
  # register, and back from every output to the launching register. The
  # registers at either end belong to the port paths. A flop's scan enable
  # is no data input: scan_en would otherwise bring in every flop, and it is
  # held low in this mode.
  set port_cells [dict create]
  set pending {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] eq "clk_core"} continue
    lappend pending [get_nets -quiet [get_full_name $port]]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} continue
      set register [get_property $inst is_sequential]
      if {$register && [get_property $pin lib_pin_name] eq "SE"} continue
      dict set port_cells $name 1
      if {$register} continue
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lappend pending [get_nets -quiet -of_objects $output]
      }
    }
  }
  set pending {}
  foreach port [get_ports -quiet * -filter "direction == output"] {
    lappend pending [get_nets -quiet [get_full_name $port]]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} continue
      dict set port_cells $name 1
      if {[get_property $inst is_sequential]} continue
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        lappend pending [get_nets -quiet -of_objects $input]
      }
    }
  }

  # worst slack over the cell's pins; INF where no path is timed
  set property slack_$check
  set file [open $out/$corner.tsv w]
  puts $file "# corner $corner check $check period $period clock_nets [dict size $clock_nets]"
  set worst INF
  set cells 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set ref [get_property $inst ref_name]
    if {[regexp $physical $ref]} continue
    if {[dict exists $clock_cells $name]} {
      set class clock
    } elseif {[dict exists $port_cells $name]} {
      set class port
    } else {
      set class register
    }
    set slack INF
    foreach pin [get_pins -quiet -of_objects $inst] {
      set value [get_property $pin $property]
      if {$value eq "" || [string match *INF* $value]} continue
      if {$slack eq "INF" || $value < $slack} { set slack $value }
    }
    if {$class ne "clock" && $slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    puts $file [join [list $name $ref $class $slack] \t]
    incr cells
  }
  close $file
  puts "$corner: $cells cells, [dict size $clock_cells] on the clock network, [dict size $port_cells] on port paths,\
    worst [dict get $check_names $check] slack [format %.2f $worst] ps, $count drivers without loads left unannotated"
  report_worst_slack -$check -digits 2
  exit 0
}

if {$::env(STEP) ne "table"} { stop "unknown STEP $::env(STEP)" }

# Table: both sessions' files, the same cells in each
set thresholds [expr {[info exists ::env(SETUP_THRESHOLDS)] ? $::env(SETUP_THRESHOLDS) : {10 20 30}}]
set hold_threshold [expr {[info exists ::env(HOLD_THRESHOLD)] ? $::env(HOLD_THRESHOLD) : 10}]
foreach value [concat $thresholds $hold_threshold] {
  if {![string is double -strict $value]} { stop "threshold $value is no number" }
}
foreach corner {SS FF} {
  set path $out/$corner.tsv
  if {![file readable $path]} { stop "no $corner session: missing $path" }
  set file [open $path]
  set header [gets $file]
  if {![regexp {^# corner (\S+) check (\S+) period (\S+) clock_nets (\d+)$} $header -> name check period($corner) nets($corner)]
      || $name ne $corner || $check ne [dict get $checks $corner]} {
    stop "$path: not a $corner file ($header)"
  }
  set count($corner) 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { stop "$path: cannot read: $line" }
    lassign $fields name ref class slack
    if {$class ni {clock port register} || ($slack ne "INF" && ![string is double -strict $slack])} {
      stop "$path: cannot read: $line"
    }
    set cells($corner,$name) [list $ref $class $slack]
    incr count($corner)
  }
  close $file
  if {!$count($corner)} { stop "$path: no cell" }
}
if {$count(SS) != $count(FF) || $period(SS) != $period(FF) || $nets(SS) != $nets(FF)} {
  stop "the sessions differ: $count(SS) and $count(FF) cells, periods $period(SS) and $period(FF) ps"
}

# A row: cells, untimed, setup timed, over each setup threshold, hold timed,
# over the hold threshold, and over each setup threshold and the hold one.
set columns [expr {5 + 2 * [llength $thresholds]}]
proc add {table row} {
  if {![info exists ::rows($table)]} { set ::rows($table) [lrepeat $::columns 0] }
  set ::rows($table) [lmap a $::rows($table) b $row { expr {$a + $b} }]
}
set sizes {}
set worst_setup INF
set worst_hold INF
foreach key [array names cells SS,*] {
  set name [string range $key 3 end]
  if {![info exists cells(FF,$name)]} { stop "$name is in the SS session only" }
  lassign $cells(SS,$name) ref class setup
  lassign $cells(FF,$name) ref_ff class_ff hold
  if {$ref ne $ref_ff || $class ne $class_ff} { stop "$name differs between the sessions" }
  if {![regexp $cell_pattern $ref -> function size vt]} { stop "cannot read the size and threshold voltage of $name ($ref)" }
  set vt [dict get {L LVT R RVT SL SLVT} $vt]
  set value [string map {p .} [string range $size 1 end]]
  if {[string index $value 0] eq "."} { set value 0$value }
  dict set sizes $size $value
  set timed_setup [expr {$setup ne "INF"}]
  set timed_hold [expr {$hold ne "INF"}]
  set hold_over [expr {$timed_hold && $hold > $hold_threshold}]
  set row [list 1 [expr {!$timed_setup && !$timed_hold}] $timed_setup]
  foreach threshold $thresholds { lappend row [expr {$timed_setup && $setup > $threshold}] }
  lappend row $timed_hold $hold_over
  foreach threshold $thresholds { lappend row [expr {$timed_setup && $setup > $threshold && $hold_over}] }
  foreach table [list $class,vt,$vt $class,size,$size $class,total all,vt,$vt all,total] { add $table $row }
  if {$class ne "clock"} {
    if {$timed_setup && ($worst_setup eq "INF" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$timed_hold && ($worst_hold eq "INF" || $hold < $worst_hold)} { set worst_hold $hold }
  }
}
foreach key [array names cells FF,*] {
  if {![info exists cells(SS,[string range $key 3 end])]} { stop "[string range $key 3 end] is in the FF session only" }
}

set report [open $out/slack_cells.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}
set labels [list cells untimed setup]
foreach threshold $thresholds { lappend labels ">$threshold" }
lappend labels hold ">$hold_threshold"
foreach threshold $thresholds { lappend labels "s>$threshold,h>$hold_threshold" }
set width [tcl::mathfunc::max 8 {*}[lmap label $labels { string length $label }]]
set line_format "%-10s[string repeat " %${width}s" [llength $labels]]"
proc row {label values} { say [format $::line_format $label {*}$values] }

say "Standard cells of fp_tile by worst slack, core clock period [format %g $period(SS)] ps"
say "sign-off run: $::env(RUN_DIR)"
say "setup at SS and hold at FF, each the worst over every pin of the cell; fillers, decaps and taps left out"
say ""
say [format "%-44s %7d" "standard cells" [lindex $rows(all,total) 0]]
foreach {class label} {port "on port paths" register "register to register only" clock "clock network"} {
  say [format "%-44s %7d" $label [expr {[info exists rows($class,total)] ? [lindex $rows($class,total) 0] : 0}]]
}
say [format "%-44s %7d" "without a timed path at either corner" [lindex $rows(all,total) 1]]
say [format "worst setup slack at SS %.2f ps, worst hold slack at FF %.2f ps, clock network left out" $worst_setup $worst_hold]
say ""
say "Columns: cells, cells without a timed path at either corner, cells with a timed setup path and"
say "those with more setup slack than each threshold (ps), the same for hold, and cells over both."

set size_order [dict keys [lsort -real -index 1 -stride 2 $sizes]]
foreach {class label} {port "Port paths" register "Register to register only" clock "Clock network"} {
  foreach {kind title first keys} [list vt "by threshold voltage" voltage {LVT RVT SLVT} size "by drive size" size $size_order] {
    say ""
    say "$label $title"
    say ""
    row $first $labels
    foreach key $keys {
      if {[info exists rows($class,$kind,$key)]} { row $key $rows($class,$kind,$key) }
    }
    row total [expr {[info exists rows($class,total)] ? $rows($class,total) : [lrepeat $columns 0]}]
  }
}
say ""
say "All cells by threshold voltage"
say ""
row voltage $labels
foreach key {LVT RVT SLVT} {
  if {[info exists rows(all,vt,$key)]} { row $key $rows(all,vt,$key) }
}
row total $rows(all,total)
close $report
