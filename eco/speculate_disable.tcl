source flow/libraries.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
set reports $build/reports
file mkdir $reports
file delete -force $build/final.odb.pending
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  return [[[inst $name] findITerm $pin] getNet]
}

# Fill comes back after routing. The incremental global route starts before the edit, so that it
# gives guides to every net that the edit and the repair build or change. It and the repair's trial
# moves can drop the wires of nets that end up unchanged, so every wire is set aside until the changed
# nets are known.
set filled 0
foreach cell [$block getInsts] {
  if {[string match FILLER* [[$cell getMaster] getName]]} {
    incr filled
  }
}
remove_fillers
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(FLOW_LAYERS) 0.25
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

# the driver of a net, which must be of the kind given
proc driver {net kind} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match $kind $master]} {
        error "eco: [$net getName] is driven by $master, not $kind"
      }
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# cells and connections of the start, to find what the change touched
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
set start_cells [dict create]
foreach cell [$block getInsts] {
  dict set start_cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# new cells stand at a reference cell's place until they are legalised
proc add_cell {master name near connections} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: $name could not be created"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lassign [[inst $near] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $name
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name could not be created"
  }
  $net setSigType SIGNAL
  return $net
}

set flop SDFHx1_ASAP7_75t_L
set new_cells {}
set decode u_cmd_decode
set predicate u_predicate

# existing nets that the change reads
set config_write "$decode/config_write_valid\$_SDFF_PN0_"
set write_next [pin_net $config_write D]
set write_gate [driver $write_next AND3*]
set spine_reset [[$write_gate findITerm B] getNet]
driver $spine_reset BUF*
set address_zero {}
foreach bit {0 1 2 3} {
  lappend address_zero [pin_net "$decode/port_address\\\[$bit\\\]\$_DFFE_PP_" QN]
}
set value_low [pin_net "$decode/port_low\\\[2\\\]\$_DFFE_PP_" QN]

set wait_reference "$decode/wait_predicated\$_DFF_P_"
set wait_mux [driver [pin_net $wait_reference D] OA21*]
set wait_valid [[$wait_mux findITerm A2] getNet]
driver $wait_valid NAND3*

set head_reference "$decode/draw_predicated\$_DFFE_PP_"
set head_mux [driver [pin_net $head_reference D] AO21*]
set head_free [[$head_mux findITerm A1] getNet]

set d1_reference "$predicate/d1_predicated\$_DFF_P_"
set open_reference "$predicate/d2_open\$_DFF_P_"
set open_any [pin_net $open_reference D]

