source scripts/flat_design.tcl

set mode $::env(MEASURE_MODE)
set out $::env(MEASURE_OUT)
file mkdir [file dirname $out]
set lines [source_notes]
set failures {}

# the specification's limits across both levels, in ps
set skew_limit 100.0
set insertion_limit 595.0

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
if {!$trees_built} {
  lappend failures "no clock tree: [join $untreed {; }]"
}
set missing [unannotated_drivers]
if {[llength $missing]} {
  lappend failures "[llength $missing] driven nets have no parasitics, for example [lindex $missing 0]"
}

# the sinks by group: spine flops, and in each slice its clock pin, its flops and its SRAM clock pins
proc group_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return spine
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $sram_masters || [string match ICG* $master]} continue
  dict lappend groups "[group_of [get_full_name $pin]] flops" $pin
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  if {[get_property $cell ref_name] ni $sram_masters} continue
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    dict lappend groups "[group_of [get_full_name $pin]] SRAM clock pins" $pin
  }
}
foreach slice $slices {
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      dict lappend groups "$slice clock pin" $pin
    }
  }
}
foreach slice $slices {
  foreach kind {flops {SRAM clock pins} {clock pin}} {
    if {![dict exists $groups "$slice $kind"]} {
      error "no $kind found in $slice"
    }
  }
}
if {![dict exists $groups "spine flops"]} {
  error "no spine flops found"
}

# insertion of every sink, midway between early and late as the sign-off measures it
set details [open [file rootname $out]_pins.txt w]
set sinks {}
set rows {}
set pin_lines {}
set flop_lines {}
foreach group [lsort [dict keys $groups]] {
  set measured {}
  foreach pin [dict get $groups $group] {
    set latency [clock_latency $pin]
    if {$latency eq ""} {
      lappend failures "[get_full_name $pin] is not clocked"
      continue
    }
    puts $details [format "%s %.1f" [get_full_name $pin] $latency]
    lappend measured [list $latency [get_full_name $pin]]
    if {[string match "*flops" $group]} {
      lappend sinks [list $latency [get_full_name $pin]]
    } elseif {[string match "*clock pin" $group]} {
      lappend pin_lines [format "pin %s/clk at %s: %.1f ps" [lindex $group 0] [get_full_name $pin] $latency]
    } else {
      lappend pin_lines [format "pin %s: %.1f ps" [get_full_name $pin] $latency]
    }
  }
  if {![llength $measured]} continue
  if {[string match "*SRAM clock pins" $group]} {
    lappend sinks {*}$measured
  }
  set values [lmap entry $measured {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [format "| %-6s | %-32s | %5d | %8.1f | %8.1f | %8.1f |" $corner $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  if {[string match "*flops" $group]} {
    set sorted [lsort -real -index 0 $measured]
    lappend flop_lines [format "%s: earliest %.1f ps at %s, latest %.1f ps at %s" $group \
      {*}[lindex $sorted 0] {*}[lindex $sorted end]]
  }
}
close $details
if {![llength $sinks]} {
  error "no clocked sink"
}

set sorted [lsort -real -index 0 $sinks]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
lappend lines [format "skew across both levels, SRAM pins included: %.1f ps (%s at %.1f, %s at %.1f), limit %.1f ps" \
  $skew $earliest_pin $earliest $latest_pin $latest $skew_limit]
lappend lines [format "largest insertion: %.1f ps at %s, limit %.1f ps" $latest $latest_pin $insertion_limit]
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps, limit %.1f ps" $skew $skew_limit]
}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s, limit %.1f ps" $latest $latest_pin $insertion_limit]
}

set result [open $out w]
puts $result "flat clock report, mode $mode, corner $corner, insertion from the clock port in ps"
foreach line [concat $lines $flop_lines [lsort -dictionary $pin_lines]] {
  puts $result "  $line"
}
puts $result ""
puts $result "| corner | sinks                            | count |  least   |   mean   | greatest |"
puts $result "|--------|----------------------------------|-------|----------|----------|----------|"
foreach row $rows {
  puts $result $row
}
puts $result ""
foreach failure $failures {
  puts $result "CLOCK FAIL $mode $corner: $failure"
}
if {![llength $failures]} {
  puts $result "CLOCK PASS $mode $corner"
}
close $result
set result [open $out]
puts [read $result]
close $result
exit [expr {[llength $failures] ? 1 : 0}]
