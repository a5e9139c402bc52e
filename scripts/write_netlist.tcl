# Verilog netlist of a placed database
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_DB) written to $::env(NETLIST_OUT)"
