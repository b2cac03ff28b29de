source flow/libraries.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/5_scan_stitch.odb

set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-[lindex [split $::env(FLOW_LAYERS) -] 1]
estimate_parasitics -placement

# placement edits of one level
if {[info exists ::env(FLOW_PLACE_EDITS)]} {
  source $::env(FLOW_PLACE_EDITS)
}

# electrical repair, then legal rows. The top keeps a margin here: its long nets to the slices and
# the edge pins came out of routing up to 15% over the slew limit after a repair without one.
set margin 0
if {[info exists ::env(FLOW_SLEW_MARGIN)]} {
  set margin $::env(FLOW_SLEW_MARGIN)
}
repair_design -slew_margin $margin -cap_margin $margin

# the detailed placer rejects rows under a partial blockage (DPL-0004 on their endcaps), so the
# channel blockage goes once global placement has spread the cells by it
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
estimate_parasitics -placement

# setup repair on placed cells, while hold waits for the clock tree
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing: setup at the slow corner, hold at the fast one
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

set setup_wns [sta::worst_slack_scene ss max]
set setup_tns [sta::total_negative_slack_scene_cmd ss max]
set hold_wns [sta::worst_slack_scene ff min]
set hold_tns [sta::total_negative_slack_scene_cmd ff min]

# utilization by the plan's measure: cell area (taps aside) over the core less the macros and their halos
set dbu [$block getDbUnitsPerMicron]
set halo $::env(FLOW_HALO)
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
    dict incr counts macro
    continue
  }
  set kind logic
  switch -glob [$master getName] {
    TAPCELL* {
      dict incr counts tap
      continue
    }
    SDFH* - DFF* { set kind flop }
    ICG* { set kind clock_gate }
    TIE* { set kind tie }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open $reports/6_place_summary.txt w]
puts $summary [format "setup at ss: wns %.1f ps, tns %.1f ps" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold at ff: wns %.1f ps, tns %.1f ps" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
puts $summary [format "cell area %.1f um2, core %.1f um2, macros with halos %.1f um2, utilization %.1f%%" \
  $cell_area $core_area $macro_area $utilization]
puts $summary "cells: [expr {[llength [$block getInsts]] - [dict get $counts macro] - [dict get $counts tap]}], besides macros and taps"
dict for {kind count} $counts {
  puts $summary "  $kind $count"
}
close $summary
puts [read [open $reports/6_place_summary.txt]]
report_cell_usage -verbose -file $reports/6_cell_usage.rpt

# layout picture
set boxes [open $reports/6_place_boxes.txt w]
set die [$block getDieArea]
puts $boxes [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $boxes [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  set kind cell
  switch -glob [[$inst getMaster] getName] {
    fake* - ocu_* { set kind macro }
    SDFH* - DFF* { set kind flop }
    BUF* - HB* { set kind buffer }
    TAPCELL* { continue }
  }
  set box [$inst getBBox]
  puts $boxes [format "$kind %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $boxes [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu) - 0.3}] [expr {[$box yMin] / double($dbu) - 0.1}] \
    [expr {[$box xMax] / double($dbu) + 0.3}] [expr {[$box yMax] / double($dbu) + 0.1}]]
}
close $boxes
exec $::env(PYTHON_EXE) flow/layout_image.py $reports/6_place_boxes.txt $::env(FLOW_BUILD)/$design.place.png

# buffers and resized cells join the supplies
global_connect

write_db $build/6_place.odb
