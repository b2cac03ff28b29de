# The top's clock structure, as the design plan's clocking section draws it: a root buffer at the
# clock port, a trunk down the spine's centre line to the die centre, an H that branches north and
# south to the height of the slice clock pins and then east and west to the four pins, and tap
# buffers below which the tree builder makes the spine's leaf trees. The spine's boundary registers
# for slice K hang on a tap of the branch that feeds slice K; the outboard depth-result registers on
# taps in the gap between the slices of each column. Each leaf tree is then padded up to the slice
# registers' arrival: the slice clock pin's arrival plus the slice's own mean flop insertion.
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
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer
set_wire_rc -clock -resistance 0.0193 -capacitance 0.12

# the slice's mean flop insertion at SS from its clock pin, measured on the routed slice
set slice_latency $::env(FLOW_SLICE_LATENCY)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# boundary registers of each slice, found before the clock net is taken apart
source flow/cluster/boundary.tcl

# ---- geometry
set die [$block getDieArea]
set mid_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set pins {}
foreach k {0 1 2 3} {
  set box [[[$block findInst u_slice$k] findITerm clk] getBBox]
  dict set pins $k [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set west_edge [um [[[$block findInst u_slice0] getBBox] xMax]]
set east_edge [um [[[$block findInst u_slice2] getBBox] xMin]]
set west_strip [um [[[$block findInst u_slice0] getBBox] xMin]]
set east_strip [um [[[$block findInst u_slice2] getBBox] xMax]]
set north_y [lindex [dict get $pins 0] 1]
set south_y [lindex [dict get $pins 1] 1]
set centre_y [expr {($north_y + $south_y) / 2.0}]
set port_box [[$block findBTerm clk] getBBox]
set port_y [um [$port_box yMin]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]

# a boundary register joins its slice's branch only where it stands level with the slice; the placer
# put some of them far off (slice 0's retire-queue registers beside slice 1), and a branch tree that
# reaches across the die gave 98 ps of slew at a leaf
proc beside_slice {k y} {
  global block dbu
  set box [[$block findInst u_slice$k] getBBox]
  return [expr {$y >= [$box yMin] / double($dbu) - 5.0 && $y <= [$box yMax] / double($dbu) + 5.0}]
}

# ---- clock gates
# The placer spreads a gate's 32 visibility flops over the spine, the gaps and the outboard strips when
# the spine is full. One such gate in a first pass of run R9 had flops from x = 54 to 188 um, and its
# tree reached them 75 ps after the spine's other flops. Each gate whose flops spread over more than
# 40 um therefore gets a copy, on the same clock, enable and test enable, for each further group of
# flops within 40 um of one another, and each gate stands at the centre of its group.
set gate_reach 40.0
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [um $x] [um $y] $iterm]
    }
  }
  set clusters {}
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink x y
    set placed 0
    for {set c 0} {$c < [llength $clusters]} {incr c} {
      lassign [lindex $clusters $c] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 <= $gate_reach} {
        lset clusters $c [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y $x $y [list $sink]]
    }
  }
  if {[llength $clusters] < 2} continue
  set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 4]] - [llength [lindex $b 4]]}}}} $clusters]
  set clock [[$inst findITerm CLK] getNet]
  set enable [[$inst findITerm ENA] getNet]
  set test [[$inst findITerm SE] getNet]
  set copy 0
  foreach cluster $clusters {
    set members [lindex $cluster 4]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    set cx [expr {round($sx / [llength $members] * $dbu)}]
    set cy [expr {round($sy / [llength $members] * $dbu)}]
    if {$copy == 0} {
      $inst setLocation $cx $cy
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_copy$copy"]
      [$gate findITerm CLK] connect $clock
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $test
      set net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      incr gate_copies
    }
    incr copy
  }
}
puts "clock: $gate_copies copies of clock gates beside their flops"
global_connect

# Gates of groups whose flops lie alike came out on one point, and the tree builder then left one of
# two coincident sinks unconnected. Legal sites keep every sink apart.
detailed_placement

# ---- sinks by branch
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "ocu_slice"} {
    lappend slice_pins $iterm
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  # the outboard strips go to the gap taps; spine cells that the placer put in the rows between the
  # slices of a column go with the spine's north or south tap, since a gap tap's tree would otherwise
  # span both the strip and the gap rows (a first run clocked such leaves 120 ps late)
  if {$x < $west_strip} {
    set group gap_w
  } elseif {$x > $east_strip} {
    set group gap_e
  } elseif {$x >= $west_edge && $x <= $east_edge && [dict exists $boundary [$inst getName]] &&
            [beside_slice [dict get $boundary [$inst getName]] $y]} {
    set group slice[dict get $boundary [$inst getName]]
  } else {
    set group [expr {$y >= $centre_y ? "north" : "south"}]
  }
  dict lappend groups $group $iterm
}
dict for {group iterms} $groups {
  puts "clock: tap $group has [llength $iterms] sinks"
}

