source flow/libraries.tcl
read_db $::env(SCAN_DATABASE)

# taps have no function and no model
write_verilog -remove_cells {TAPCELL*} $::env(SCAN_NETLIST)
