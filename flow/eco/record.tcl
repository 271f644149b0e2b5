# What an ECO stage changed against the database that it started from:
# cells added, removed, resized and moved, fill and decap cells aside (the
# stage takes them out, and the finish stage puts them back).

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc cell_record {} {
  set record [dict create]
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} continue
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc remove_fill {} {
  set n 0
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} { odb::dbInst_destroy $inst; incr n }
  }
  puts "eco: $n fill and decap cells taken out"
}

# Writes reports/STAGE.changes.rpt and returns the count of 1.2 cells that
# moved or changed size, which an ECO that holds the placement must leave 0.
proc report_changes {before} {
  set after [cell_record]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name entry} $after {
    if {![dict exists $before $name]} { lappend added "$name [lindex $entry 0]"; continue }
    lassign [dict get $before $name] master x y orient
    lassign $entry new_master new_x new_y new_orient
    if {$master ne $new_master} { lappend resized "$name $master $new_master" }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} { lappend moved "$name ($x $y $orient) ($new_x $new_y $new_orient)" }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} { lappend removed "$name [lindex $entry 0]" }
  }
  set out [open $::stage_dir/reports/$::stage.changes.rpt w]
  foreach {title list} [list added $added removed $removed resized $resized moved $moved] {
    puts "eco: cells $title: [llength $list]"
    puts $out "cells $title: [llength $list]"
    foreach line [lsort $list] { puts $out "  $line" }
  }
  close $out
  return [expr {[llength $resized] + [llength $moved]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

# The ECO's own repair: timing on the routed layout, mended on new cells and
# on nets only, with every cell of the base held as it is and where it is
# (dont_touch, locked).
proc repair_new_paths {before} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set locked [hold_cells $before]
  flow_hook eco_repair
  release_cells $locked
  foreach inst $held { $inst setDoNotTouch 0 }

  repair_new_hold $::env(HOLD_MARGIN)
}

# Hold into the patched registers, mended by buffers in front of their data
# pins alone, in rounds of extraction, buffers and routing. A repair over
# every endpoint also pads base paths that the flow's estimate puts just
# under its margin (80 buffers on 1.2's scan paths of the top, which
# sign-off had read above it).
proc repair_new_hold {margin} {
  set patched [dict create]
  foreach entry $::eco_patched { dict set patched [lindex $entry 0] 1 }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    extract_for_timing
    set late {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1] {
      set pin [$path pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $patched [[$iterm getInst] getName]] || $slack >= $margin} continue
      # buffers where the path enters the patch, so that the patch's other
      # inputs (a setup path among them) are not delayed; else at the pin
      foreach point [$path points] {
        set entry [$point pin]
        set db [sta::sta_to_db_pin $entry]
        if {$db eq "" || $db eq "NULL" || ![$db isInputSignal]} continue
        if {[lsearch -exact $::eco_added [[$db getInst] getName]] >= 0} { set pin $entry; break }
      }
      lappend late $pin $slack
    }
    if {![llength $late]} break
    set names [dict create]
    foreach inst [[block] getInsts] { dict set names [$inst getName] 1 }
    global_route -start_incremental
    foreach {pin slack} $late {
      # about 8 ps a buffer at the fast corner
      set count [expr {max(1, int(ceil(($margin - $slack) / 8.0)))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
        incr added
      }
      puts "eco: hold [format %.1f $slack] ps at [get_full_name $pin]: $count buffers"
    }
    legalise_spares $names
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/reports/$::stage.drc.rpt \
      -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
  }
  puts "eco: hold buffers in front of patched registers: $added"
}
