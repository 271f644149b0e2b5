# The router's netlist update: the database takes on the new netlist's
# registers, blocks and ports, and keeps the cells that still serve; new cells
# get a place nearby, which the ECO stage then legalises.
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: netlist update: $changed nets with other pins"
