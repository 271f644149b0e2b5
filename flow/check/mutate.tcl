# Bad copies of a placed block for the check's self-test: MUTATION names the
# fault, INPUT the good DEF and OUTPUT the bad one.

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

switch $::env(MUTATION) {
  pin_side {
    # scan_in moves to the far edge
    set port [$block findBTerm scan_in]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    set x [expr {[$die xMax] / 2}]
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    $pin setPlacementStatus PLACED
  }
  chain_break {
    # one flop's scan input is cut off its chain
    foreach inst [$block getInsts] {
      if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] ne "scan_in"} { $pin disconnect; break }
      }
    }
  }
  outside_core {
    # a cell sits in the margin between core and die
    foreach inst [$block getInsts] {
      if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        $inst setLocation 0 [[$block getCoreArea] yMin]
        break
      }
    }
  }
  default { error "unknown mutation $::env(MUTATION)" }
}
write_def $::env(OUTPUT)
