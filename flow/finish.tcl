source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
# the routed database, or the one that an ECO stage wrote from it
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "9_route"}]
read_db $build/$routed.odb

# Plain fill only: decap cells placed after routing can break spacing to the wires. Each flavour has
# its own implant, so each row gap takes fill of its neighbours' flavour.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def

# Extraction fills the database, and the timer sees it through a SPEF. The kit has one set of rules,
# so the one SPEF serves every corner and the views.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# slack on the extracted parasitics, with port delays from the registers' mean arrival
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is left free so that shift paths get hold repair. Its functional budget of 600 ps binds no
# setup path, because the functional mode holds it at 0 and the shift mode gives it the level's shift
# budget (4,500 ps in the slice, 4,000 ps in the top).
set_false_path -setup -from [get_ports scan_en]

set reports $build/reports
report_parasitic_annotation -report_unannotated > $reports/final_annotation.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_stage_summary final
