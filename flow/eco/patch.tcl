# Procedures that the functional patch of an ECO (flow/eco/cone_patch.py)
# calls, and the sweep and first places of what it adds

set ::eco_added {}
set ::eco_patched {}
set ::eco_origin [dict create]

proc eco_find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}

proc eco_net {name} {
  if {[[block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create [block] $name
}

proc eco_cell {name master origin connections} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create [block] $lib_master $name]
  if {$inst eq "NULL"} { error "eco: could not create $name" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect [eco_find_net $net]
  }
  lappend ::eco_added $name
  dict set ::eco_origin $name $origin
}

# the patched register's data pin moves to the copied cone
proc eco_data {register net why} {
  set inst [[block] findInst $register]
  if {$inst eq "NULL"} { error "eco: no register $register in the database" }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [eco_find_net $net]
  lappend ::eco_patched [list $register [expr {$old eq "NULL" ? "-" : [$old getName]}] $net $why]
}

# Cells that drive nothing any more go, from the nets that the patched
# registers left, back through their fan-in, but for registers, macros and
# cells under dont_touch.
proc eco_sweep {} {
  set removed {}
  set queue {}
  foreach entry $::eco_patched { lappend queue [lindex $entry 1] }
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loaded }
    }
    if {$loaded} continue
    if {$driver eq ""} { odb::dbNet_destroy $net; continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
    set other_loads 0
    foreach iterm [$inst getITerms] {
      if {$iterm eq $driver || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { incr other_loads } }
    }
    if {$other_loads} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}

# First places of the copied cells: the mean of the placed cells that share
# their nets, over and over, so that cells between copied cells follow; the
# legal placer then finds them sites.
proc eco_first_places {} {
  set placed [dict create]
  for {set round 0} {$round < 20} {incr round} {
    set progress 0
    foreach name $::eco_added {
      if {[dict exists $placed $name]} continue
      set inst [[block] findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $name 1; incr progress; continue }
      set sx 0.0
      set sy 0.0
      set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set status [$neighbour getPlacementStatus]
          if {[dict exists $placed [$neighbour getName]] || ($status ne "NONE" && $status ne "UNPLACED" && [lsearch -exact $::eco_added [$neighbour getName]] < 0)} {
            lassign [$neighbour getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
          }
        }
      }
      if {$n} {
        $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
        $inst setPlacementStatus PLACED
        dict set placed $name 1
        incr progress
      }
    }
    if {!$progress} break
  }
  if {[dict size $placed] != [llength $::eco_added]} {
    error "eco: [expr {[llength $::eco_added] - [dict size $placed]}] copied cells share no net with a placed cell"
  }
}

proc eco_report_patch {removed} {
  set out [open $::stage_dir/reports/$::stage.patch.rpt w]
  foreach {title list} [list "registers patched" $::eco_patched "cells copied" $::eco_added "cells swept" $removed] {
    puts "eco: $title: [llength $list]"
    puts $out "$title: [llength $list]"
    foreach line $list { puts $out "  $line" }
  }
  close $out
}

# The read data's ID terms, joined to the 1.2 read data in front of each
# read-data flop: bit N (15:0) becomes old data OR (a read of ID AND the tie
# cell of bit N), bits 31:16 where the code has a 1 old data OR a read of
# ID. A read of ID is the flops' own load condition (hsel, htrans[1],
# hready, not hwrite) with haddr[11:2] = 4, from the ports' nets behind
# their buffers (a port buffer, or the first of its hold buffers); an AND2x6
# drives its 23 loads (an AND2x2 broke the slew limit by 7 ps). At 0x010 the
# 1.2 read data is 0, so the result is the new RTL's; sign-off's
# equivalence check proves it against the new synthesis.
proc eco_port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[$buffer getInst] getMaster] getName]]} {
    error "eco: port $name has no buffer of its own"
  }
  return [[output_iterm [$buffer getInst]] getNet]
}

proc eco_gate {name master connections} {
  set out [eco_net ${name}_y]
  set pins {}
  foreach {pin net} $connections { lappend pins $pin [$net getName] }
  eco_cell $name $master - $pins
  [output_iterm [[block] findInst $name]] connect $out
  return $out
}

