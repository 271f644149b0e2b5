# LEF abstract of a routed block, for the level above

source [file join [file dirname [info script]] stage.tcl]

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_db $::env(INPUT)
file mkdir [file dirname $::env(OUTPUT)]
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
