# Fujieda-FP top clock tree: tiles balanced by their insertion delay, SRAMs on the register tree

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them well ahead of the registers that they talk to. They are left out
# here and hung on the register tree once it stands.
set srams {}
foreach inst [[block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend srams [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# register trunk
# With CTS_TRUNK_STAGES above 0 the top's registers hang on a chain of that
# many CTS_TRUNK_BUFFER cells. The chain carries once the delay that balances
# the registers to the tiles' own, which the tree builder otherwise puts on
# every branch of the register tree. The cells start beside the clock port,
# and the builder moves them to where the register tree leaves the tiles'.
if {[info exists ::env(CTS_TRUNK_STAGES)] && $::env(CTS_TRUNK_STAGES) > 0} {
  set port [[block] findBTerm clk_core]
  set net [$port getNet]
  set registers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$pin getInst] getMaster] getName]]} {
      lappend registers $pin
    }
  }
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set box [$port getBBox]
  set core [[block] getCoreArea]
  set x [expr {max([$box xMax], [$core xMin])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  for {set link 0} {$link < $::env(CTS_TRUNK_STAGES)} {incr link} {
    set buffer [odb::dbInst_create [block] $master register_trunk_$link]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] register_trunk_net_$link]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + $link * [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
  }
  foreach pin $registers {
    $pin disconnect
    $pin connect $net
  }
  puts "register trunk: [llength $registers] clock pins behind $::env(CTS_TRUNK_STAGES) $::env(CTS_TRUNK_BUFFER)"
  detailed_placement
}

# tree
set cts_options {}
flow_hook cts
clock_tree_synthesis -root_buf $::env(CTS_ROOT) -buf_list $::env(CTS_BUFFERS) {*}$cts_options

# Walks a clock net through the tree's buffers and returns the buffers that
# drive registers.
proc register_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend leaves {*}[register_leaves $out] }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { lappend leaves [$pin getInst] }
    }
  }
  return $leaves
}

# SRAMs on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, a twin of the
# register leaf whose driver stands nearest and fed from the same net, so the
# SRAM is clocked with those registers. Its 25 fF clock pin on a shared leaf
# slowed that leaf's edges to 124 ps.
set index 0
foreach entry $srams {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf [register_leaves $root] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A cell and a net of one name break the netlist's readers.
  set buffer [odb::dbInst_create [block] [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro [[$pin getInst] getBBox]
  set step [dbu [expr {$::env(MACRO_HALO) + 0.5}]]
  set bx [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? $x + $step : $x - $step - [[$best getMaster] getWidth]}]
  $buffer setLocation $bx [expr {min($y, [$macro yMax] - [[$best getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s's net, %.1f um away" [[$pin getInst] getName] [$best getName] [um $best_distance]]
  incr index
}

# The voxel input's pin flops one level nearer the root
# Their port budgets count from the registers' mean clock arrival, and the
# tree clocks them after it; every ps they are late at FF is a ps of hold
# buffer, which costs 1.7 ps of setup at SS. Each of their leaves gets a twin
# fed from the net above its own driver, beside the pin flops, which then
# skip that driver (run power-1.6-window).
if {$::env(INGRESS_FLOPS) ne ""} {
  set groups [dict create]
  foreach inst [insts_matching $::env(INGRESS_FLOPS)] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend groups [[$clock getNet] getName] $clock
  }
  set index 0
  dict for {name pins} $groups {
    set leaf [[[block] findNet $name] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set upper [[[$leaf getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} continue
    set parent [[$upper getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} continue
    set source [[$parent findITerm A] getNet]
    set buffer [odb::dbInst_create [block] [[$leaf getInst] getMaster] ingress_clock_buffer_$index]
    set net [odb::dbNet_create [block] ingress_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    $buffer setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $buffer setPlacementStatus PLACED
    puts "ingress clock: [llength $pins] pin flops of $name on [$source getName] through [$buffer getName]"
    incr index
  }
  detailed_placement
}
global_connect

# constraints again: propagated clocks, port budgets from the tree
read_flow_sdc_after_tree
estimate_parasitics -placement
report_clock_skew > $::stage_dir/reports/4_cts.skew.rpt
report_clock_latency > $::stage_dir/reports/4_cts.latency.rpt

# repair behind the tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold buffers in SLVT alone. The voxel input's pin flops have a window of a
# few ps between setup at SS and hold at FF, and an SLVT buffer costs 1.74
# times its FF delay at SS against 2.10 for RVT (run top-area-1.5-c55, where
# RVT hold buffers left hold 3 ps short with setup at +6 ps).
set rvt_lvt_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
set_dont_use $rvt_lvt_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $rvt_lvt_buffers
set_dont_use $::env(DONT_USE)
keep_port_buffers
detailed_placement
check_placement

report_stage
save_stage
