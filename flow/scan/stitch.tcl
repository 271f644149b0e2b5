# Scan chains, stitched by location after global placement

set scan_avoid_end [expr {[info exists ::env(SCAN_AVOID_END)] ? $::env(SCAN_AVOID_END) : "*first_stage*"}]

proc master_of {inst} { [$inst getMaster] getName }

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match "ICG*" [master_of $inst]]} {
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      set pin [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The hardened block that a net feeds, through buffers, or ""
proc block_behind {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach pin [[lindex $nets $i] getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} { return $inst }
      if {[regexp {^(BUF|HB)} [master_of $inst]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return ""
}

# Shares of one domain's flops for chains that start at different places:
# the starts and the flops are halved along the axis where the starts lie
# further apart, with the flops split in the ratio of the starts, until
# each start has its share. Returns chain and flops in turn.
proc share_out {flops starts} {
  if {[llength $starts] == 1} { return [list [lindex $starts 0 0] $flops] }
  set xs [lmap start $starts { lindex $start 1 }]
  set ys [lmap start $starts { lindex $start 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set starts [lsort -real -index [expr {$axis + 1}] $starts]
  set keyed [lmap flop $flops { list [lindex [$flop getLocation] $axis] [$flop getName] $flop }]
  set flops [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr {[llength $starts] / 2}]
  set cut [expr {round(double([llength $flops]) * $half / [llength $starts])}]
  concat [share_out [lrange $flops 0 $cut-1] [lrange $starts 0 $half-1]] \
    [share_out [lrange $flops $cut end] [lrange $starts $half end]]
}

# A serpentine over vertical strips of the share's box. The strips run from
# the side away from the chain's end toward it, and the first strip starts
# at the end nearer the chain's start. The strip width comes from the flop
# density, so that strips and steps balance.
proc serpentine {flops start end} {
  set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
  set ys [lmap flop $flops { lindex [$flop getLocation] 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $x1 - $x0)}]
  set height [expr {max(1.0, $y1 - $y0)}]
  set strip [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set strips [expr {max(1, int(ceil($width / $strip)))}]
  set strip [expr {$width / $strips}]
  set westward [expr {abs([lindex $end 0] - $x0) < abs([lindex $end 0] - $x1)}]
  set upward [expr {abs([lindex $start 1] - $y0) <= abs([lindex $start 1] - $y1)}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set column [expr {min($strips - 1, int(($x - $x0) / $strip))}]
    if {$westward} { set column [expr {$strips - 1 - $column}] }
    set key [expr {($column % 2 == 0) == $upward ? $y : -$y}]
    lappend keyed [list $column $key [$flop getName] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# move a synchronizer's first stage away from the chain's end
proc avoid_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    set avoided 0
    foreach pattern $patterns {
      if {[string match $pattern [[lindex $chain $i] getName]]} { set avoided 1 }
    }
    if {!$avoided} break
  }
  if {$i == $last} { return $chain }
  concat [lreplace $chain $i $i] [list [lindex $chain $i]]
}

proc output_net {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $pin connect $net
  }
  return $net
}

# The scan output port takes the chain's last net. The RTL ties it low: the
# tie goes, and whatever it drove (the port, or a port buffer) moves to the
# chain.
proc end_chain {port net} {
  set old [$port getNet]
  if {$old eq "NULL"} { $port connect $net; return }
  set tied $old
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $tied]
    if {$driver eq ""} { error "scan: nothing drives [$port getName]" }
    set inst [$driver getInst]
    if {[string match "TIE*" [master_of $inst]]} break
    if {![regexp {^(BUF|HB)} [master_of $inst]]} {
      error "scan: [$port getName] is driven by [$inst getName] ([master_of $inst]), not by a tie"
    }
    set tied [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  foreach pin [$tied getITerms] { $pin disconnect; $pin connect $net }
  foreach other [$tied getBTerms] { $other disconnect; $other connect $net }
  odb::dbNet_destroy $tied
}

# scan flops by clock domain
set domains {}
foreach inst [[block] getInsts] {
  if {![string match "SDFH*" [master_of $inst]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { error "scan: no clock port behind [$inst getName]" }
  dict lappend domains $port $inst
}
if {![dict size $domains]} { error "scan: no scan flops to stitch" }

# Chain k runs from scan_in[k] to scan_out[k], or from scan_in to scan_out.
# A chain whose scan_in feeds a hardened block passes through it and goes on
# from the block's scan_out.
set chains {}
foreach port [[block] getBTerms] {
  if {[regexp {^scan_in(\[\d+\])?$} [$port getName] -> index]} { lappend chains [list $index $port] }
}
if {![llength $chains]} { error "scan: no scan_in port" }
set plans {}
foreach entry [lsort -dictionary -index 0 $chains] {
  lassign $entry index port
  set out [[block] findBTerm scan_out$index]
  if {$out eq "NULL"} { error "scan: no scan_out$index beside [$port getName]" }
  set net [output_net $port [$port getName]]
  set through [block_behind $net]
  set domain ""
  if {$through ne ""} {
    set pin [$through findITerm scan_out]
    if {$pin eq "NULL"} { error "scan: block [$through getName] has no scan_out" }
    set net [output_net $pin "scan_[$through getName]"]
    foreach input [$through getITerms] {
      if {[$input isInputSignal] && [dict exists $domains [clock_port $input]]} { set domain [clock_port $input] }
    }
    if {$domain eq ""} { error "scan: block [$through getName] is clocked by no domain of the flops" }
    set start [centre [$pin getBBox]]
  } else {
    set start [centre [$port getBBox]]
  }
  dict set plans $index [dict create in $port out $out net $net through $through domain $domain \
    start $start end [centre [$out getBBox]]]
}

# The blocks' clock is shared among the chains through blocks, and the
# chains without a block take the other clocks, one each.
set taken [lsort -unique [lmap index [dict keys $plans] { dict get $plans $index domain }]]
set free_domains [lsort [lmap domain [dict keys $domains] { if {$domain in $taken} continue; set domain }]]
set free_chains [lmap index [dict keys $plans] { if {[dict get $plans $index domain] ne ""} continue; set index }]
if {[llength $free_chains] != [llength $free_domains]} {
  error "scan: [llength $free_chains] chains without a block for the domains $free_domains"
}
foreach index $free_chains domain $free_domains { dict set plans $index domain $domain }

set shares {}
foreach domain [dict keys $domains] {
  set starts {}
  foreach index [dict keys $plans] {
    if {[dict get $plans $index domain] eq $domain} { lappend starts [list $index {*}[dict get $plans $index start]] }
  }
  if {![llength $starts]} { error "scan: no chain for the domain $domain" }
  set shares [dict merge $shares [share_out [dict get $domains $domain] $starts]]
}

# Stitch, and record the chains for the checks. SDFH has only QN, so each
# stage inverts what it shifts.
set record [open $::stage_dir/reports/scan_chain.txt w]
foreach index [dict keys $plans] {
  set plan [dict get $plans $index]
  set flops [dict get $shares $index]
  set chain [avoid_end [serpentine $flops [dict get $plan start] [dict get $plan end]] $scan_avoid_end]
  set previous [dict get $plan net]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "scan_[$flop getName]"]
  }
  end_chain [dict get $plan out] $previous
  set through [dict get $plan through]
  set header [format "chain %d: %s%s -> %d flops of %s -> %s" \
    [expr {$index eq "" ? 0 : [string trim $index {[]}]}] [[dict get $plan in] getName] \
    [expr {$through eq "" ? "" : " -> [$through getName]"}] [llength $chain] [dict get $plan domain] \
    [[dict get $plan out] getName]]
  puts $record "# $header"
  foreach flop $chain { puts $record [$flop getName] }
  puts "scan: $header"
}
close $record