# The clock of each new register is its reference register's leaf. Its scan enable is the
# smallest scan-enable net of the flops within 10 um, since every net that gains a pin is routed
# again.
proc scan_enable_near {reference} {
  set best ""
  foreach cell [$::block getInsts] {
    if {![string match SDFH* [[$cell getMaster] getName]] || [distance $cell [inst $reference]] > 10 * $::dbu} continue
    set net [[$cell findITerm SE] getNet]
    if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
  return $best
}

proc add_flop {name reference next} {
  set cell [add_cell $::flop $name $reference \
    [list D $next CLK [pin_net $reference CLK] SE [scan_enable_near $reference]]]
  return $cell
}

# speculate_disable, written as the CONFIG_WRITE leaves the port register
set enable [add_net $decode/speculate_write]
add_cell AND5x1_ASAP7_75t_R $decode/eco_speculate_write $config_write \
  [list A $write_next B [lindex $address_zero 0] C [lindex $address_zero 1] D [lindex $address_zero 2] \
    E [lindex $address_zero 3] Y $enable]
set value [add_net $decode/speculate_value]
add_cell INVx1_ASAP7_75t_R $decode/eco_speculate_value $config_write [list A $value_low Y $value]
set disable_inverted [add_net $decode/speculate_disable_n]
set disable [add_net $decode/speculate_disable]
set keep [add_net $decode/speculate_keep]
add_cell NOR2x1_ASAP7_75t_R $decode/eco_speculate_keep $config_write [list A $enable B $disable_inverted Y $keep]
set disable_next [add_net $decode/speculate_disable_next]
add_cell AO22x1_ASAP7_75t_R $decode/eco_speculate_next $config_write \
  [list A1 $enable A2 $value B1 $spine_reset B2 $keep Y $disable_next]
set disable_flop [add_flop "$decode/speculate_disable\$_SDFFE_PN0P_" $config_write $disable_next]
[$disable_flop findITerm QN] connect $disable_inverted
add_cell INVx1_ASAP7_75t_R $decode/eco_speculate_disable $config_write [list A $disable_inverted Y $disable]

# stamp in the waiting entry
set wait_inverted [add_net $decode/wait_speculate_disable_n]
set wait_held [add_net $decode/wait_speculate_held]
add_cell NAND2x1_ASAP7_75t_R $decode/eco_wait_speculate_held $wait_reference \
  [list A $wait_inverted B $wait_valid Y $wait_held]
set wait_next [add_net $decode/wait_speculate_disable_next]
add_cell OA21x2_ASAP7_75t_R $decode/eco_wait_speculate_next $wait_reference \
  [list A1 $disable A2 $wait_valid B $wait_held Y $wait_next]
set wait_flop [add_flop "$decode/wait_speculate_disable\$_DFF_P_" $wait_reference $wait_next]
[$wait_flop findITerm QN] connect $wait_inverted

# stamp in the decode register, which drives the predicate block
set head_inverted [add_net $decode/draw_speculate_disable_n]
set head_value [add_net draw_speculate_disable]
add_cell INVx1_ASAP7_75t_R $decode/eco_draw_speculate_disable $head_reference [list A $head_inverted Y $head_value]
set head_stalled [add_net $decode/draw_speculate_stalled]
add_cell INVx1_ASAP7_75t_R $decode/eco_draw_speculate_stalled $head_reference [list A $head_free Y $head_stalled]
set head_kept [add_net $decode/draw_speculate_kept]
add_cell AND2x2_ASAP7_75t_R $decode/eco_draw_speculate_kept $head_reference \
  [list A $head_value B $head_stalled Y $head_kept]
set head_next [add_net $decode/draw_speculate_disable_next]
add_cell AO21x1_ASAP7_75t_R $decode/eco_draw_speculate_next $head_reference \
  [list A1 $head_free A2 $wait_next B $head_kept Y $head_next]
set head_flop [add_flop "$decode/draw_speculate_disable\$_DFFE_PP_" $head_reference $head_next]
[$head_flop findITerm QN] connect $head_inverted

# d1 stamp, joined with the open-slot flag that d2 loads
set d1_inverted [add_net $predicate/d1_speculate_disable_n]
set d1_flop [add_flop "$predicate/d1_speculate_disable\$_DFF_P_" $d1_reference $head_value]
[$d1_flop findITerm QN] connect $d1_inverted
set d1_value [add_net $predicate/d1_speculate_disable]
add_cell INVx1_ASAP7_75t_R $predicate/eco_d1_speculate_disable $open_reference [list A $d1_inverted Y $d1_value]
set open_next [add_net $predicate/d2_open_next]
add_cell OR2x2_ASAP7_75t_R $predicate/eco_d2_open_next $open_reference [list A $open_any B $d1_value Y $open_next]
set open_pin [[inst $open_reference] findITerm D]
$open_pin disconnect
$open_pin connect $open_next

# the SI pin that a net feeds directly, if exactly one
proc scan_link {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend links $iterm
    }
  }
  return [expr {[llength $links] == 1 ? [lindex $links 0] : ""}]
}

# the flop or output port that a scan net reaches, through buffers
proc scan_end {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $cell
    }
    if {[string match BUF* [[$cell getMaster] getName]]} {
      set end [scan_end [[$cell findITerm Y] getNet]]
      if {$end ne ""} {
        return $end
      }
    }
  }
  return ""
}

