set passed 0
set failures {}

proc check {ok message} {
  global passed failures
  if {$ok} {
    incr passed
  } else {
    lappend failures $message
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc setting {settings name} {
  if {![regexp "(^| )$name=(\[^ \]+)" $settings -> _ value]} {
    error "no $name in the flow settings '$settings'"
  }
  return $value
}

proc overlaps {box keepout} {
  lassign $keepout left bottom right top
  return [expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}]
}

# the die edge that a pin or an instance touches
proc edge {block object} {
  set die [$block getDieArea]
  set box [$object getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# the side of a macro that its signal pins face
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc keepouts {block halo} {
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set intruders 0
    foreach row [$block getRows] {
      incr intruders [overlaps [$row getBBox] $keepout]
    }
    foreach inst [$block getInsts] {
      if {$inst ne $macro && [$inst isPlaced]} {
        incr intruders [overlaps [$inst getBBox] $keepout]
      }
    }
    check [expr {$intruders == 0}] "[$block getName]: $intruders rows or cells inside the $halo um halo of [$macro getName]"
  }
}

# scan inputs, scan output ports and block scan inputs that a net reaches through buffers
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    } elseif {([string match SDFH* $master] && $pin eq "SI") || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc sink_name {sink} {
  if {[string match *dbBTerm $sink]} {
    return [$sink getName]
  }
  return [[$sink getInst] getName]/[[$sink getMTerm] getName]
}

# follows scan_in[chain] from flop to flop and gives the flop count and where the chain leaves
proc trace_chain {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set visited [dict create]
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return [list $length "net [$net getName] with [llength $sinks] scan loads"]
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm $sink] || [[[$sink getInst] getMaster] isBlock]} {
      return [list $length [sink_name $sink]]
    }
    set inst [$sink getInst]
    if {[dict exists $visited $inst]} {
      return [list $length "a loop at [$inst getName]"]
    }
    dict set visited $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  return [list $length "an open scan output"]
}

proc scan_checks {block chains} {
  set level [$block getName]

  # every flop is a scan flop, with its scan enable and every clock gate's test enable on scan_en
  set enable_nets [dict create]
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set flops 0
  set plain 0
  set unenabled 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
      incr plain
    }
    if {[regexp {^(SDFH|ICG)} $master]} {
      incr unenabled [expr {![dict exists $enable_nets [[$inst findITerm SE] getNet]]}]
    }
    if {[string match SDFH* $master]} {
      incr flops
    }
  }
  check [expr {$plain == 0}] "$level: $plain flops without scan"
  check [expr {$unenabled == 0}] "$level: $unenabled scan flops or clock gates off scan_en"

  # four chains of the level's own flops, balanced to one flop, each from scan_in[i] to scan_out[i]
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $block $chain] length end
    puts "$level: chain $chain has $length flops and ends at $end"
    check [expr {$end eq "scan_out\[$chain\]"}] "$level: chain $chain ends at $end after $length flops"
    check [expr {$length == $flops / $chains || $length == ($flops + $chains - 1) / $chains}] \
      "$level: chain $chain has $length flops, balanced chains of $flops flops have [expr {$flops / $chains}] or [expr {($flops + $chains - 1) / $chains}]"
    incr total $length
  }
  check [expr {$total == $flops}] "$level: the chains hold $total of $flops scan flops"
}

proc routing_checks {block settings top_layer} {
  set tech [[$block getDataBase] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  setting $settings FLOW_LAYERS
  # every stage's layer setting counts
  foreach {_ _ layers} [regexp -all -inline {(^| )FLOW_LAYERS=([^ ]+)} $settings] {
    set highest [lindex [split $layers -] end]
    check [expr {[[$tech findLayer $highest] getRoutingLevel] <= $limit}] "[$block getName]: the flow routes signals on $layers, above $top_layer"
  }
  check [expr {[$block getMaxRoutingLayer] <= $limit}] "[$block getName]: the database routes signals up to level [$block getMaxRoutingLayer], above $top_layer"
}

# slice utilization at the floorplan, by the specification's measure
set floorplan [open_block $::env(CHECK_SLICE_FLOORPLAN)]
set slice_halo 2.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set width [um $floorplan [$master getWidth]]
  set height [um $floorplan [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $slice_halo) * ($height + 2 * $slice_halo)}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match scan_tie_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um $floorplan [$core dx]] * [um $floorplan [$core dy]] - $macro_area)}]
puts [format "ocu_slice: utilization %.2f%% at the floorplan" $utilization]
check [expr {$utilization >= 51.0 && $utilization <= 53.0}] [format "ocu_slice: utilization %.2f%% at the floorplan, outside 51 to 53%%" $utilization]

# slice outline and keep-outs
set slice [open_block $::env(CHECK_SLICE)]
set die [$slice getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "ocu_slice: outline %.3f x %.3f um, aspect %.4f" [um $slice [$die dx]] [um $slice [$die dy]] $aspect]
check [expr {abs($aspect / 1.4 - 1.0) <= 0.01}] [format "ocu_slice: outline aspect %.4f, not 1.4 within 1%%" $aspect]
set dbu [$slice getDbUnitsPerMicron]
check [expr {[$die dx] % round(0.144 * $dbu) == 0}] "ocu_slice: width [um $slice [$die dx]] um is not a multiple of 0.144 um"
check [expr {[$die dy] % round(0.27 * $dbu) == 0}] "ocu_slice: height [um $slice [$die dy]] um is not a multiple of 0.27 um"
check [expr {[setting $::env(CHECK_SLICE_SETTINGS) FLOW_HALO] >= $slice_halo}] "ocu_slice: the flow's halo is below $slice_halo um"
keepouts $slice $slice_halo

