create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in the functional mode
if {![info exists ::flow_scan_free]} {
  # scan_en is low in this mode, and the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their delays and their setup and hold checks get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# coarse-cull request and verdict
set_input_delay {*}$outside -max 650 [get_ports {cc_req_valid cc_req_data[*] cc_vrd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cc_req_valid cc_req_data[*] cc_vrd_ready}]
set_output_delay {*}$outside -max 650 [get_ports {cc_req_ready cc_vrd_valid cc_vrd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cc_req_ready cc_vrd_valid cc_vrd_data[*]}]

# command link
set_input_delay {*}$outside -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# front-end link
set_input_delay {*}$outside -max 500 [get_ports fe_ready]
set_input_delay {*}$outside -min 0 [get_ports fe_ready]
set_output_delay {*}$outside -max 500 [get_ports {fe_valid fe_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fe_valid fe_data[*]}]

# depth-result links
set_input_delay {*}$outside -max 400 [get_ports {dr*_valid dr*_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dr*_valid dr*_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {dr*_ready}]
set_output_delay {*}$outside -min 0 [get_ports {dr*_ready}]

# query results
set_input_delay {*}$outside -max 450 [get_ports qr_ready]
set_input_delay {*}$outside -min 0 [get_ports qr_ready]
set_output_delay {*}$outside -max 450 [get_ports {qr_valid qr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {qr_valid qr_data[*]}]

# reset and strap
set_input_delay {*}$outside -max 500 [get_ports {rst_n cluster_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cluster_id[*]}]

# scan
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
