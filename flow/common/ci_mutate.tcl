# Bad copies of a placed level for the self-test of the CI checks: MUTATION
# names the fault, INPUT the good database and OUTPUT the bad one.

source [file join [file dirname [info script]] stage.tcl]

load_kit
read_db $::env(INPUT)
switch $::env(MUTATION) {
  supply_open {
    # one cell's power pin leaves its net
    foreach inst [[block] getInsts] {
      set pin [$inst findITerm VDD]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { $pin disconnect; break }
    }
  }
  bad_macro {
    # a memory placed off the grid, turned, and half outside the core
    read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef
    set master [[ord::get_db] findMaster fakeram7_128x64]
    set macro [odb::dbInst_create [block] $master selftest_macro]
    $macro setOrient R90
    $macro setLocation 1003 -1001
    $macro setPlacementStatus FIRM
  }
  default { error "unknown mutation $::env(MUTATION)" }
}
write_db $::env(OUTPUT)
