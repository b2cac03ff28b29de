set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
set view $::env(FLOW_VIEW)
file mkdir $build/views

# one corner a session, or every view gets the slow clock-to-output
if {$view ne "lef"} {
  set corners [list [string tolower $view]]
}
source flow/libraries.tcl
read_db $build/6_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  exit
}

# without the driving cell, which would otherwise be counted into every arc
set ::abstract_view 1
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib
