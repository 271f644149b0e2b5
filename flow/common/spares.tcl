# Spare cells for metal-only changes (specification, Spare cells)
#
# place_spares creates the level's clusters and places them legally with
# every other cell held where it stands; report_spares writes their count
# and the largest distance from a flop to its nearest cluster. The level
# gives SPARE_CLUSTERS (how many) and SPARE_SEEDS (groups of name patterns,
# the groups apart by spaces and the patterns of a group by commas: the
# first clusters go to the centres of those groups' flops, the rest to the
# flop that is then farthest from every cluster).

set ::spare_prefix spare_

# kind and name in the cluster, one of each; the kinds that the level names
# in SPARE_DOUBLE come twice. Inputs all on the cluster's tie.
set ::spare_kinds {
  SDFHx1_ASAP7_75t_R  flop
  NAND2x1_ASAP7_75t_R nand
  NOR2x1_ASAP7_75t_R  nor
  INVx1_ASAP7_75t_R   inv
  AO21x1_ASAP7_75t_R  ao
  OA21x2_ASAP7_75t_R  oa
  XOR2x1_ASAP7_75t_R  xor
  BUFx2_ASAP7_75t_R   buf
  TIEHIx1_ASAP7_75t_R one
  TIELOx1_ASAP7_75t_R zero
}
set ::spare_tie TIELOx1_ASAP7_75t_R

proc is_spare {inst} { string match "$::spare_prefix*" [$inst getName] }

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match "SDF*" $master] || [string match "DFF*" $master]}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the level's own flops, spares left out
proc level_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && ![is_spare $inst]} { lappend flops $inst }
  }
  return $flops
}

# cluster centres in database units: the seed groups' centres first, then
# farthest first over the flops
proc spare_centres {count seeds} {
  set points {}
  foreach inst [level_flops] { lappend points [list [$inst getName] {*}[inst_centre $inst]] }
  if {![llength $points]} { error "spares: the level has no flops" }
  set centres {}
  foreach group $seeds {
    set patterns [split $group ,]
    set n 0
    set sx 0.0
    set sy 0.0
    foreach point $points {
      lassign $point name x y
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
          break
        }
      }
    }
    if {!$n} { error "spares: no flop matches the seed group $group" }
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    puts "spares: seed $group: $n flops"
  }
  # nearest distance of every flop, kept up to date as clusters come
  set nearest {}
  foreach point $points {
    lassign $point name x y
    set best Inf
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$d < $best} { set best $d }
    }
    lappend nearest $best
  }
  while {[llength $centres] < $count} {
    set far -1
    set far_d -1.0
    set i 0
    foreach d $nearest {
      if {$d > $far_d} { set far_d $d; set far $i }
      incr i
    }
    lassign [lindex $points $far] name cx cy
    lappend centres [list $cx $cy]
    set i 0
    foreach point $points d $nearest {
      lassign $point name x y
      set e [expr {hypot($x - $cx, $y - $cy)}]
      if {$e < $d} { lset nearest $i $e }
      incr i
    }
  }
  return $centres
}

proc create_spare {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} { error "spares: could not create $name" }
  set core [[block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $net }
  }
}

# A spare flop is clocked from the leaf net of the nearest flop whose clock
# is free-running there: driven by the clock port or a buffer or inverter of
# the tree, not by a clock gate. Sign-off wants every register clocked.
proc free_clock_nets {} {
  set found {}
  foreach inst [level_flops] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set free [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set free 1 }
    }
    if {$free} { lappend found [list $net {*}[inst_centre $inst]] }
  }
  if {![llength $found]} { error "spares: no flop with a free-running clock" }
  return $found
}

proc clock_spare {inst candidates} {
  lassign [inst_centre $inst] x y
  set best ""
  set best_d Inf
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best_d} { set best_d $d; set best $net }
  }
  [$inst findITerm CLK] connect $best
  return $best
}

