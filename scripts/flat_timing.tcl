source scripts/flat_design.tcl

set mode $::env(MEASURE_MODE)
set out $::env(MEASURE_OUT)
file mkdir [file dirname $out]
set lines [source_notes]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# The port delays count from the registers' mean arrival once the trees are built, as at sign-off.
# Before that the clocks stay ideal, and the slice clock pins cannot be measured.
if {$trees_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(MEASURE_SDC)
if {$trees_built} {
  set_propagated_clock [all_clocks]
  lappend lines "clocks propagated"
} else {
  lappend lines "clocks ideal, no clock tree: [join $untreed {; }]"
  fail "no clock tree, so the clock latency at the slice clock pins is not measured ([join $untreed {; }])"
}
sta::worst_slack_cmd max

set missing [unannotated_drivers]
if {[llength $missing]} {
  fail "[llength $missing] driven nets have no parasitics, for example [lindex $missing 0]"
}

# setup and hold across both levels
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    fail "no timed $check path in mode $mode at $corner"
    continue
  }
  lappend lines [format "%s: wns %.1f ps, tns %.1f ps" $check $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps in mode %s at %s" $check $worst $mode $corner]
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file rootname $out]_$check.rpt
}

# The budgets that the slice's own SDC assumes, read by running it with stand-in commands that
# record the port delays and the clock uncertainty.
proc slice_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    rename unknown {}
    proc unknown {command args} {
      error "the budget reader does not know the command $command"
    }
    set budgets {}
    set uncertainty {}
    proc ignore {args} {}
    foreach command {create_clock get_clocks set_case_analysis set_driving_cell set_load set_timing_derate get_lib_cells source} {
      interp alias {} $command {} ignore
    }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc all_inputs {} { return [list direction in] }
    proc all_outputs {} { return [list direction out] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc set_clock_uncertainty {side value objects} {
      dict set ::uncertainty [string trimleft $side -] $value
    }
    proc delay {direction arguments} {
      set sides {max min}
      set value ""
      set objects [lindex $arguments end]
      foreach {option} [lrange $arguments 0 end-1] {
        if {[info exists next]} {
          set $next $option
          unset next
          continue
        }
        switch -- $option {
          -clock - -reference_pin { set next ignored }
          -max { set sides max }
          -min { set sides min }
          -add_delay {}
          default {
            if {![string is double -strict $option]} {
              error "unread option $option in a port delay"
            }
            set value $option
          }
        }
      }
      if {$value eq ""} {
        error "a port delay without a value"
      }
      foreach side $sides {
        lappend ::budgets [list $direction $side $value $objects]
      }
    }
    proc set_input_delay {args} { delay in $args }
    proc set_output_delay {args} { delay out $args }
  }
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  set result [list [$reader eval {set budgets}] [$reader eval {set uncertainty}]]
  interp delete $reader
  return $result
}

# the last delay that names a port wins, as in the SDC
proc port_budget {budgets port direction side} {
  set found ""
  foreach entry $budgets {
    lassign $entry entry_direction entry_side value objects
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    lassign $objects kind patterns
    if {$kind eq "direction"} {
      set found $value
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

lassign [slice_budgets $::env(MEASURE_SLICE_SDC)] budgets uncertainty
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    error "the slice SDC sets no $side uncertainty"
  }
}
set period [get_property [get_clocks clk] period]

# The func SDC gives the scan ports 600 ps only so that every port is constrained. With scan_en held
# low the scan paths are idle in func, so their maximum delay is held to the shift budget instead.
set idle_in_func scan_*

# each slice instance's register mean, from which its SDC counts the port delays; zero for ideal clocks
set latencies [dict get [::clock_arrival::latencies $sram_masters] clk]

# a register that sees no active clock edge has its paths untimed
set registers 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $sram_masters && ![string match ICG* $master]} {
    incr registers
  }
}
if {[dict size $latencies] != $registers} {
  fail "[expr {$registers - [dict size $latencies]}] of $registers registers see no active clock edge"
}

