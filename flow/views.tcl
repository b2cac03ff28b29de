set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
set view $::env(FLOW_VIEW)

# the placed database until the routed one is named
set database $build/6_place.odb
if {[info exists ::env(FLOW_VIEW_DB)]} {
  set database $::env(FLOW_VIEW_DB)
}
# libraries.tcl sets views to each hardened block's folder, so the output folder has a name of its own
set view_folder $build/views
if {[info exists ::env(FLOW_VIEW_DIR)]} {
  set view_folder $::env(FLOW_VIEW_DIR)
}
file mkdir $view_folder

# one corner a session, or every view gets the slow clock-to-output
if {$view ne "lef"} {
  set corners [list [string tolower $view]]
}
source flow/libraries.tcl
read_db $database

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_folder/$design.lef
  exit
}

# A routed database carries its clock tree, so the arcs include the latency from the clock pin,
# and its parasitics come from the SPEF written beside it.
set routed [expr {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"}]
if {$routed} {
  read_spef [file rootname $database].spef
  set ::clock_tree_built 1
}

# without the driving cell, which would otherwise be counted into every arc
set ::abstract_view 1
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_folder/${design}_$view.lib
