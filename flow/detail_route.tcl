source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/8_global_route.odb

# detailed route on the global route's guides, signals from M2 to the top layer
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-[lindex [split $::env(FLOW_LAYERS) -] 1]
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports/9_route_drc.rpt"
}

check_antennas -report_file $reports/9_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after detailed routing"
}
if {![design_is_routed]} {
  error "some nets have no detailed route"
}

# the database is written before extraction, which drops the router's patches
write_db $build/9_route.odb

# Extraction fills the database, and the timer sees it through a SPEF. The kit has one set of rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_route.spef
}

# slack on the extracted parasitics, with port delays from the registers' mean arrival
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is left free so that shift paths get hold repair. Its functional budget of 600 ps binds no
# setup path, because the functional mode holds it at 0 and the shift mode gives it the level's shift
# budget (4,500 ps in the slice, 4,000 ps in the top).
set_false_path -setup -from [get_ports scan_en]

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_hold_ff.rpt
write_stage_summary 9_route
