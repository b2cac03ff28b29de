source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
set input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "$build/9_route.odb"}]
set output [expr {[info exists ::env(FLOW_ECO_OUTPUT)] ? $::env(FLOW_ECO_OUTPUT) : "$build/9_eco.odb"}]
set reports $build/reports
file mkdir $reports
file delete -force $output
read_db $input

# The sign-off run's extraction (its parasitics folder, SS.spef and FF.spef) is read when given,
# otherwise the routed SPEF beside the input serves every corner.
if {[info exists ::env(FLOW_ECO_PARASITICS)] && $::env(FLOW_ECO_PARASITICS) ne ""} {
  foreach corner $corners {
    dict set parasitics $corner $::env(FLOW_ECO_PARASITICS)/[string toupper $corner].spef
  }
} else {
  foreach corner $corners {
    dict set parasitics $corner [file rootname $input].spef
  }
}

proc read_timing {parasitics} {
  dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
  }
  set ::flow_scan_free 1
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)

  # scan_en is left free so that shift paths get hold repair. Its functional budget binds no setup
  # path, because the functional mode holds it at 0 and the shift mode gives it the top's shift budget
  # of 4,000 ps.
  set_false_path -setup -from [get_ports scan_en]
}

# Worst slacks in ps by scene, and slew and load violations of all scenes. The fanout count is left
# out, because it crashes the timer on this top (CheckFanouts::check).
proc timing_figures {stage} {
  set figures [dict create]
  foreach scene {ss ff} {
    dict set figures $scene setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $scene hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures slew_slack [sta::max_slew_check_slack]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  return $figures
}

proc format_figures {figures} {
  set text {}
  foreach scene {ss ff} {
    append text [format "%s setup %.1f ps, hold %.1f ps; " $scene \
      [dict get $figures $scene setup] [dict get $figures $scene hold]]
  }
  append text [format "slew violations %d (worst slack %.1f ps), capacitance violations %d" \
    [dict get $figures slew] [dict get $figures slew_slack] [dict get $figures capacitance]]
  return $text
}

read_timing $parasitics
write_stage_summary 9_eco_before
set before [timing_figures 9_eco_before]
puts "eco: read [join [dict values $parasitics] {, }]"
puts "eco before: [format_figures $before]"

# what the parasitics show
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
set repair_design [expr {[dict get $before slew] + [dict get $before capacitance] > 0}]
set repair_hold 0
set repair_setup 0
foreach scene {ss ff} {
  if {[dict get $before $scene hold] < $hold_margin} {
    set repair_hold 1
  }
  if {[dict get $before $scene setup] < 0} {
    set repair_setup 1
  }
}
if {!$repair_design && !$repair_hold && !$repair_setup} {
  puts "eco: nothing to repair; the output is a copy of $input"
  file copy -force $input $output
  exit
}

source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(FLOW_LAYERS) 0.25

# fill goes back after routing
set block [ord::get_db_block]
set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
remove_fillers

# The router's layout check reports markers on the untouched routed top too, so the ECO is judged by
# the markers that it adds. The check runs in a session of its own, because the router keeps the
# design that it read first and would then route the ECO on that.
proc drc_markers {database report} {
  set ::env(FLOW_CHECK_DB) $database
  set ::env(FLOW_CHECK_REPORT) $report
  exec openroad -exit -no_init -threads [thread_count] flow/layout_check.tcl >@ stdout 2>@ stderr
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [dict create]
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set lines {}
    foreach line [split [string trim $entry] \n] {
      set line [string trim $line]
      if {[string match "srcs:*" $line]} {
        set line "srcs: [lsort [lrange $line 1 end]]"
      }
      lappend lines $line
    }
    dict incr markers [join $lines " | "]
  }
  return $markers
}
set drc_before [drc_markers $input $reports/9_eco_drc_check_before.rpt]

# Nets that the repair builds or changes take placement estimates. The estimate comes first and the
# SPEFs are read over it, so every other net keeps its extracted parasitics.
estimate_parasitics -placement
read_timing $parasitics

# placement and connections before the edits
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# The repair's trial moves that it takes back, and the incremental global route, can drop the wires
# of nets that end up unchanged. Every wire is kept aside across the repair and goes back to its net
# unless that net changed.
set saved_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set saved_wires [$net getName] $wire
  }
}

global_route -start_incremental
if {$repair_design} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}

