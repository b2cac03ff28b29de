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
  # path, because the functional mode holds it at 0 and the shift mode gives it 4,500 ps.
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

# Held wires on M1 to M2 within 0.2 um of a pin of a changed net would block its access, so those
# nets are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$dbu / 5}]
set bin [expr {5 * $dbu}]
set bins [dict create]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j $area
      }
    }
  }
}
set lower {M1 V1 M2}

# every shape of a wire as {layer xmin ymin xmax ymax}, vias by their boxes
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

proc near_changed_pin {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {[lsearch -exact $::lower [$layer getName]] < 0} {
    return 0
  }
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::bins $i,$j]} continue
      foreach area [dict get $::bins $i,$j] {
        lassign $area u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours 0
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  set near 0
  foreach shape $shapes {
    if {[near_changed_pin $shape]} {
      set near 1
      break
    }
  }
  if {$near} {
    dict set changed [$net getName] $net
    incr neighbours
  } else {
    dict set held [$net getName] [list $net $wire $shapes]
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized or moved, $swapped swapped in place with the same shapes,\
  [dict size $changed] nets to route ($neighbours of them beside a pin of a changed net)"

# The detailed router works on every net that has guides or wires, which takes as long as the first
# route. Held nets therefore lend their wires to obstructions and lose their guides for the route,
# and get both back after it. Guides are saved so that a held net can still be routed again.
proc hold {name} {
  lassign [dict get $::held $name] net wire shapes
  set obstructions {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  $wire detach
  dict set ::held $name [list $net $wire $obstructions $guides]
}

proc release {name} {
  lassign [dict get $::held $name] net wire obstructions guides
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  foreach saved $guides {
    lassign $saved layer via_layer x0 y0 x1 y1 congested term jumper
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  dict unset ::held $name
}

# a swap in place alone leaves nothing to route
if {[dict size $changed] == 0} {
  puts "eco: no net to route"
} else {
  foreach name [dict keys $held] {
    hold $name
  }

  # DRT-1231 (a pin without an access point) can stop the router on a net that the ECO did not touch.
  # That net is released and loses its wires, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    set log $reports/9_eco_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $reports/9_eco_drc.rpt -drc_report_iter_step 5 \
      -droute_end_iter 10 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} break
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0 || $attempt == 3} {
      error "the ECO's detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the ECO's detailed route stopped on $pin, which has no net"
      }
      set net [$iterm getNet]
      if {![dict exists $held [$net getName]]} {
        error "the ECO's detailed route stopped on $pin of the changed net [$net getName]"
      }
      puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
      release [$net getName]
      odb::dbWire_destroy [$net getWire]
      dict set changed [$net getName] $net
    }
  }
  # The router checks a held wire piece by piece, so it finds end-of-line and spacing markers against
  # the obstructions that the merged wire does not have. It stops after ten passes, and its markers
  # against obstructions are left to the layout check below, which sees the real wires. Every other
  # marker fails the stage.
  set channel [open $reports/9_eco_drc.rpt]
  set text [read $channel]
  close $channel
  set obstructed 0
  set violations 0
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {[string match "*obstruction:*" $entry]} {
      incr obstructed
    } else {
      incr violations
    }
  }
  puts "eco detailed route: $violations violations, $obstructed against held wires,\
    [dict size $changed] nets routed"
  if {$violations > 0} {
    error "the ECO's detailed route left $violations violations, listed in $reports/9_eco_drc.rpt"
  }
  foreach name [dict keys $held] {
    release $name
  }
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