# The cells named (a dict keyed by name), or every cell that is not a spare,
# are held (locked) while the others are legalised, and get their status
# back afterwards.
proc hold_cells {{names ""}} {
  set held {}
  foreach inst [[block] getInsts] {
    if {$names eq "" ? [is_spare $inst] : ![dict exists $names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc release_cells {held} {
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

proc place_spares {} {
  set count $::env(SPARE_CLUSTERS)
  set centres [spare_centres $count $::env(SPARE_SEEDS)]
  set clocks [free_clock_nets]
  set cluster 0
  foreach centre $centres {
    lassign $centre cx cy
    set tie_name "$::spare_prefix[format c%02d $cluster]_tie"
    set tie [create_spare $tie_name $::spare_tie $cx $cy]
    set net [odb::dbNet_create [block] "${tie_name}_net"]
    [$tie findITerm L] connect $net
    foreach {master kind} $::spare_kinds {
      set n [expr {$kind in $::env(SPARE_DOUBLE) ? 2 : 1}]
      for {set i 0} {$i < $n} {incr i} {
        set inst [create_spare "$::spare_prefix[format c%02d $cluster]_$kind$i" $master $cx $cy]
        if {[is_flop $inst]} { clock_spare $inst $clocks }
        tie_inputs $inst $net
      }
    }
    incr cluster
  }
  puts "spares: [llength $centres] clusters"
}

# The ID bit that a cell ties, by its name, which the database may write
# with escaped brackets
proc id_tie_bit {inst var} {
  upvar $var bit
  regexp {g_id_bit\\?\[(\d+)\\?\]\.u_tie/} [$inst getName] -> bit
}

# Beside each ID bit's tie cell, a spare tie of the other value, placed
# where the tie cell stands; legalising puts it next to it.
proc place_id_spares {} {
  set n 0
  foreach inst [[block] getInsts] {
    if {![id_tie_bit $inst bit]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      set other TIELOx1_ASAP7_75t_R
    } elseif {[string match TIELO* $master]} {
      set other TIEHIx1_ASAP7_75t_R
    } else {
      error "spares: [$inst getName] is $master, not a tie cell"
    }
    lassign [$inst getLocation] x y
    create_spare "${::spare_prefix}id_$bit" $other $x $y
    incr n
  }
  if {$n != 16} { error "spares: $n ID tie cells found, 16 expected" }
  puts "spares: $n spare ties beside the ID bits"
}

# Legal places for the spares, or for every cell not named in NAMES, with
# the others held
proc legalise_spares {{names ""}} {
  set held [hold_cells $names]
  detailed_placement
  release_cells $held
  check_placement -verbose
}

proc report_spares {} {
  set clusters {}
  set cells 0
  set kinds {}
  foreach inst [[block] getInsts] {
    if {![is_spare $inst]} continue
    incr cells
    dict incr kinds [[$inst getMaster] getName]
    if {[regexp "^${::spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} {
      lassign [inst_centre $inst] x y
      dict lappend clusters $cluster [list $x $y]
    }
  }
  set centres {}
  dict for {cluster points} $clusters {
    set sx 0.0
    set sy 0.0
    foreach point $points { lassign $point x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  set worst 0.0
  set worst_manhattan 0.0
  set worst_flop ""
  set flops [level_flops]
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set best Inf
    set best_m Inf
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {hypot($x - $cx, $y - $cy)}]
      set m [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best} { set best $d }
      if {$m < $best_m} { set best_m $m }
    }
    if {$best > $worst} { set worst $best; set worst_flop [$inst getName] }
    if {$best_m > $worst_manhattan} { set worst_manhattan $best_m }
  }
  set out [open $::stage_dir/reports/$::stage.spares.rpt w]
  set lines [list \
    "spare cells: $cells in [dict size $clusters] clusters" \
    [format "largest distance from a flop to its nearest cluster: %.1f um straight, %.1f um Manhattan (%d flops; farthest %s)" \
       [um $worst] [um $worst_manhattan] [llength $flops] $worst_flop]]
  dict for {master n} $kinds { lappend lines "  $master $n" }

  # each ID bit's tie cell and its spare tie of the other value
  set ties {}
  set spare_ties {}
  foreach inst [[block] getInsts] {
    if {[id_tie_bit $inst bit]} { dict set ties $bit $inst }
    if {[regexp "^${::spare_prefix}id_(\\d+)$" [$inst getName] -> bit]} { dict set spare_ties $bit $inst }
  }
  if {[dict size $ties] > 0} {
    set farthest 0.0
    set pairs 0
    for {set bit 0} {$bit < 16} {incr bit} {
      if {![dict exists $ties $bit] || ![dict exists $spare_ties $bit]} {
        error "spares: ID bit $bit has no tie cell or no spare tie"
      }
      lassign [inst_centre [dict get $ties $bit]] x y
      lassign [inst_centre [dict get $spare_ties $bit]] sx sy
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      lappend lines [format "  ID bit %d: tie %s, spare %s, %.2f um apart" $bit \
        [[[dict get $ties $bit] getMaster] getName] [[[dict get $spare_ties $bit] getMaster] getName] [um $d]]
      if {$d > $farthest} { set farthest $d }
      incr pairs
    }
    lappend lines [format "ID ties: %d, each with its spare tie at most %.2f um away (Manhattan, centre to centre)" $pairs [um $farthest]]
  }
  foreach line $lines { puts "spares: $line"; puts $out $line }
  close $out
}

# Nothing later may remove, resize or buffer a spare, its tie net, or an ID
# bit's tie cell and net. Spare flops stay free of the mark, which stops the
# tree builder; nothing else touches a cell with no load.
proc protect_spares {} {
  set cells {}
  set nets {}
  foreach inst [[block] getInsts] {
    if {[id_tie_bit $inst bit]} {
      $inst setDoNotTouch 1
      [[output_of $inst] getNet] setDoNotTouch 1
      continue
    }
    if {![is_spare $inst] || [is_flop $inst]} continue
    $inst setDoNotTouch 1
  }
  foreach net [[block] getNets] {
    if {[string match "$::spare_prefix*" [$net getName]]} { $net setDoNotTouch 1 }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "spares: [$inst getName] has no output"
}

# Each ID bit must be read from its own tie cell: the cone in front of the
# read-data flop of bit N holds the tie cell of bit N and no other tie cell.
# A netlist update that kept the old logic for a bit whose value it did not
# change, or that reused another tie, would leave that bit unchangeable in
# metal alone.
proc check_id_ties {} {
  set faults {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop ""
    foreach inst [[block] getInsts] {
      if {[regexp "^u_ahb_slave/ahb_hrdata\\\\?\\\[$bit\\\\?\\\]" [$inst getName]] && [is_flop $inst]} { set flop $inst }
    }
    if {$flop eq ""} { lappend faults "bit $bit: no read-data flop"; continue }
    set ties {}
    set seen [dict create]
    set queue [list [[$flop findITerm D] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} { lappend ties [$inst getName]; continue }
        if {[is_flop $inst] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
      }
    }
    set own 0
    foreach tie $ties {
      set inst [[block] findInst $tie]
      if {[id_tie_bit $inst tie_bit] && $tie_bit == $bit} { incr own } else { lappend faults "bit $bit: read through $tie" }
    }
    if {$own != 1} { lappend faults "bit $bit: $own tie cells of its own in front of [$flop getName]" }
  }
  foreach fault $faults { puts "spares: ID tie FAIL $fault" }
  if {[llength $faults]} { error "spares: [llength $faults] ID bits not read from a tie cell of their own" }
  puts "spares: each of the 16 ID bits is read from a tie cell of its own"
}
