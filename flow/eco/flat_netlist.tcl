# A flat netlist of a synthesized level, with the names that its layout
# gives the cells, for the functional patch of an ECO

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
write_verilog $::env(OUTPUT)
