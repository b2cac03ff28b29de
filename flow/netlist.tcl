read_db $::env(FLOW_VIEW_DB)

# taps and fill have no timing model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_NETLIST)