# Pin, outline and routing obstruction shapes of a master, to tell a swap of threshold flavour in
# place, which keeps every wire, from a resize. The flavours differ only in their implant layers.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list obstruction [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] \
      [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc same_shapes {old_name master} {
  set key [list $old_name [$master getName]]
  if {![dict exists $::shape_matches $key]} {
    set old [[ord::get_db] findMaster $old_name]
    dict set ::shape_matches $key [expr {[master_shapes $old] eq [master_shapes $master]}]
  }
  return [dict get $::shape_matches $key]
}
set shape_matches [dict create]

# A new master with the same shapes at the same place and orientation is a swap in place: its wires
# stay, and the cell is locked like an unchanged one. Only new, resized and moved cells move while
# the rows are legalised.
proc swapped_cell {inst} {
  set name [$inst getName]
  if {![dict exists $::cells $name]} {
    return 0
  }
  lassign [dict get $::cells $name] master location orient
  return [expr {$master ne [[$inst getMaster] getName] && $location eq [$inst getLocation] &&
    $orient eq [$inst getOrient] && [same_shapes $master [$inst getMaster]]}]
}

proc changed_cell {inst} {
  set name [$inst getName]
  if {![dict exists $::cells $name]} {
    return 1
  }
  if {[swapped_cell $inst]} {
    return 0
  }
  set was [dict get $::cells $name]
  return [expr {$was ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![changed_cell $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets: new ones, those whose pins changed, and every net of a new, resized or moved cell
set changed [dict create]
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  if {[swapped_cell $inst]} {
    incr swapped
  }
  if {![changed_cell $inst]} continue
  if {[dict exists $cells [$inst getName]]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
global_connect
global_route -end_incremental
dict for {name wire} $saved_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed $name]} {
    odb::dbWire_destroy $wire
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized or moved, $swapped swapped in place with the same shapes,\
  [dict size $changed] nets to route"

# Only the changed nets are routed, in rounds with every other wire held word for word (the route of
# release 1.1's ECO). Routed in one session beside held wires, new cells left corner-spacing and
# end-of-line markers against them.
if {[dict size $changed] == 0} {
  puts "eco: no net to route"
} else {
  source flow/eco_route/route.tcl
  set moving {}
  foreach inst [$block getInsts] {
    if {[changed_cell $inst]} {
      lappend moving $inst
    }
  }
  set cleared [eco_clear_cells $moving $reports]
  set routed [eco_route_changed [dict values $changed] $reports $input]
  puts "eco: $cleared cells moved clear of held wires, routing $routed"
}

check_antennas -report_file $reports/9_eco_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after the ECO"
}
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  error "some nets have no detailed route after the ECO, for example [lrange $unrouted 0 4]"
}

if {$filled > 0} {
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
}
check_placement -verbose

# The database is written before extraction, which drops the router's patches, and takes its name
# only once the layout and the timing after the ECO are judged.
set pending $output.pending
write_db $pending
set drc_after [drc_markers $pending $reports/9_eco_drc_check.rpt]
set added_markers 0
dict for {marker count} $drc_after {
  set was [expr {[dict exists $drc_before $marker] ? [dict get $drc_before $marker] : 0}]
  if {$count > $was} {
    incr added_markers [expr {$count - $was}]
  }
}
puts "eco layout check: [tcl::mathop::+ 0 {*}[dict values $drc_before]] markers before,\
  [tcl::mathop::+ 0 {*}[dict values $drc_after]] after, $added_markers new"
if {$added_markers > 0} {
  file delete $pending
  error "the ECO added $added_markers DRC markers to the layout, listed in $reports/9_eco_drc_check.rpt"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
foreach corner $corners {
  dict set extracted $corner $spef
}
read_timing $extracted
write_stage_summary 9_eco
set after [timing_figures 9_eco]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/9_eco_hold_ff.rpt
puts "eco before: [format_figures $before]"
puts "eco after:  [format_figures $after]"

# Slack is compared at the 0.1 ps that the reports print.
set worse {}
foreach scene {ss ff} {
  foreach check {setup hold} {
    set was [expr {round(10 * [dict get $before $scene $check])}]
    set is [expr {round(10 * [dict get $after $scene $check])}]
    if {$is < $was} {
      lappend worse [format "%s %s %.1f ps (was %.1f ps)" $scene $check [expr {$is / 10.0}] [expr {$was / 10.0}]]
    }
  }
}
if {[llength $worse] > 0} {
  file delete $pending
  error "the ECO made timing worse: [join $worse {, }]"
}
file rename -force $pending $output
