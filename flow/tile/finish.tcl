# Tile finish: fillers, supply connections, final netlist, extracted timing

source [file join [file dirname [info script]] ../common/stage.tcl]

load_stage 1
flow_hook finish

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAP*}
global_connect
check_placement -verbose

# checks on the routed block; decaps placed after routing can break spacing
# to wires, so the hook runs the router's check again
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $::stage_dir/reports/$::stage.antenna.rpt
flow_hook finish_checks

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::stage_dir/$::stage.v
save_stage

extract_for_timing
report_clock_skew > $::stage_dir/reports/$::stage.skew.rpt
report_stage none

# accumulator file: its share of the area, and each port's worst path from
# the file's read to its write
set unit $::env(ACCUMULATOR)
set total 0.0
set own 0.0
set ports {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set total [expr {$total + $area}]
  if {[string match $unit/* [$inst getName]]} { set own [expr {$own + $area}] }
  if {[regexp "^$unit/(u_port_\\d+)/" [$inst getName] -> port]} { dict set ports $port 1 }
}
set out [open $::stage_dir/reports/$::stage.accumulator.rpt w]
puts $out [format "%s: %.1f um2 of %.1f um2, %.1f%% of the cell area" $unit $own $total [expr {100 * $own / $total}]]
foreach port [lsort [dict keys $ports]] {
  set pins [get_pins -of_objects [get_cells $unit/$port/*] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
  puts $out [format "%s/%s: worst read to write slack %.1f ps, to %s" $unit $port \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $out
puts [read [set file [open $::stage_dir/reports/$::stage.accumulator.rpt]]][close $file]
