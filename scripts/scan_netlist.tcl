# =============================================================================
# scan_netlist.tcl : write a layout database as a Verilog netlist
# =============================================================================

read_db $::env(DATABASE)
source [file dirname [info script]]/../flow/lib/port_names.tcl
free_port_names
write_verilog $::env(NETLIST)
puts "scan_netlist: $::env(DATABASE) written to $::env(NETLIST)"