# a gate in front of a flop starts where the flop stands, so that the old
# data's wire keeps its length
proc eco_beside {name flop} {
  set inst [[block] findInst $name]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_id_read_data {id_value} {
  set a {}
  for {set bit 2} {$bit < 12} {incr bit} { dict set a $bit [eco_port_net "ahb_haddr\[$bit\]"] }
  set other1 [eco_gate eco_id_addr_or1 OR4x1_ASAP7_75t_R [list A [dict get $a 2] B [dict get $a 3] C [dict get $a 5] D [dict get $a 6]]]
  set other2 [eco_gate eco_id_addr_or2 OR4x1_ASAP7_75t_R [list A [dict get $a 7] B [dict get $a 8] C [dict get $a 9] D [dict get $a 10]]]
  set other [eco_gate eco_id_addr_or3 OR3x1_ASAP7_75t_R [list A $other1 B $other2 C [dict get $a 11]]]
  set none [eco_gate eco_id_addr_inv INVx1_ASAP7_75t_R [list A $other]]
  set read [eco_gate eco_id_read_inv INVx1_ASAP7_75t_R [list A [eco_port_net ahb_hwrite]]]
  set phase [eco_gate eco_id_phase AND5x1_ASAP7_75t_R [list A [eco_port_net ahb_hsel] B [eco_port_net "ahb_htrans\[1\]"] \
    C [eco_port_net ahb_hready] D $read E [dict get $a 4]]]
  set load [eco_gate eco_id_load AND2x6_ASAP7_75t_R [list A $phase B $none]]
  set ::eco_id_load $load
  for {set bit 0} {$bit < 32} {incr bit} {
    set one [expr {($id_value >> $bit) & 1}]
    if {$bit >= 16 && !$one} continue
    set flop [[block] findInst "u_ahb_slave/ahb_hrdata\\\[$bit\\\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} { error "eco: no read-data flop of bit $bit" }
    set d [$flop findITerm D]
    set old [$d getNet]
    if {$bit < 16} {
      set tie_name "u_config_registers/g_id_bit\\\[$bit\\\].u_tie/_1_"
      set tie_net [eco_net "u_config_registers/g_id_bit\\\[$bit\\\].u_tie/value"]
      eco_cell $tie_name [expr {$one ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] - {}
      [output_iterm [[block] findInst $tie_name]] connect $tie_net
      set new [eco_gate eco_id_bit$bit AO21x1_ASAP7_75t_R [list A1 $load A2 $tie_net B $old]]
      eco_beside $tie_name $flop
    } else {
      set new [eco_gate eco_id_bit$bit OR2x2_ASAP7_75t_R [list A $old B $load]]
    }
    eco_beside eco_id_bit$bit $flop
    $d disconnect
    $d connect $new
    lappend ::eco_patched [list [$flop getName] [$old getName] [$new getName] "ID term"]
  }
}

# The response flops: a word read at 0x010 (the load condition above, with
# hsize 2 and haddr[1:0] 0), taken while ready, was an ERROR in 1.2 and is
# OKAY now. So ahb_hresp's next state becomes the old one AND NOT such a
# read, and ready's the old one OR such a read; nothing else changes.
proc eco_id_response {} {
  set load $::eco_id_load
  set ready [[block] findInst "u_ahb_slave/ready\$_SDFF_PP1_"]
  set hresp [[block] findInst "u_ahb_slave/ahb_hresp\$_SDFFE_PP0P_"]
  if {$ready eq "NULL" || $hresp eq "NULL"} { error "eco: no response flops" }
  set ready_n [[$ready findITerm QN] getNet]
  set bad_format [eco_gate eco_id_format OR4x1_ASAP7_75t_R [list A [eco_port_net "ahb_hsize\[0\]"] \
    B [eco_port_net "ahb_hsize\[2\]"] C [eco_port_net "ahb_haddr\[0\]"] D [eco_port_net "ahb_haddr\[1\]"]]]
  set size_1n [eco_gate eco_id_size1_inv INVx1_ASAP7_75t_R [list A [eco_port_net "ahb_hsize\[1\]"]]]
  set load_n [eco_gate eco_id_load_inv INVx1_ASAP7_75t_R [list A $load]]
  set okay_n [eco_gate eco_id_okay_n OR4x1_ASAP7_75t_R [list A $bad_format B $size_1n C $ready_n D $load_n]]
  set okay [eco_gate eco_id_okay INVx1_ASAP7_75t_R [list A $okay_n]]
  foreach {flop master term} [list $hresp AND2x2_ASAP7_75t_R $okay_n $ready OR2x2_ASAP7_75t_R $okay] {
    set d [$flop findITerm D]
    set old [$d getNet]
    set name "eco_id_[expr {$flop eq $ready ? "ready" : "hresp"}]"
    set new [eco_gate $name $master [list A $old B $term]]
    eco_beside $name $flop
    $d disconnect
    $d connect $new
    lappend ::eco_patched [list [$flop getName] [$old getName] [$new getName] "ID term"]
  }
}
