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
# on nets only, with every cell of the base held as it is (dont_touch).
proc repair_new_paths {before} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  flow_hook eco_repair
  foreach inst $held { $inst setDoNotTouch 0 }
}