# ---- H buffers, each on the free sites nearest its point, and held there (FIRM) so that no later
# legalisation moves them
set site_w [expr {round(0.054 * $dbu)}]
set row_h [expr {round(0.27 * $dbu)}]
set row_y0 1e18
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_h}] [$row getOrient]
}
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  global occupied row_h row_y0
  for {set r [expr {($y0 - $row_y0) / $row_h}]} {$r * $row_h + $row_y0 < $y1} {incr r} {
    dict lappend occupied $r [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round(1.0 * $dbu)}]
    occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
proc is_free {r x0 x1} {
  global occupied
  if {![dict exists $occupied $r]} { return 1 }
  foreach span [dict get $occupied $r] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}
proc place_buffer {name master x y} {
  global block db site_w row_h row_y0 dbu core row_orient
  set master [$db findMaster $master]
  set width [$master getWidth]
  set x_dbu [expr {round($x * $dbu)}]
  set r0 [expr {int(round(($y * $dbu - $row_y0) / double($row_h)))}]
  set x_origin [$core xMin]
  set best {}
  set best_cost 1e18
  for {set dr -12} {$dr <= 12} {incr dr} {
    set r [expr {$r0 + $dr}]
    set yy [expr {$row_y0 + $r * $row_h}]
    if {![dict exists $row_orient $r]} continue
    for {set ds -150} {$ds <= 150} {incr ds} {
      set xx [expr {$x_origin + (($x_dbu - $width / 2 - $x_origin) / $site_w + $ds) * $site_w}]
      if {$xx < [$core xMin] || $xx + $width > [$core xMax]} continue
      set cost [expr {abs($xx + $width / 2 - $x_dbu) + abs($yy + $row_h / 2 - $y * $dbu)}]
      if {$cost >= $best_cost} continue
      if {[is_free $r $xx [expr {$xx + $width}]]} {
        set best [list $xx $yy $r]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    error "no free sites for $name near $x $y"
  }
  lassign $best xx yy r
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $row_orient $r]
  $inst setLocation $xx $yy
  $inst setPlacementStatus FIRM
  occupy $xx $yy [expr {$xx + $width}] [expr {$yy + $row_h}]
  return $inst
}
# nets are named clknet_*, never like a cell, or the written netlist has a wire and a cell of one name
proc clock_net_create {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# The trunk runs 5.4 um east of the centre line. On the centre line it took the M5 track of the H's
# north leg, which the router then laid on M7, and the north slice clock pins came 3 ps after the
# south ones (first full pass). Off the line, both legs see the same free tracks.
# A BUFx12 root put the slice clock pins 3 to 5 ps late in their windows (runs R8 and T8). The
# BUFx12f root takes 4.7 ps off at SS and 2.6 ps at FF, swapped into run R8's routed top.
set big BUFx12_ASAP7_75t_L
set trunk_x [expr {$mid_x + 5.4}]
set root [place_buffer clk_h_root BUFx12f_ASAP7_75t_L $trunk_x [expr {$port_y - 3.0}]]
set centre [place_buffer clk_h_centre $big $trunk_x $centre_y]
set north [place_buffer clk_h_north $big $mid_x $north_y]
set south [place_buffer clk_h_south $big $mid_x $south_y]
# the gap taps stand at the outboard end of the gap between the slices of a column
set gap_w [place_buffer clk_tap_gap_w $big [expr {$core_x0 + 2.0}] $centre_y]
set gap_e [place_buffer clk_tap_gap_e $big [expr {$core_x1 - 2.0}] $centre_y]
set tap_n [place_buffer clk_tap_north $big $mid_x [expr {$north_y + 1.0}]]
set tap_s [place_buffer clk_tap_south $big $mid_x [expr {$south_y - 1.0}]]
set branch {}
set tap_k {}
foreach k {0 1 2 3} {
  lassign [dict get $pins $k] px py
  set bx [expr {$px < $mid_x ? $px + 1.8 : $px - 1.8}]
  dict set branch $k [place_buffer clk_h_slice$k $big $bx $py]
  dict set tap_k $k [place_buffer clk_tap_slice$k $big $bx [expr {$py + ($k % 2 == 0 ? -1.0 : 1.0)}]]
}

# port to root, root to centre, centre to the two H nodes and the gap taps, each node to its two
# slice branches and its leaf tap, each branch to its slice pin and its boundary tap
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [clock_net_create clknet_h_trunk]
[$root findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk
set legs [clock_net_create clknet_h_legs]
[$centre findITerm Y] connect $legs
foreach inst [list $north $south $gap_w $gap_e] {
  [$inst findITerm A] connect $legs
}
foreach {node side tap} [list $north n $tap_n $south s $tap_s] {
  set net [clock_net_create clknet_h_arms_$side]
  [$node findITerm Y] connect $net
  [$tap findITerm A] connect $net
  foreach k [expr {$side eq "n" ? {0 2} : {1 3}}] {
    [[dict get $branch $k] findITerm A] connect $net
  }
}
set tap_nets {}
foreach k {0 1 2 3} {
  set net [clock_net_create clknet_h_slice$k]
  [[dict get $branch $k] findITerm Y] connect $net
  [[$block findInst u_slice$k] findITerm clk] connect $net
  [[dict get $tap_k $k] findITerm A] connect $net
}

# Trunk and H at twice the minimum spacing against crosstalk. The kit's width table allows no
# double width on M5 to M7 (0.032 um and then 0.16 um on M6 and M7), so the width stays minimum.
create_ndr -name clock_h \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach net [$block getNets] {
  if {[string match clknet_h_* [$net getName]]} {
    assign_ndr -ndr clock_h -net [$net getName]
  }
}

# each tap drives its group of sinks
foreach {group tap} [list north $tap_n south $tap_s gap_w $gap_w gap_e $gap_e \
                       slice0 [dict get $tap_k 0] slice1 [dict get $tap_k 1] \
                       slice2 [dict get $tap_k 2] slice3 [dict get $tap_k 3]] {
  set net [clock_net_create clknet_tap_$group]
  [$tap findITerm Y] connect $net
  if {[dict exists $groups $group]} {
    foreach iterm [dict get $groups $group] {
      $iterm connect $net
    }
  }
  lappend tap_nets [$net getName]
}
global_connect

# every gated net is listed, or the tree builder leaves it unbuffered; the tree builder finds no
# escaped bus name, so each gated net is renamed after its gate's index
set gated_nets {}
set gate_index 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net rename clknet_gated_$gate_index
      lappend gated_nets [$net getName]
      incr gate_index
    }
  }
}
puts "clock: [llength $tap_nets] tap nets and [llength $gated_nets] gated nets for the leaf trees"

