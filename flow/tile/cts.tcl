# Tile clock tree, then setup and hold repair on the propagated clock

source [file join [file dirname [info script]] ../common/stage.tcl]

load_stage
apply_padding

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
