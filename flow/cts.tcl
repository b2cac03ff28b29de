source flow/libraries.tcl
source flow/clock_tree.tcl
source flow/stage_report.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/6_place.odb

set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-[lindex [split $::env(FLOW_LAYERS) -] 1]

# The platform estimates clock wires at 51 ohm/um, and the tree routes on M4 to M6. M5's 19 ohm/um
# with 0.12 fF/um put the mean flop arrival of the routed slice within 3 ps of its extraction.
set_wire_rc -clock -resistance 0.0193 -capacitance 0.12

# The tree builder puts macro clock pins on a macro tree of their own, far ahead of the flops, so
# the SRAM clock pins leave the net and get branches of their own after the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 20 -dont_use_dummy_load
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
write_stage_summary 7_cts_tree

# Balance the leaves up to the flop latency in a few passes of pads. The tree builder leaves the
# flops in the west strip and above the banks about 40 ps after those beside its trunk.
set root [lindex [clock_loads [get_nets clk]] 0 0]
set flop_target 250.0
set pad_step 22.0
set ::clock_pads 0
foreach pass {1 2 3} {
  set needs [dict create]
  subtree_need $root $flop_target needs
  pad_subtree $root $needs 0.0 $pad_step
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "clock balance: $::clock_pads pad buffers"

# SRAM branches. Each macro's clock pins get a BUFx12 beside them, because the 25 fF pin needs a
# strong driver, and it is fed by a BUFx4 at a tree net, which loads that net with one small input.
# Of the nets that leave the branch room, the few nearest are tried and the latest that does not
# pass the target is kept. Pads then bring each branch to 50 ps ahead of the flops' mean.
set flop_mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] ss] * 1e12}]
set sram_target [expr {$flop_mean - 50.0}]

# candidate taps, the nets of the tree builder's own BUFx12
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach net [clock_nets $root] {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[get_property [$driver instance] ref_name] ne "BUFx12_ASAP7_75t_L"} continue
  set location [[sta::sta_to_db_inst [$driver instance]] getLocation]
  lappend taps [list $net [clock_arrival $driver ss] {*}$location]
}

# clock pins by macro, one branch each
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set db [ord::get_db]
set index 0
dict for {name iterms} $macros {
  set pin_box [[lindex $iterms 0] getBBox]
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  set pin_y [$pin_box yMin]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set driver_x [expr {[$pin_box xMin] - 3 * $dbu}]
  } else {
    set driver_x [expr {[$pin_box xMax] + 3 * $dbu}]
  }

  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  set driver [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clkbuf_sram_$index]
  [$driver findITerm Y] connect $sram_net
  $driver setLocation $driver_x $pin_y
  $driver setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clknet_sram_tap_$index]
  $branch_net setSigType CLOCK
  [$driver findITerm A] connect $branch_net
  set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_sram_tap_$index]
  [$tap findITerm Y] connect $branch_net
  $tap setPlacementStatus PLACED
  global_connect

  # the eight best taps by distance and room are timed in turn
  set ranked {}
  foreach entry $taps {
    lassign $entry net arrival x y
    set room [expr {$sram_target - $arrival}]
    if {$room < 50.0} continue
    set distance [expr {(abs($x - $driver_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {$distance + abs($room - 70.0)}] $net $x $y]
  }
  set pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
  set best {}
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $entry score net x y
    [$tap findITerm A] connect [sta::sta_to_db_net $net]
    $tap setLocation $x $y
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set error [expr {$sram_target - [clock_arrival $pin ss]}]
    if {$error >= -3.0 && $error < $best_error} {
      set best $entry
      set best_error $error
    }
    [$tap findITerm A] disconnect
  }
  if {![llength $best]} {
    error "no clock tree net feeds the branch of $name at [format %.1f $sram_target] ps"
  }
  lassign $best score net x y
  [$tap findITerm A] connect [sta::sta_to_db_net $net]
  $tap setLocation $x $y
  puts [format "clock branch of %s from %s" $name [get_full_name $net]]
  incr index
}

# pads ahead of each branch
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {name iterms} $macros {
  set pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
  set tap [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] instance]
  set tap [[get_pins -of_objects [get_nets -of_objects [input_pin $tap]] -filter "direction==output"] instance]
  while {$sram_target - [clock_arrival $pin ss] > 0.5 * $pad_step} {
    pad_input $tap 1
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}
detailed_placement
estimate_parasitics -placement
write_stage_summary 7_cts_balanced

# port delays count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# scan_en is left free so that shift paths get hold repair. Its functional budget of 600 ps binds no
# setup path, because the functional mode holds it at 0 and the shift mode gives it the level's shift
# budget (4,500 ps in the slice, 4,000 ps in the top).
set_false_path -setup -from [get_ports scan_en]

# setup and hold at both corners, with margin for routing and for flat timing in the top
repair_timing -setup -hold -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $build/reports
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_hold_ff.rpt
write_stage_summary 7_cts

# new buffers join the supplies
global_connect

write_db $build/7_cts.odb
