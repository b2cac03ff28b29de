# ECO on the routed database: slew and hold repair on the extracted parasitics, new cells legalised
# with the others held in place, and the touched nets routed again incrementally.
source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/9_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/9_route.spef
}

set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is left free so that shift paths get hold repair. Its functional budget binds no setup
# path, because the functional mode holds it at 0 and the shift mode gives it 4,500 ps.
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer
write_stage_summary 9_eco_before

# the routed cells stay where they are
set block [ord::get_db_block]
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# slew and load first (routing left a few pins over the limit), then hold
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a new cell loses its wires and is routed again
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental

set reports $build/reports
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco detailed route: $violations violations"
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, listed in $reports/9_eco_drc.rpt"
}
check_antennas -report_file $reports/9_eco_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after the ECO"
}
if {![design_is_routed]} {
  error "some nets have no detailed route after the ECO"
}
check_placement -verbose
write_db $build/9_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_eco.spef
}
read_sdc $::env(FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_eco_hold_ff.rpt
write_stage_summary 9_eco