# the spine's four chains, flop by flop
set chains [dict create]
foreach chain {0 1 2 3} {
  set flops {}
  set end [scan_end [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {[string match *dbInst $end]} {
    lappend flops $end
    set end [scan_end [[$end findITerm QN] getNet]]
  }
  dict set chains $chain $flops
  puts "eco: spine chain $chain has [llength $flops] flops and ends at [$end getName]"
}

# Each new register joins a chain of its own, after a flop of that chain whose QN feeds the next SI
# directly, since a scan buffer in between may also drive functional loads. A flop on the same clock
# leaf goes first, because the scan link then has no skew to hold against, then the nearest.
proc clock_distance {cell new} {
  return [expr {[[$cell findITerm CLK] getNet] ne [[$new findITerm CLK] getNet]}]
}

foreach new [list $disable_flop $wait_flop $head_flop $d1_flop] {
  set best ""
  set best_score ""
  dict for {chain flops} $chains {
    foreach cell [lrange $flops 0 end-1] {
      if {[scan_link [[$cell findITerm QN] getNet]] eq ""} continue
      set score [list [clock_distance $cell $new] [distance $cell $new]]
      if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $cell
        set best_score $score
        set best_chain $chain
      }
    }
  }
  set chain_net [[$best findITerm QN] getNet]
  set link [scan_link $chain_net]
  $link disconnect
  $link connect [[$new findITerm QN] getNet]
  [$new findITerm SI] connect $chain_net
  puts "eco: [$new getName] joins chain $best_chain after [$best getName]\
    ([lindex {"the same clock leaf" "another clock leaf"} [lindex $best_score 0]])"
  dict unset chains $best_chain
}

# legalisation in which only the cells that the start did not have move
proc place_new_cells {} {
  set locked {}
  foreach cell [$::block getInsts] {
    if {[dict exists $::start_cells [$cell getName]] && [$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  detailed_placement
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }
  check_placement -verbose
}

place_new_cells

# Timing on the sign-off run's extraction of the start, with placement estimates under the new
# nets: the estimate comes first and the SPEF is read over it.
proc read_timing {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[string toupper $corner].spef
  }
  set ::flow_scan_free 1
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)

  # scan_en is left free so that shift paths get hold repair. Its functional budget binds no setup
  # path, because the functional mode holds it at 0 and the shift mode gives it 4,500 ps.
  set_false_path -setup -from [get_ports scan_en]
}

proc timing_figures {stage} {
  set figures [dict create]
  foreach scene {ss ff} {
    dict set figures $scene setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $scene hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators > $::reports/${stage}_electrical.rpt
  return $figures
}

proc format_figures {figures} {
  set text {}
  foreach scene {ss ff} {
    append text [format "%s setup %.1f ps, hold %.1f ps; " $scene \
      [dict get $figures $scene setup] [dict get $figures $scene hold]]
  }
  append text [format "slew violations %d, capacitance violations %d" \
    [dict get $figures slew] [dict get $figures capacitance]]
  return $text
}

estimate_parasitics -placement
read_timing
set before [timing_figures eco_before]
puts "eco before repair: [format_figures $before]"
report_checks -path_delay min -scenes ff -through [get_pins -of_objects [get_cells $new_cells]] \
  -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_new_hold_ff.rpt
report_checks -path_delay max -scenes ss -through [get_pins -of_objects [get_cells $new_cells]] \
  -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_new_setup_ss.rpt

# Repair runs only for what the figures show, and adds hold buffers where it can.
if {[dict get $before slew] + [dict get $before capacitance] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {min([dict get $before ss hold], [dict get $before ff hold]) < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
}
if {min([dict get $before ss setup], [dict get $before ff setup]) < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}

# Hold repair can stop short of its margin (RSZ-0064). A buffer before the load pin of each endpoint
# still under the margin at FF mends it.
for {set mend 1} {$mend <= 8} {incr mend} {
  if {1e12 * [sta::worst_slack_scene ff min] >= $::env(ECO_HOLD_MARGIN)} break
  set path [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1] 0]
  set pin [get_property $path endpoint]
  puts [format "eco: hold buffer eco_hold_%d before %s, hold %.1f ps at FF" $mend [get_full_name $pin] \
    [expr {1e12 * [sta::worst_slack_scene ff min]}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$mend \
    -net_name eco_hold_net_$mend
}
set repaired [timing_figures eco_repaired]
puts "eco after repair: [format_figures $repaired]"

# Nets on setup paths at SS with less than ECO_GUARD_SLACK to spare. A changed net that is routed
# on the track beside one of them adds coupling to a path with little room, as the first build of
# this stage showed (1.1 ps on a coarse-cull input path, seen only by the flat timing check), so the
# route keeps a track away from their held wires (eco_guard_boxes in eco/route.tcl).
set guarded [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $::env(ECO_GUARD_SLACK)] {
  foreach pin [[$path_end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "" || $term eq "NULL"} {
      set term [$block findBTerm [get_full_name $pin]]
    }
    if {$term eq "NULL"} {
      error "eco: no pin [get_full_name $pin] in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set guarded [$net getName] $net
    }
  }
}
puts "eco: [dict size $guarded] nets on setup paths under $::env(ECO_GUARD_SLACK) ps at SS are guarded in the route"

place_new_cells

# What the change touched: new, resized and moved cells, and every net whose pins changed or that
# has a pin on such a cell. Those nets lose their wires and are routed again. Every other wire is held.
set added {}
set resized {}
set moved {}
set changed [dict create]
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } else {
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$cell getMaster] getName]} {
      lappend resized $name
    } elseif {$location ne [$cell getLocation] || $orient ne [$cell getOrient]} {
      lappend moved $name
    } else {
      continue
    }
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set removed 0
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $cell 0]]} {
    incr removed
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed,\
  [dict size $changed] nets to route"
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source eco/route.tcl
set new_insts {}
foreach name $added {
  lappend new_insts [$block findInst $name]
}
set cleared [eco_clear_cells $new_insts $reports]
set guarded_held {}
dict for {name net} $guarded {
  if {![dict exists $changed $name]} {
    lappend guarded_held $net
  }
}
set routed [eco_route_changed [dict values $changed] $reports $::env(ECO_START) $guarded_held]

# fill, under the names that the filler placement gives every gap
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
# only once the slack after the change is judged.
write_db $build/final.odb.pending
write_def $build/final.def

# slack after the change, on the layout's own extraction, judged against zero
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set after [timing_figures eco_after]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_ff.rpt
puts "eco before: [format_figures $before]"
puts "eco after:  [format_figures $after]"

set summary [open $reports/eco_summary.txt w]
puts $summary "cells added [llength $added]: [lsort $added]"
puts $summary "cells resized [llength $resized]: [lsort $resized]"
puts $summary "cells moved [llength $moved]: [lsort $moved]"
puts $summary "cells removed $removed"
puts $summary "nets routed [dict size $changed]: [lsort [dict keys $changed]]"
puts $summary "cells moved clear of held wires: $cleared"
puts $summary "routing: $routed"
puts $summary "before repair: [format_figures $before]"
puts $summary "after: [format_figures $after]"
close $summary

set misses {}
foreach scene {ss ff} {
  foreach check {setup hold} {
    if {[dict get $after $scene $check] < 0} {
      lappend misses [format "%s %s %.1f ps" $scene $check [dict get $after $scene $check]]
    }
  }
}
if {[dict get $after slew] + [dict get $after capacitance] > 0} {
  lappend misses "[dict get $after slew] slew and [dict get $after capacitance] capacitance violations"
}
if {[llength $misses] > 0} {
  error "eco: the changed top misses [join $misses {, }]"
}
file rename -force $build/final.odb.pending $build/final.odb
