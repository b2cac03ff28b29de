source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/7_cts.odb

set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is left free so that shift paths get hold repair. Its functional budget of 600 ps binds no
# setup path, because the functional mode holds it at 0 and the shift mode gives it the level's shift
# budget (4,500 ps in the slice, 4,000 ps in the top).
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# M1 holds the cell pins and rails, so signals start on M2 and the clock on M4
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(FLOW_LAYERS) 0.25

# global route, which stops on any overflow
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary 8_global_route_first

# electrical and timing repair on the routed estimates, each followed by legal rows and a reroute
# of the nets that moved. Slew and load keep 10% in hand: the routed slice read 326 ps at 13 scan
# enable pins against the 320 ps limit after a repair without margin. The top sets its own margin.
set margin 10
if {[info exists ::env(FLOW_ROUTE_SLEW_MARGIN)]} {
  set margin $::env(FLOW_ROUTE_SLEW_MARGIN)
}

# On the top, repair_design can put a repeater of a net that crosses a slice over the slice, up to
# half its width (38 um) from the nearest row, and its own legalisation then stops (DPL-0036) with the
# repair unfinished. Such repeaters are legalised with a longer reach (in um), and the repair runs
# again, at most three times.
set legalise {}
if {[info exists ::env(FLOW_MAX_DISPLACEMENT)]} {
  set legalise [list -max_displacement $::env(FLOW_MAX_DISPLACEMENT)]
}
set rounds 0
while {[catch {repair_design -slew_margin $margin -cap_margin $margin} message]} {
  incr rounds
  if {![llength $legalise] || ![string match *DPL-0036* $message] || $rounds > 3} {
    error $message
  }
  puts "repair_design: round $rounds stopped in legalisation, legalised with a reach of $::env(FLOW_MAX_DISPLACEMENT) um"
  detailed_placement {*}$legalise
}
global_route -start_incremental
detailed_placement {*}$legalise
global_route -end_incremental -congestion_report_file $reports/8_congestion_design.rpt
estimate_parasitics -global_routing

# Hold keeps 15 ps here: detailed routing took about 4 ps of it, and flat timing in the top reads
# hold inside a block 4 to 6 ps worse.
repair_timing -setup -hold -setup_margin 5 -hold_margin 15
global_route -start_incremental
detailed_placement {*}$legalise
global_route -end_incremental -congestion_report_file $reports/8_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# The technology LEF has no antenna rules and the kit no diode, so the antenna step is a check
# that stops the stage on any violation.
check_antennas -report_file $reports/8_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after global routing"
}

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/8_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/8_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
write_stage_summary 8_global_route

# new buffers join the supplies
global_connect

write_db $build/8_global_route.odb
