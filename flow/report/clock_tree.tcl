# Clock arrival at every sink of the final layout, slow corner alone

source [file join [file dirname [info script]] .. common stage.tcl]

load_kit ss
read_db $::env(INPUT)
read_spef $::env(SPEF)
read_flow_sdc_after_tree

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || [string match *INF* $value]} { error "no clock arrival at [get_full_name $pin]" }
  return $value
}

proc spread {name pins} {
  if {[llength $pins] == 0} { error "$name: no sinks" }
  set values [lmap pin $pins { arrival $pin }]
  set values [lsort -real $values]
  puts [format "%-32s %5d sinks, arrival %.1f to %.1f ps, spread %.1f ps" $name [llength $pins] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

report_clock_latency -include_internal_latency -digits 1

# Hardened blocks and SRAMs count as registers, so they are taken apart.
set block_pins [get_pins -quiet u_tile_*/clk_core]
set sram_pins [get_pins -quiet -hierarchical */u_macro/clk]
set macro_names [lmap pin [concat $block_pins $sram_pins] { get_full_name $pin }]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    if {[get_full_name $pin] ni $macro_names} { lappend flops $pin }
  }
  spread "$name flops" $flops
}
if {[llength $block_pins]} { spread "clk_core tile pins" $block_pins }
if {[llength $sram_pins]} { spread "clk_core SRAM pins" $sram_pins }
