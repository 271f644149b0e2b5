# A netlist for the equivalence check of layout against synthesis: scan_out,
# which the RTL ties low and the stitching joins to the chain, is taken off.

foreach lef $::env(LEF_FILES) { read_lef $lef }
if {[string match "*.v" $::env(INPUT)]} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
}
set port [[ord::get_db_block] findBTerm scan_out]
if {$port eq "NULL"} { error "no port scan_out" }
odb::dbBTerm_destroy $port
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT)
