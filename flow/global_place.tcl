source flow/libraries.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/4_scan.odb

set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# M1 holds the cell pins and rails, so global routing and its estimates start on M2
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-[lindex [split $::env(FLOW_LAYERS) -] 1]
set_global_routing_layer_adjustment $::env(FLOW_LAYERS) 0.25

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area

# buffers and resized cells join the supplies
global_connect

write_db $build/5_global_place.odb
