# Stitched netlist for simulation

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
