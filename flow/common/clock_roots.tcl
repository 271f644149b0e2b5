# The tree builder may leave a clock of a few registers without any tree, and
# sign-off wants one on every clock. A clock port that still drives registers
# or clock gates straight gets a buffer.

set mended 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[block] findNet [get_full_name [get_nets -of_objects $source]]]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$pin getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} {
      insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT) \
        -buffer_name root_[get_name $clock] -net_name root_[get_name $clock]
      incr mended
    }
  }
}
puts "clock roots: $mended clocks got a buffer"
