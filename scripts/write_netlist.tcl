# Netlist of a flow database

read_db $::env(NETLIST_DB)
puts "Writing $::env(NETLIST_FILE) from $::env(NETLIST_DB)"
write_verilog $::env(NETLIST_FILE)