# slice macros: bank columns face the channel, the register file faces west
set banks {}
foreach inst [$slice getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [list [[$inst getBBox] xMin] $inst] }
    fakeregfile_64x64 {
      check [expr {[$inst getOrient] eq "R0" && [pin_side $inst] eq "west"}] \
        "ocu_slice: register file [$inst getName] is [$inst getOrient] with pins facing [pin_side $inst]"
    }
  }
}
check [expr {[llength $banks] == 4}] "ocu_slice: [llength $banks] banks, not 4"
set column 0
foreach item [lsort -integer -index 0 $banks] {
  set inst [lindex $item 1]
  lassign [expr {[incr column] <= 2 ? {MY east} : {R0 west}}] orientation facing
  check [expr {[$inst getOrient] eq $orientation && [pin_side $inst] eq $facing}] \
    "ocu_slice: bank [$inst getName] is [$inst getOrient] with pins facing [pin_side $inst], not $orientation facing $facing"
}

# slice pins: spine side west on M4 and M6, depth results east, clk at mid-height
set m4_pitch [[[[$slice getDataBase] getTech] findLayer M4] getPitch]
foreach bterm [$slice getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match dr_* $name] ? "east" : "west"}]
  check [expr {[edge $slice $bterm] eq $side}] "ocu_slice: pin $name is on the [edge $slice $bterm] edge, not $side"
  check [expr {[pin_layers $bterm] in {M4 M6}}] "ocu_slice: pin $name is on [pin_layers $bterm], not M4 or M6"
}
set clock [[$slice findBTerm clk] getBBox]
set offset [expr {abs(([$clock yMin] + [$clock yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
check [expr {$offset <= $m4_pitch}] "ocu_slice: clk is [um $slice $offset] um from mid-height"

# slice supplies and layers
foreach bterm [$slice getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  check [expr {[pin_layers $bterm] eq "M6"}] "ocu_slice: supply pin [$bterm getName] is on [pin_layers $bterm], not M6"
}
set highest 0
foreach net [$slice getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check [expr {$highest <= 6}] "ocu_slice: supply straps reach level $highest, above M6"
routing_checks $slice $::env(CHECK_SLICE_SETTINGS) M6
scan_checks $slice 4

# top: slices mirrored on the west, as drawn on the east, close in their columns
set cluster [open_block $::env(CHECK_CLUSTER)]
set die [$cluster getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach {index orientation side} {0 MY west 1 MY west 2 R0 east 3 R0 east} {
  set inst [$cluster findInst u_slice$index]
  set box [$inst getBBox]
  set placed [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle ? "west" : "east"}]
  check [expr {[$inst getOrient] eq $orientation && $placed eq $side}] \
    "ocu_cluster: u_slice$index is [$inst getOrient] on the $placed, not $orientation on the $side"
}
foreach {north south} {u_slice0 u_slice1 u_slice2 u_slice3} {
  set gap [um $cluster [expr {[[[$cluster findInst $north] getBBox] yMin] - [[[$cluster findInst $south] getBBox] yMax]}]]
  puts "ocu_cluster: $gap um between $north and $south"
  check [expr {$gap >= 0 && $gap <= 12.0}] "ocu_cluster: $north stands $gap um above $south, outside 0 to 12 um"
}
keepouts $cluster [setting $::env(CHECK_CLUSTER_SETTINGS) FLOW_HALO]

# top pins by interface
set sides {
  cc_* north cmd_* north fe_* north clk north rst_n north cluster_id* north
  qr_* south scan_* south dr0_* west dr1_* west dr2_* east dr3_* east
}
foreach bterm [$cluster getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side none
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  check [expr {[edge $cluster $bterm] eq $side}] "ocu_cluster: pin $name is on the [edge $cluster $bterm] edge, not $side"
}
set clock [[$cluster findBTerm clk] getBBox]
set m5_pitch [[[[$cluster getDataBase] getTech] findLayer M5] getPitch]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - $middle)}]
check [expr {$offset <= $m5_pitch}] "ocu_cluster: clk is [um $cluster $offset] um from the spine centre line"
routing_checks $cluster $::env(CHECK_CLUSTER_SETTINGS) M7

# top chains: four through the spine, and four through each slice
scan_checks $cluster 4
for {set chain 4} {$chain < 20} {incr chain} {
  set slice_pin "u_slice[expr {$chain / 4 - 1}]/scan_in\[[expr {$chain % 4}]\]"
  lassign [trace_chain $cluster $chain] length end
  check [expr {$end eq $slice_pin && $length == 0}] "ocu_cluster: scan_in\[$chain\] reaches $end after $length flops, not $slice_pin"
  set output [[[$cluster findInst u_slice[expr {$chain / 4 - 1}]] findITerm scan_out\[[expr {$chain % 4}]\]] getNet]
  set ends [lmap sink [scan_sinks $output] {sink_name $sink}]
  check [expr {[llength $ends] == 1 && [lindex $ends 0] eq "scan_out\[$chain\]"}] \
    "ocu_cluster: the slice output of chain $chain reaches [join $ends {, }], not scan_out\[$chain\]"
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
puts "floorplan and scan checks: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan checks failed"
}
