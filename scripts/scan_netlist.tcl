source flow/libraries.tcl
read_db $::env(SCAN_DATABASE)

# taps and fill have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_NETLIST)
