# Bad copies of the placed top for the check's self-test: MUTATION names the
# fault, INPUT the good DEF and OUTPUT the bad one.

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

proc first_scan_flop {} {
  foreach inst [$::block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} { return $inst }
  }
  error "no scan flop"
}

switch $::env(MUTATION) {
  pin_side {
    # scan_in[0] moves to the middle of the north edge
    set port [$block findBTerm "scan_in\[0\]"]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[ord::get_db_tech] findLayer M5]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    set x [expr {[$die xMax] / 2}]
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
    $pin setPlacementStatus PLACED
  }
  chain_break {
    # one flop's scan input is cut off its chain
    foreach inst [$block getInsts] {
      if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect; break }
      }
    }
  }
  under_tile {
    # a flop sits in the channel between the first two north tiles
    set flop [first_scan_flop]
    set tile [[$block findInst u_tile_0] getBBox]
    $flop setLocation [expr {[$tile xMax] + 2000}] [expr {[$tile yMin] + 20000}]
  }
  far_ingress {
    # the first flop of vox_in_data[0] moves 60 um east of its pin
    set net [[$block findBTerm "vox_in_data\[0\]"] getNet]
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach pin [[lindex $nets $i] getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master]} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + 60000}] $y
          set nets {}
          break
        }
        if {[string match "BUF*" $master]} { lappend nets [[$inst findITerm Y] getNet] }
      }
    }
  }
  default { error "unknown mutation $::env(MUTATION)" }
}
write_def $::env(OUTPUT)