# Leaf trees. A tap's registers can lie far apart (slice 0's boundary registers of the retire queue
# stand near slice 1), and with the default cluster diameter a routed leaf net of ten registers over
# about 40 um reached 98 ps of slew against the 60 ps limit; clusters of at most 20 um, and repeaters
# on long clock wires, keep the leaves short.
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
  -distance_between_buffers 20 -dont_use_dummy_load
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Sinks far from their leaf driver get a buffer of their own beside them, one for each group of
# sinks within 20 um in y: the tree builder left leaves of a thin strip reaching 56 um.
proc split_far_sinks {tap limit} {
  global dbu
  set added 0
  foreach net [clock_nets $tap] {
    lassign [clock_loads $net] buffers sinks
    set driver [[get_pins -of_objects $net -filter "direction==output"] instance]
    lassign [[sta::sta_to_db_inst $driver] getLocation] dx dy
    set far {}
    foreach sink $sinks {
      lassign [[sta::sta_to_db_inst [$sink instance]] getLocation] sx sy
      if {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu) > $limit} {
        lappend far [list [expr {$sy / double($dbu)}] [expr {$sx / double($dbu)}] $sink]
      }
    }
    if {![llength $far]} continue
    set far [lsort -real -index 0 $far]
    set group {}
    foreach entry [concat $far [list {1e9 0 {}}]] {
      if {[llength $group] && [lindex $entry 0] - [lindex $group 0 0] > 20.0} {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach member $group {
          set sy [expr {$sy + [lindex $member 0]}]
          set sx [expr {$sx + [lindex $member 1]}]
          lappend pins [lindex $member 2]
        }
        set n [llength $group]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
          -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name clkbuf_near -net_name clknet_near
        incr added
        set group {}
      }
      if {[lindex $entry 2] ne ""} {
        lappend group $entry
      }
    }
  }
  return $added
}
set split 0
foreach tap [list $tap_n $tap_s $gap_w $gap_e {*}[dict values $tap_k]] {
  set cell [get_cells [$tap getName]]
  if {[get_pins -quiet -of_objects [output_net $cell] -filter "direction==input"] eq ""} continue
  incr split [split_far_sinks $cell 25.0]
}
puts "clock: $split buffers beside far sinks"
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
write_stage_summary 7_cts_tree
foreach name {clk_h_root clk_h_centre clk_h_north clk_h_south clk_h_slice0 clk_h_slice1 clk_h_slice2 clk_h_slice3 clk_tap_north clk_tap_south clk_tap_gap_w clk_tap_gap_e clk_tap_slice0} {
  set inst [$block findInst $name]
  set pin [get_pins $name/Y]
  puts [format "clock: %s at %.2f %.2f, output at %.1f ps (SS)" $name {*}[lmap v [$inst getLocation] {um $v}] \
    [clock_arrival $pin ss]]
}

