# Metal-only trial on release 1.3's top: the metal revision set to 1 (ID
# 0x4650_0131) through the ID's tie cells. The pins that read bit 0 leave
# their tie cell's net for the spare tie beside it; no cell is added, moved
# or removed (specification, Identification).

source [file join [file dirname [info script]] .. common stage.tcl]
source $::flow_dir/eco/record.tcl
source $::flow_dir/common/spares.tcl

load_kit
read_db $::env(INPUT)
read_flow_sdc_after_tree
set_wire_values
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set before [cell_record]
global_route -start_incremental

set bit $::env(TRIAL_BIT)
set tie ""
foreach inst [[block] getInsts] {
  if {[id_tie_bit $inst tie_bit] && $tie_bit == $bit} { set tie $inst }
}

if {$tie eq ""} { error "trial: no tie cell of ID bit $bit" }
set spare [[block] findInst spare_id_$bit]
if {$spare eq "NULL"} { error "trial: no spare_id_$bit" }
# the tie cells and their nets are under dont_touch while they wait
$tie setDoNotTouch 0
$spare setDoNotTouch 0
set old_out [output_iterm $tie]
set new_out [output_iterm $spare]
set old_net [$old_out getNet]
set new_net [$new_out getNet]
if {$new_net eq "NULL"} {
  set new_net [odb::dbNet_create [block] spare_id_${bit}_net]
  $new_out connect $new_net
}
foreach object [list $old_net $new_net] { $object setDoNotTouch 0 }
set moved {}
foreach iterm [$old_net getITerms] {
  if {$iterm eq $old_out} continue
  $iterm disconnect
  $iterm connect $new_net
  lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach object [list $tie $spare $old_net $new_net] { $object setDoNotTouch 1 }
puts "trial: ID bit $bit: [$tie getName] ([[$tie getMaster] getName]) to spare_id_$bit ([[$spare getMaster] getName]); pins moved: $moved"
puts "trial: nets rerouted: [$old_net getName] [$new_net getName]"

global_route -end_incremental
detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
if {[report_changes $before]} { error "trial: cells moved or changed size" }
extract_for_timing
report_stage none
save_stage
