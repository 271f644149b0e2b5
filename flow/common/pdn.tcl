# Power grid of a hardened block: rails on M1 and M2, straps on M5 and M6,
# and the M6 straps as the block's supply pins, where the parent connects

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins M6
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(STRAP_PITCH) m5_pitch m6_pitch
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
pdngen
