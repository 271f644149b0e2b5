# Tile clock tree, then setup and hold repair on the propagated clock

source [file join [file dirname [info script]] ../common/stage.tcl]

load_stage
apply_padding

# Clock gates at their flops (CTS_GATES_AT_FLOPS=1): before the tree, each
# gate moves to the median of the pins on its output and is legalised, which
# gave the tile's tree fewer buffers and less skew.
if {[info exists ::env(CTS_GATES_AT_FLOPS)] && $::env(CTS_GATES_AT_FLOPS)} {
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    set box [$inst getBBox]
    $inst setLocation [expr {[lindex [lsort -integer $xs] $middle] - [$box getDX] / 2}] \
      [expr {[lindex [lsort -integer $ys] $middle] - [$box getDY] / 2}]
    incr moved
  }
  detailed_placement
  puts "clock gates: $moved placed at their flops"
}

# The hook adds the limits on skew and slew (CTS_MAX_SKEW, CTS_MAX_SLEW) in
# the layout tool's own words.
lassign $::env(CTS_CLUSTER) sinks diameter
set ::cts_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT) \
  -sink_clustering_size $sinks -sink_clustering_max_diameter $diameter]
flow_hook cts
clock_tree_synthesis {*}$::cts_options
source $::flow_dir/common/clock_roots.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now.
read_flow_sdc_after_tree
estimate_parasitics -placement
report_clock_skew > $::stage_dir/reports/$::stage.skew.rpt
report_stage
file rename -force $::stage_dir/reports/$::stage.figures $::stage_dir/reports/$::stage.tree.figures

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

report_clock_skew > $::stage_dir/reports/$::stage.skew.rpt
report_stage
save_stage
