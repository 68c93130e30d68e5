# Scan shift netlist

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
