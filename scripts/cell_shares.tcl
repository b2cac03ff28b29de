# the specification's limits
set hold_area_limit 10.0
set slvt_limit 35.0

# repair_timing names the buffers of its hold repair hold1, hold2 and so on
set hold_prefix hold

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set rows {}
set notes {}
set failures {}
foreach {database halo} [list $::env(MEASURE_SLICE_DB) $::env(MEASURE_SLICE_HALO) \
                              $::env(MEASURE_CLUSTER_DB) $::env(MEASURE_CLUSTER_HALO)] {
  set block [open_block $database]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  # cells of the level, with taps, fill, decap and macros aside
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set holds 0
  set hold_area 0.0
  set hold_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
      continue
    }
    set name [$master getName]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [string match TAPCELL* $name] \
        || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $width * $height}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match $hold_prefix* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $width * $height}]
      dict incr hold_masters $name
    }
  }
  if {!$cells} {
    error "$design has no standard cells"
  }

  # utilization by the plan's measure: cell area over the core less the macros and their halos
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  if {$core_area <= $macro_area} {
    error "$design: the core of $core_area um2 is no larger than its macros with halos"
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  set slvt_share [expr {100.0 * $slvt / $cells}]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  if {$hold_share >= $hold_area_limit} {
    lappend failures [format "%s: hold buffers %.2f%% of the cell area, limit under %.0f%%" $design $hold_share $hold_area_limit]
  }
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "%s: SLVT %.2f%% of the cells, limit %.0f%%" $design $slvt_share $slvt_limit]
  }
  lappend rows [format "| %-11s | %6d | %8.1f | %5d | %6.2f%% | %5d | %8.1f | %6.2f%% | %5.1f%% |" $design $cells \
    $cell_area $slvt $slvt_share $holds $hold_area $hold_share $utilization]
  lappend notes [format "%s: database %s, core %.1f um2, macros with %.1f um halos %.1f um2" $design $database \
    $core_area $halo $macro_area]
  if {$holds} {
    lappend notes "$design: hold buffers by master: $hold_masters"
  }
}

set result [open $::env(MEASURE_OUT) w]
puts $result "cell shares: hold buffers under $hold_area_limit% of the cell area, SLVT at most $slvt_limit% of the cells"
puts $result ""
puts $result "| level       |  cells | area um2 |  SLVT |  share  |  hold | hold um2 |  share  |  util  |"
puts $result "|-------------|--------|----------|-------|---------|-------|----------|---------|--------|"
foreach row $rows {
  puts $result $row
}
puts $result ""
foreach note $notes {
  puts $result "  $note"
}
foreach failure $failures {
  puts $result "SHARES FAIL $failure"
}
if {![llength $failures]} {
  puts $result "SHARES PASS"
}
close $result
set result [open $::env(MEASURE_OUT)]
puts [read $result]
close $result
exit [expr {[llength $failures] ? 1 : 0}]
