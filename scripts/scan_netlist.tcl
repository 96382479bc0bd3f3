# =============================================================================
# scan_netlist.tcl : write a layout database as a Verilog netlist
# =============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "scan_netlist: $::env(DATABASE) written to $::env(NETLIST)"
