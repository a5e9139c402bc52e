# Netlist and estimated parasitics of a placed database

# Read the database with one corner's Liberty, because the wire estimate needs the pin loads
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Write the netlist and the placement estimate, which stand in for the routed views until they exist
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "placed_views: netlist of [current_design] in $::env(NETLIST)"
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "placed_views: estimated parasitics in $::env(SPEF)"