foreach slice $slices {
  if {!$trees_built} {
    dict set means $slice 0.0
    continue
  }
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[string match $slice/* [get_full_name $pin]]} {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {!$count} {
    error "no register of $slice is clocked"
  }
  dict set means $slice [sta::time_sta_ui [expr {$sum / $count}]]
  lappend lines [format "%s: %d registers, mean clock arrival %.1f ps" $slice $count [dict get $means $slice]]
}

# Each port is measured at the leaf pins beside it: an input at the slice's cells on its net, an
# output at the slice's driver, with its required time taken from the top's loads. Both include the
# few microns of wire inside the slice on the outside's account.
set details [open [file rootname $out]_budgets.txt w]
set unconnected {}
set constant_buses [dict create]
set worst [dict create]
foreach slice $slices {
  set mean [dict get $means $slice]
  foreach hier_pin [get_pins $slice/*] {
    set port [string range [get_full_name $hier_pin] [string length $slice/] end]
    if {$port eq "clk"} continue
    set direction [expr {[get_property $hier_pin direction] eq "input" ? "in" : "out"}]
    set inner [get_pins -quiet -of_objects [get_nets $slice/$port]]
    set leaves {}
    foreach pin $inner {
      if {![get_property $pin is_hierarchical]} {
        lappend leaves $pin
      }
    }

    if {![llength $leaves]} {
      puts $details "$slice $port: not connected inside the slice"
      lappend unconnected "$slice/$port"
      continue
    }
    set constant 1
    foreach pin $leaves {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        set constant 0
      }
    }
    if {$constant} {
      puts $details "$slice $port: constant in mode $mode"
      regsub {\[\d+\]$} $port {} bus
      dict set constant_buses [list $slice $bus $direction] $port
      continue
    }

    set measured {}
    if {$direction eq "in"} {
      set latest ""
      set earliest ""
      foreach pin $leaves {
        if {[get_property $pin direction] ne "input"} continue
        foreach edge {rise fall} {
          set late [get_property $pin arrival_max_$edge]
          set early [get_property $pin arrival_min_$edge]
          if {[finite $late] && ($latest eq "" || $late > $latest)} { set latest $late }
          if {[finite $early] && ($earliest eq "" || $early < $earliest)} { set earliest $early }
        }
      }
      if {$latest ne ""} {
        dict set measured max [expr {$latest - $mean}]
      }
      if {$earliest ne ""} {
        dict set measured min [expr {$earliest - $mean}]
      }
    } else {
      set drivers {}
      foreach pin $leaves {
        if {[get_property $pin direction] eq "output"} {
          lappend drivers $pin
        }
      }
      set outer [get_nets -of_objects $hier_pin]
      set loads {}
      foreach pin [get_pins -quiet -of_objects $outer] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      foreach outer_port [get_ports -quiet [get_full_name $outer]] {
        lappend loads $outer_port
      }
      if {[llength $drivers] != 1 || ![llength $loads]} {
        fail "$slice $port: [llength $drivers] drivers and [llength $loads] loads beside the pin"
        continue
      }
      set driver [lindex $drivers 0]
      set required_max ""
      set required_min ""
      foreach load $loads {
        foreach edge {rise fall} {
          set late [get_property $driver arrival_max_$edge]
          set early [get_property $driver arrival_min_$edge]
          set setup_slack [get_property $load slack_max_$edge]
          set hold_slack [get_property $load slack_min_$edge]
          if {[finite $late] && [finite $setup_slack]} {
            set required [expr {$late + $setup_slack}]
            if {$required_max eq "" || $required < $required_max} { set required_max $required }
          }
          if {[finite $early] && [finite $hold_slack]} {
            set required [expr {$early - $hold_slack}]
            if {$required_min eq "" || $required > $required_min} { set required_min $required }
          }
        }
      }
      if {$required_max ne ""} {
        dict set measured max [expr {$mean + $period - [dict get $uncertainty setup] - $required_max}]
      }
      if {$required_min ne ""} {
        dict set measured min [expr {$mean + [dict get $uncertainty hold] - $required_min}]
      }
    }

    foreach side {max min} {
      set budget [port_budget $budgets $port $direction $side]
      if {$budget eq ""} {
        fail "$slice $port: the slice SDC gives no $side delay"
        continue
      }
      if {![dict exists $measured $side]} {
        fail "$slice $port: no timed $side path through the pin"
        continue
      }
      set value [dict get $measured $side]
      set margin [expr {$side eq "max" ? $budget - $value : $value - $budget}]
      if {$side eq "max" && $mode eq "func" && [string match $idle_in_func $port]} {
        set state idle
      } else {
        set state [expr {$margin >= 0 ? "met" : "MISSED"}]
      }
      puts $details [format "%s %s %s %s: %.1f ps, budget %s, %s" $slice $port $direction $side $value $budget \
        [expr {$state eq "idle" ? "idle in func with scan_en low, held to the shift budget" : $state}]]
      if {$state eq "MISSED"} {
        fail [format "%s %s: %s %s delay outside the slice %.1f ps, budget %s ps" $slice $port $direction $side $value $budget]
      }

      # the worst bit of each bus, for the summary
      regsub {\[\d+\]$} $port {} bus
      set key [list $slice $bus $direction $side]
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $value $budget $port $state]
      }
    }
  }
}
close $details
if {[llength $unconnected]} {
  lappend lines "not connected inside the slice, so without a budget path: [join $unconnected {, }]"
}
dict for {key port} $constant_buses {
  lassign $key slice bus direction
  foreach side {max min} {
    lappend lines [format "budget %s %-12s %-3s %s: constant in %s (%s)" $slice $bus $direction $side $mode $port]
  }
}
dict for {key entry} $worst {
  lassign $key slice bus direction side
  lassign $entry margin value budget port state
  if {$state eq "idle"} {
    lappend lines [format "budget %s %-12s %-3s %s: %8.1f ps, idle in %s with scan_en low, held to the shift budget (%s)" \
      $slice $bus $direction $side $value $mode $port]
    continue
  }
  lappend lines [format "budget %s %-12s %-3s %s: %8.1f ps against %6s ps, margin %7.1f ps (%s)" \
    $slice $bus $direction $side $value $budget $margin $port]
}

# the plan's window at each slice clock pin: the target, with the four pins within the spread (the FF
# target is the H's own ratio of FF to SS delay, design plan, clocking budgets)
lassign [dict get {SS {170.0 10.0} FF {106.0 6.0}} $corner] target spread
if {$trees_built} {
  set pin_latencies {}
  foreach slice $slices {
    set values {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set latency [clock_latency $pin]
      if {$latency ne ""} {
        lappend values $latency
      }
    }
    if {![llength $values]} {
      fail "$slice/clk: no clock arrival"
      continue
    }
    set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend pin_latencies $latency
    lappend lines [format "clock pin %s/clk: %.1f ps, window %.1f to %.1f ps" $slice $latency \
      [expr {$target - $spread / 2}] [expr {$target + $spread / 2}]]
    if {abs($latency - $target) > $spread / 2} {
      fail [format "%s/clk: clock latency %.1f ps, budget %.1f ps within %.1f" $slice $latency $target $spread]
    }
  }
  if {[llength $pin_latencies] == 4} {
    set range [expr {[tcl::mathfunc::max {*}$pin_latencies] - [tcl::mathfunc::min {*}$pin_latencies]}]
    lappend lines [format "slice clock pins: spread %.1f ps, budget %.1f ps" $range $spread]
    if {$range > $spread} {
      fail [format "slice clock pins spread %.1f ps, budget %.1f ps" $range $spread]
    }
  }
}

# crossings, coarse-cull port, SRAMs and pipeline steps
source scripts/flat_paths.tcl

set result [open $out w]
puts $result "flat timing, mode $mode, corner $corner"
foreach line $lines {
  puts $result "  $line"
}
foreach failure $failures {
  puts $result "FLAT FAIL $mode $corner: $failure"
}
if {![llength $failures]} {
  puts $result "FLAT PASS $mode $corner"
}
close $result
set result [open $out]
puts [read $result]
close $result
exit [expr {[llength $failures] ? 1 : 0}]