# the slice registers' mean arrival: the mean of the slice clock pins plus the slice's insertion
proc slice_target {} {
  global slice_latency
  set sum 0.0
  foreach k {0 1 2 3} {
    set arrival [clock_arrival [get_pins u_slice$k/clk] ss]
    puts [format "clock: slice %d clock pin at %.1f ps (SS)" $k $arrival]
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / 4.0 + $slice_latency}]
}
set target [slice_target]
puts [format "clock: spine registers' target %.1f ps at SS" $target]

# The slice-branch taps carry the registers that capture the slice's rc_count and sv_data outputs
# straight from the pins, and each slice's reset register. The slice budget lets a slice output change
# at the slice registers' mean arrival, so the spine carries the capture register's hold time and
# offset on its side: these taps are aimed FLOW_BOUNDARY_LEAD ahead of the target (design plan,
# slice budgets). Their paths into the spine have over 600 ps of setup slack at SS.
set boundary_lead $::env(FLOW_BOUNDARY_LEAD)
set tap_target [dict create]
foreach tap [list $tap_n $tap_s $gap_w $gap_e] {
  dict set tap_target [$tap getName] $target
}
foreach tap [dict values $tap_k] {
  dict set tap_target [$tap getName] [expr {$target - $boundary_lead}]
}
puts [format "clock: slice-branch taps' target %.1f ps at SS" [expr {$target - $boundary_lead}]]

# pads below each tap, in a few passes
set pad_step 22.0
set ::clock_pads 0
set taps [list $tap_n $tap_s $gap_w $gap_e {*}[dict values $tap_k]]
foreach pass {1 2 3} {
  foreach tap $taps {
    set cell [get_cells [$tap getName]]
    if {[get_pins -quiet -of_objects [output_net $cell] -filter "direction==input"] eq ""} continue
    set needs [dict create]
    subtree_need $cell [dict get $tap_target [$tap getName]] needs
    pad_subtree $cell $needs 0.0 $pad_step
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "clock balance: $::clock_pads pad buffers"

# Sinks that share a net with tree buffers are padded above only as far as the buffers' subtrees
# allow, and the tree builder leaves such groups (registers beside clock gates) up to 55 ps early.
# They get pads of their own, ahead of the sinks alone.
proc pad_sinks {tap target step} {
  set padded 0
  foreach net [clock_nets $tap] {
    lassign [clock_loads $net] buffers sinks
    if {![llength $buffers] || ![llength $sinks]} continue
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [clock_arrival $sink ss]}]
    }
    set count [expr {int(floor(($target - $sum / [llength $sinks]) / (1.2 * $step) + 0.5))}]
    if {$count <= 0} continue
    # at the sinks' centre; each insertion puts a new pad between the sinks and the pads before it,
    # so the last one drives the sinks, and it is a BUFx4 for their load
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      lassign [[sta::sta_to_db_inst [$sink instance]] getLocation] x y
      set sx [expr {$sx + $x / double($::dbu)}]
      set sy [expr {$sy + $y / double($::dbu)}]
    }
    set location [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
    for {set i 0} {$i < $count} {incr i} {
      set cell [expr {$i == $count - 1 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins $sinks -location $location \
        -buffer_name clkpad -net_name clknet_pad
    }
    incr padded $count
  }
  return $padded
}
foreach pass {1 2} {
  set padded 0
  foreach tap $taps {
    set cell [get_cells [$tap getName]]
    if {[get_pins -quiet -of_objects [output_net $cell] -filter "direction==input"] eq ""} continue
    incr padded [pad_sinks $cell [dict get $tap_target [$tap getName]] $pad_step]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts "clock balance: $padded pads ahead of sinks beside tree buffers"
}
detailed_placement
estimate_parasitics -placement
write_stage_summary 7_cts_balanced

# port delays count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# scan_en is left free so that shift paths get hold repair. Its functional budget binds no setup
# path, because the functional mode holds it at 0 and the shift mode gives it the top's shift budget
# of 4,000 ps.
set_false_path -setup -from [get_ports scan_en]

repair_timing -setup -hold -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_hold_ff.rpt
write_stage_summary 7_cts

global_connect
write_db $build/7_cts.odb
