# Procedures that every layout stage sources

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::stage_dir $::env(LEVEL_DIR)
set ::stage $::env(STAGE)
file mkdir $::stage_dir/reports

# Libraries of both corners. Setup is repaired at the slow corner and hold at
# both; a timing view loads one corner alone.
proc load_kit {{corners {ss ff}}} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
  set_dont_use $::env(DONT_USE)
}

# Wire estimates: the platform's layer values, with clock wires as on M5
# (the platform's clock figure of 51 ohm/um is for M1-M3, where the tree is
# not routed). Unless the level keeps these (WIRE_ESTIMATES=platform), the
# wires hook then ties the estimates to the extraction rules.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {![info exists ::env(WIRE_ESTIMATES)] || $::env(WIRE_ESTIMATES) ne "platform"} { flow_hook wires }
}

# A stage behind the clock tree reads the constraints as after the tree.
proc load_stage {{tree 0}} {
  load_kit
  read_db $::env(INPUT)
  set_wire_values
  if {$tree} { read_flow_sdc_after_tree } else { read_flow_sdc }
}

proc read_flow_sdc {} {
  read_sdc $::env(SDC_FILE)
}

# After the tree: the constraints again, with clock_tree_built set so that
# port budgets count from the mean clock arrival, and propagated clocks.
proc read_flow_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Parasitics of the routed layout, handed to the timer through a SPEF file
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::stage_dir/$::stage.spef
  read_spef $::stage_dir/$::stage.spef
}

# Settings that only the layout tool of the day knows live in its hooks.
proc flow_hook {name} {
  set hook $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

proc block {} { return [ord::get_db_block] }

# Instances whose names match any of the patterns
proc insts_matching {patterns} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Cells of the accumulator file keep a free site on each side; the padding
# is not stored in the database, so each stage that legalises sets it again.
proc apply_padding {} {
  set padded [insts_matching $::env(PADDED)]
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  puts "padding: [llength $padded] cells"
}

# Every signal port keeps its buffer between it and the logic. Repair may hang
# a load on the port's own net, beside the buffer (the top's sum_out_ready at
# placement, seen by sign-off's port_buffers item); such loads go behind the
# buffer: an input port's onto the buffer's output, an output port's onto the
# buffer's input.
proc keep_port_buffers {} {
  set moved 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direction [$bterm getIoType]
    set pattern [expr {$direction eq "INPUT" ? "input*" : "output*"}]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[string match $pattern [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} continue
    set behind ""
    foreach iterm [$buffer getITerms] {
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} { set behind [$iterm getNet] }
      if {$direction ne "INPUT" && [$iterm isInputSignal]} { set behind [$iterm getNet] }
    }
    if {$behind eq "" || $behind eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $behind
      incr moved
    }
  }
  puts "port buffers: $moved pins moved behind their port's buffer"
}

proc save_stage {} {
  write_def $::stage_dir/$::stage.def
  write_db $::stage_dir/$::stage.odb
}

# Figures of a stage, one line each, and the reports behind them
proc report_stage {{parasitics placement}} {
  set base $::stage_dir/reports/$::stage
  if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $base.setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $base.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits.rpt
  report_design_area > $base.area.rpt
  set figures [dict create \
    setup_ws [sta::worst_slack_cmd max] hold_ws [sta::worst_slack_cmd min] \
    setup_tns [sta::total_negative_slack_cmd max] hold_tns [sta::total_negative_slack_cmd min]]
  set cells 0
  set area 0.0
  set flops 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} continue
    set name [$master getName]
    if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match "SDF*" $name] || [string match "DFF*" $name]} { incr flops }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  dict set figures cells $cells
  dict set figures flops $flops
  dict set figures cell_area [format %.1f $area]
  dict set figures utilization [format %.3f [expr {$area / $core_area}]]
  set line "$::stage"
  dict for {key value} $figures {
    if {[string match "*_ws" $key] || [string match "*_tns" $key]} { set value [format %.1f [sta::time_sta_ui $value]] }
    append line " $key=$value"
  }
  puts "figures: $line"
  set out [open $base.figures w]
  puts $out $line
  close $out
}
