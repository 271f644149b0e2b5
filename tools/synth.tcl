# Synthesis of one level, driven by the variables that the make flow exports

set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# libraries, slow corner first for the units
foreach lib $env(LIB_FILES) { read_liberty $lib }
foreach lef $env(LEF_FILES) { read_lef $lef }
set_dont_use $env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources; a level may keep hardened blocks as black boxes when their views
# are not built yet
set boxes {}
if {[info exists env(BLACKBOXES)]} {
  foreach module $env(BLACKBOXES) { lappend boxes -blackbox $module }
}
# defines of a variant, such as the metal revision of a metal-only trial
set defines {}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $env(DESIGN) -ignore_assertions {*}$boxes {*}$defines {*}$env(RTL_FILES)

# Units stay as modules, so that layout finds their cells by name; logic is
# still optimised across their borders, but for the modules kept by name,
# whose ports are reported on their own.
set_keep_hierarchy -all -across
foreach module $env(KEEP_MODULES) { set_keep_hierarchy $module }
# Modules kept with the ports of their text, so that nothing crosses their
# border: each ID bit stays a tie cell of its own that no logic folds.
if {[info exists env(KEEP_PORT_MODULES)]} {
  foreach module $env(KEEP_PORT_MODULES) { set_keep_hierarchy -ports $module }
}

# Sign-off pairs registers with the RTL by name and value, so nothing is
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# wires and margins as placement will see them
source $env(PLATFORM_DIR)/setRC.tcl
set_layout_estimate -figures {derate 0.05}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Instantiated clock gates stay, also those whose enable folds to a constant.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Enables of registers become clock gates where a level asks for them. The
# gates' test pins are tied low here, and the scan swap joins them to scan_en.
if {$env(CLOCK_GATE_BITS) > 0} {
  set_clock_gating -min_bits $env(CLOCK_GATE_BITS)
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
