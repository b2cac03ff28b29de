source flow/libraries.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/5_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {point candidates} {
  set best -1
  set best_distance Inf
  foreach inst $candidates {
    set d [distance $point [center $inst]]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# an input port drives this net, directly or through buffers
proc from_input {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# position along a Hilbert curve on a square grid of size x size cells
proc hilbert {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# scan flops of this level; a hardened block brings its own chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 4 * $chains} {
  error "only [llength $flops] scan flops in $design"
}

# chain ends are the flops nearest the scan ports. A flop fed from an input port never ends a
# chain, so no chain can end on the first stage of a synchronizer.
set port_fed 0
foreach inst $flops {
  incr port_fed [from_input [[$inst findITerm D] getNet]]
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [nearest [center [$block findBTerm scan_in\[$chain\]]] $flops]
  set flops [lsearch -all -inline -not -exact $flops $head]
  lappend heads $head
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set candidates {}
  foreach inst $flops {
    if {![from_input [[$inst findITerm D] getNet]]} {
      lappend candidates $inst
    }
  }
  set tail [nearest [center [$block findBTerm scan_out\[$chain\]]] $candidates]
  set flops [lsearch -all -inline -not -exact $flops $tail]
  lappend tails $tail
}

# the other flops in Hilbert order over the die, cut into equal runs
set die [$block getDieArea]
set grid 1024
set keyed {}
foreach inst $flops {
  lassign [center $inst] x y
  set column [expr {min($grid - 1, int(double($x - [$die xMin]) / [$die dx] * $grid))}]
  set row [expr {min($grid - 1, int(double($y - [$die yMin]) / [$die dy] * $grid))}]
  lappend keyed [list [hilbert $grid $column $row] $inst]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend order [lindex $item 1]
}

set summary {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {[llength $order] / $chains + ($chain < [llength $order] % $chains)}]
  set run [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size

  # each run is entered from the end nearer its head flop
  set head [lindex $heads $chain]
  set tail [lindex $tails $chain]
  set forward [expr {[distance [center $head] [center [lindex $run 0]]] + [distance [center [lindex $run end]] [center $tail]]}]
  set backward [expr {[distance [center $head] [center [lindex $run end]]] + [distance [center [lindex $run 0]] [center $tail]]}]
  if {$backward < $forward} {
    set run [lreverse $run]
  }
  set members [concat [list $head] $run [list $tail]]

  # scan_in to the head, each QN to the next SI, the tail through the output buffer to scan_out
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  set wire 0
  set previous [center $scan_in]
  foreach inst $members {
    reconnect [$inst findITerm SI] $net
    set net [output_net $inst QN]
    incr wire [distance $previous [center $inst]]
    set previous [center $inst]
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer to connect"
  }
  reconnect [[$driver getInst] findITerm A] $net
  incr wire [distance $previous [center $scan_out]]

  lappend summary [format "chain %d: %d flops, %.1f um, head %s %.1f um from scan_in, tail %s %.1f um from scan_out" \
    $chain [llength $members] [expr {double($wire) / $dbu}] \
    [$head getName] [expr {double([distance [center $head] [center $scan_in]]) / $dbu}] \
    [$tail getName] [expr {double([distance [center $tail] [center $scan_out]]) / $dbu}]]
}
lappend summary "flops fed from input ports, kept off the chain ends: $port_fed"
file mkdir $build/reports
set report [open $build/reports/5_scan_chains.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# the tie cells of the scan inputs and scan outputs are left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan stitch: [expr {[llength $order] + 2 * $chains}] flops in $chains chains, $removed tie cells removed"

# the shift constraints read clean and leave no endpoint unconstrained
set failures {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [[$bterm getNet] getFirstOutput] eq "NULL"} {
    lappend failures "[$bterm getName] has no driver"
  }
}
utl::teeStringBegin
read_sdc $::env(FLOW_SHIFT_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set log [utl::teeStringEnd]
set endpoints 0
foreach line [split $log \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set endpoints 1
  } elseif {[regexp {WARNING STA-\d+.*not found|^Warning: } $line]} {
    set endpoints 0
    lappend failures $line
  } elseif {$endpoints && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend failures "unconstrained endpoint $pin"
  }
}
foreach failure $failures {
  puts "SCAN FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] scan failures in the shift mode of $design"
}

write_db $build/5_scan_stitch.odb
