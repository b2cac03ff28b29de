# slack, clock arrivals, areas and cell shares of a stage, in reports/STAGE_summary.txt
proc write_stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

  # slack at both corners
  foreach scene {ss ff} {
    lappend lines [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # register and macro clock arrivals, with the largest clock-pin slew of the loaded corners
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  set slew 0.0
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  dict for {corner values} $arrivals {
    set sorted [lsort -real $values]
    set mean [expr {[dict get $means $corner] * 1e12}]
    lappend lines [format "flop clock at %s: %d pins, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $corner \
      [llength $values] $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set line "macro clock [get_full_name $pin]:"
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times clk]} {
        append line " not clocked"
      } else {
        dict for {corner time} [dict get $times clk] {
          append line [format " %s %.1f ps (%.1f ps ahead of the flops)," $corner [expr {$time * 1e12}] \
            [expr {([dict get $means $corner] - $time) * 1e12}]]
        }
      }
      lappend lines [string trimright $line ,]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  lappend lines [format "largest clock-pin slew %.1f ps" $slew]

  # areas by the plan's measure, with taps, fill and decap left out of the cells
  set halo $::env(FLOW_HALO)
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set cells 0
  set holds 0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
        || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $width * $height}]
      incr holds
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  lappend lines [format "cells %d, area %.1f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $holds $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  dict for {flavour count} $flavours {
    lappend lines [format "%sVT cells %d, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }

  set reports $::env(FLOW_BUILD)/[$block getName]/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
