# Metal-only trial on release 1.3's tile: a timing change made from spare
# cells alone. On the worst setup paths (the worst first, of 50 endpoints),
# the first net whose loads with room (100 ps of setup slack or more, as a buffer with its wire costs up to 50) lie
# within 12 um of a free spare buffer gets that buffer in front of them, so
# the path's own load sees less capacitance.
# Only wires and vias change; the logic keeps (a buffer is one of the
# changes it allows).

source [file join [file dirname [info script]] ../common/stage.tcl]
source $::flow_dir/common/spares.tcl
source $::flow_dir/eco/record.tcl

load_stage 1
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
read_spef $::env(SPEF)
set before [cell_record]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set slack_before [sta::time_sta_ui [$path slack]]
puts "trial: worst setup slack before: $slack_before ps, to [get_full_name [$path pin]]"

# free spare buffers, with their places
set buffers {}
foreach inst [[block] getInsts] {
  if {[is_spare $inst] && [string match "BUF*" [[$inst getMaster] getName]]} {
    if {[[output_iterm $inst] getNet] eq "NULL"} { lappend buffers $inst }
  }
}

# candidate nets: those that the path passes, whose other loads have room
# (setup slack of 60 ps or more), so that the buffer takes their load off the
# path without making them late
set best ""
set rank 0
foreach candidate_path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1] {
 incr rank
 foreach point [$candidate_path points] {
  set pin [$point pin]
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set others {}
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set db [sta::sta_to_db_pin $load]
    if {$db eq $iterm} continue
    set slack [get_property $load slack_max]
    if {$slack ne "" && $slack >= 100.0} { lappend others $db }
  }
  if {[llength $others] < 2} continue
  set sx 0.0
  set sy 0.0
  foreach load $others {
    lassign [inst_centre [$load getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $others]}]
  set cy [expr {$sy / [llength $others]}]
  foreach buffer $buffers {
    lassign [inst_centre $buffer] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {[um $d] > 12.0} continue
    set score [expr {$rank * 10000.0 + $d - 2000.0 * [llength $others]}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $buffer $others $d $rank] }
  }
 }
}
if {$best eq ""} { error "trial: no net of the 50 worst paths has a spare buffer within 12 um of its loads with room" }
lassign $best score net buffer others distance rank
set target [lindex [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1] [expr {$rank - 1}]]
set target_pin [$target pin]
puts "trial: on the path of rank $rank among the 50 worst setup endpoints, to [get_full_name $target_pin], slack [sta::time_sta_ui [$target slack]] ps"
global_route -start_incremental

# the buffer leaves its tie and takes the net, and the other loads move
# behind it; the spare and its tie net are under dont_touch while they wait
$buffer setDoNotTouch 0
set tie_net [[$buffer findITerm A] getNet]
$tie_net setDoNotTouch 0
set input [$buffer findITerm A]
$input disconnect
$input connect $net
set behind [odb::dbNet_create [block] "[$buffer getName]_net"]
[output_iterm $buffer] connect $behind
set moved {}
foreach load $others {
  $load disconnect
  $load connect $behind
  lappend moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "trial: [$buffer getName] on [$net getName], [format %.1f [um $distance]] um from its other loads; loads moved behind it: [llength $moved]: $moved"
puts "trial: nets rerouted: [$net getName] [$behind getName] [$buffer getName] tie"

global_route -end_incremental
detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
if {[report_changes $before]} { error "trial: cells moved or changed size" }
extract_for_timing
report_stage none
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
puts "trial: worst setup slack after: [sta::time_sta_ui [$path slack]] ps (before $slack_before ps)"
set target [lindex [find_timing_paths -path_delay max -to $target_pin] 0]
puts "trial: the changed path's slack after: [sta::time_sta_ui [$target slack]] ps"
save_stage
