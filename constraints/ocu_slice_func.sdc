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

# request and credit from the spine
set_input_delay {*}$outside -max 600 [get_ports {cull_valid cull_data[*]}]
set_input_delay {*}$outside -min -20 [get_ports {cull_valid cull_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports cull_credit]
set_output_delay {*}$outside -min 0 [get_ports cull_credit]

# slice verdict
set_output_delay {*}$outside -max 600 [get_ports {sv_valid sv_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sv_valid sv_data[*]}]

# configuration
set_input_delay {*}$outside -max 600 [get_ports {cfg_epoch[*]}]
set_input_delay {*}$outside -min -20 [get_ports {cfg_epoch[*]}]

# retire request and count
set_input_delay {*}$outside -max 600 [get_ports {rt_valid rt_slot[*]}]
set_input_delay {*}$outside -min -20 [get_ports {rt_valid rt_slot[*]}]
set_output_delay {*}$outside -max 600 [get_ports {rc_valid rc_count[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rc_valid rc_count[*]}]

# depth-result link
set_input_delay {*}$outside -max 450 [get_ports {dr_valid dr_data[*]}]
set_input_delay {*}$outside -min -20 [get_ports {dr_valid dr_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports dr_ready]
set_output_delay {*}$outside -min 0 [get_ports dr_ready]

# reset and straps
set_input_delay {*}$outside -max 600 [get_ports {rst_n slice_id[*] cluster_id[*]}]
set_input_delay {*}$outside -min -20 [get_ports {rst_n slice_id[*] cluster_id[*]}]

# scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
