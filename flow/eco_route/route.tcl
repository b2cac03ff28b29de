set eco_route_home [file dirname [file normalize [info script]]]

# raw entries of a wire, to show afterwards that a held wire is unchanged
proc eco_wire_words {wire} {
  set words {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return $words
}

# The path iterator gives the segments and vias of a wire but skips the router's patches (RECT
# entries), so those are read from the raw entries. A patch is given relative to the last point, on
# the layer of its path, whose entry holds the layer's id and not its number.
proc eco_wire_shapes {wire} {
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
  if {![info exists ::eco_layers]} {
    foreach layer [[ord::get_db_tech] getLayers] {
      dict set ::eco_layers [$layer getId] $layer
    }
  }
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      0 { set layer [dict get $::eco_layers [$wire getData $i]] }
      4 { set x [$wire getData $i] }
      5 { set y [$wire getData $i] }
      14 {
        set corners [list [$wire getData $i] [$wire getData [incr i]] [$wire getData [incr i]] \
          [$wire getData [incr i]]]
        lassign $corners x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $shapes
}

# extent of a wire's points, enough to tell whether it comes near a box
proc eco_wire_extent {wire} {
  set xs {}
  set ys {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      4 { lappend xs [$wire getData $i] }
      5 { lappend ys [$wire getData $i] }
    }
  }
  if {[llength $xs] == 0 || [llength $ys] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Union of rectangles as rectangles that do not overlap, each as long as it can be along the layer's
# direction. The router checks every obstruction on its own, so overlapping pieces of one wire would
# show it corners and line ends that the wire does not have.
proc eco_merge_rects {rects vertical} {
  if {$vertical} {
    set turned {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend turned [list $y0 $x0 $y1 $x1]
    }
    set rects $turned
  }
  set cuts {}
  foreach rect $rects {
    lappend cuts [lindex $rect 0] [lindex $rect 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set merged {}
  set open [dict create]
  foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $start && $x1 >= $end} {
        lappend spans [list $y0 $y1]
      }
    }
    set union {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $union] > 0 && $low <= [lindex $union end 1]} {
        lset union end 1 [expr {max([lindex $union end 1], $high)}]
      } else {
        lappend union $span
      }
    }
    set next [dict create]
    foreach span $union {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $start}]
    }
    dict for {span from} $open {
      if {![dict exists $next $span]} {
        lappend merged [list $from [lindex $span 0] $start [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span from} $open {
    lappend merged [list $from [lindex $span 0] [lindex $cuts end] [lindex $span 1]]
  }
  if {!$vertical} {
    return $merged
  }
  set turned {}
  foreach rect $merged {
    lassign $rect x0 y0 x1 y1
    lappend turned [list $y0 $x0 $y1 $x1]
  }
  return $turned
}

proc eco_merged_shapes {shapes} {
  set layers [dict create]
  foreach shape $shapes {
    dict lappend layers [lindex $shape 0] [lrange $shape 1 end]
  }
  set merged {}
  dict for {layer rects} $layers {
    foreach rect [eco_merge_rects $rects [expr {[$layer getDirection] eq "VERTICAL"}]] {
      lappend merged [list $layer {*}$rect]
    }
  }
  return $merged
}

# Copies a wire of another database into a net of this one, path by path. Layers, vias, rules and
# pins are found by name, junctions by the ids that the encoder returns, and the patches come from
# the raw entries, since the decoder's reader for them does not work from Tcl.
proc eco_copy_wire {wire net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [incr i]] [$wire getData [incr i]] \
        [$wire getData [incr i]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set type [$decoder getWireType]
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set value [expr {$op == 0 ? 0 : [$decoder getJunctionValue]}]

        # A non-default rule follows its path as an entry of its own. The decoder's rule is not
        # valid before it.
        set rule {}
        if {[$decoder peek] == 11} {
          $decoder next
          set ndr [[$decoder getRule] getNonDefaultRule]
          set owner [expr {[$ndr isBlockRule] ? [$block findNonDefaultRule [$ndr getName]] :
            [$tech findNonDefaultRule [$ndr getName]]}]
          lappend rule [$owner getLayerRule $layer]
        }
        switch $op {
          0 { $encoder newPath $layer $type {*}$rule }
          1 { $encoder newPath [dict get $junctions $value] $type {*}$rule }
          2 { $encoder newPathShort [dict get $junctions $value] $layer $type {*}$rule }
          3 { $encoder newPathVirtualWire [dict get $junctions $value] $layer $type {*}$rule }
        }
      }
      4 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      5 {
        # three arguments give the extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        $encoder addRect {*}[lindex $rects 0]
        set rects [lrange $rects 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "entry $op of the wire of [$net getName] cannot be copied"
      }
    }
  }
  $encoder end
}

# the router's markers in a box, from a session of its own, counted by type, sources, box and layer
proc eco_markers {database box report} {
  set ::env(ECO_CHECK_DB) $database
  set ::env(ECO_CHECK_BOX) $box
  set ::env(ECO_CHECK_REPORT) $report
  file delete $report
  exec openroad -exit -no_init -threads [thread_count] $::eco_route_home/region_check.tcl \
    >& [file rootname $report].log
  if {![file exists $report]} {
    error "the region check wrote no report, see [file rootname $report].log"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [dict create]
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set lines {}
    foreach line [split [string trim $entry] \n] {
      set line [string trim $line]
      if {[string match "srcs:*" $line]} {
        set line "srcs: [join [lsort [lrange [regexp -all -inline {\S+} $line] 1 end]]]"
      }
      lappend lines $line
    }
    dict incr markers [join $lines " | "]
  }
  return $markers
}

proc eco_marker_count {markers} {
  return [tcl::mathop::+ 0 {*}[dict values $markers]]
}

proc eco_minutes {from} {
  return [expr {round(([clock milliseconds] - $from) / 6000.0) / 10.0}]
}

# shapes of a placed cell on routing layers above the first, as {layer xmin ymin xmax ymax}
proc eco_cell_shapes {master x y orient} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

# True when the router's check around a cell finds no marker between the cell and anything but the
# nets of the given set, which are routed again. The check runs in this session, which is safe
# because the route runs in sessions of its own.
proc eco_site_clean {cell own report} {
  set box [$cell getBBox]
  set margin 500
  drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set sources [lrange [regexp -all -inline {\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] 1 end]
    if {[lsearch -exact $sources "inst:[$cell getName]"] < 0} continue
    set ours 0
    foreach source $sources {
      if {[string match net:* $source] && [dict exists $own [string range $source 4 end]]} {
        set ours 1
      }
    }
    if {!$ours} {
      return 0
    }
  }
  return 1
}

# New cells with pins or obstructions on M2 and above (the scan flops) short or crowd the held wires
# that run over their site, and the route cannot move those wires. Each such cell goes to the nearest
# free site within 5 um and 10 rows where no held wire shares a track with those shapes closer than
# two widths, and where the placement check and the router's check pass. Nets of the given cells are
# routed again and do not count. It runs once the held wires are back and the changed ones destroyed,
# with fill removed, and gives the nets of the cells it moves new guides.
proc eco_clear_cells {cells reports} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set reach [expr {round(5 * $dbu)}]
  set rows_reach 10
  set own [dict create]
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
  }

  set movable {}
  set areas {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    if {[llength [eco_cell_shapes [$cell getMaster] $x $y [$cell getOrient]]] == 0} continue
    lappend movable $cell
    set rows [expr {($rows_reach + 1) * [[$cell getMaster] getHeight]}]
    lappend areas [list [expr {$x - 2 * $reach}] [expr {$y - $rows}] [expr {$x + 2 * $reach}] [expr {$y + $rows}]]
  }
  if {[llength $movable] == 0} {
    return 0
  }

  # held shapes above M1 and placed cells near the movable ones
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getName]] || [$net getWire] eq "NULL"} continue
    set extent [eco_wire_extent [$net getWire]]
    if {$extent eq ""} continue
    lassign $extent x0 y0 x1 y1
    set near 0
    foreach area $areas {
      lassign $area u0 v0 u1 v1
      if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
        set near 1
      }
    }
    if {!$near} continue
    foreach shape [eco_wire_shapes [$net getWire]] {
      set layer [lindex $shape 0]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
        lappend held $shape
      }
    }
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] >= 0} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area u0 v0 u1 v1
      if {[$box xMin] < $u1 && [$box xMax] > $u0 && [$box yMin] < $v1 && [$box yMax] > $v0} {
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }

  # candidate sites by distance
  set moved 0
  global_route -start_incremental
  foreach id {5 6 7 8 9 10 11 12 33} {
    suppress_message DPL $id
  }
  foreach cell $movable {
    set master [$cell getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$cell getLocation] cx cy
    set candidates {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] rx ry
      if {abs($ry - $cy) > $rows_reach * $height} continue
      set site [[$row getSite] getWidth]
      set last [expr {$rx + [$row getSiteCount] * [$row getSpacing] - $width}]
      set first [expr {max($rx, $rx + (($cx - $reach - $rx) / $site) * $site)}]
      for {set x $first} {$x <= min($last, $cx + $reach)} {incr x $site} {
        lappend candidates [list [expr {abs($x - $cx) + abs($ry - $cy)}] $x $ry [$row getOrient]]
      }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      set free 1
      foreach box $placed {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set free 0
          break
        }
      }
      if {!$free} continue
      foreach shape [eco_cell_shapes $master $x $y $orient] {
        lassign $shape layer x0 y0 x1 y1
        set along [expr {2 * [$layer getWidth]}]
        set across [$layer getSpacing]
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [list $across $along] along across
        }
        foreach other $held {
          lassign $other other_layer p0 q0 p1 q1
          if {$other_layer eq $layer && $p0 < $x1 + $along && $p1 > $x0 - $along && $q0 < $y1 + $across &&
              $q1 > $y0 - $across} {
            set free 0
            break
          }
        }
        if {!$free} break
      }
      if {!$free} continue

      # The orientation goes first, since a new orientation keeps the origin and not the corner.
      lassign [$cell getLocation] was_x was_y
      set was_orient [$cell getOrient]
      $cell setOrient $orient
      $cell setLocation $x $y
      if {[catch {check_placement}] || ![eco_site_clean $cell $own $reports/eco_site_check.rpt]} {
        $cell setOrient $was_orient
        $cell setLocation $was_x $was_y
        continue
      }
      if {$distance > 0 || $orient ne $was_orient} {
        incr moved
        puts [format "eco: %s moved %.3f um to (%.3f %.3f) %s, clear of held wires" [$cell getName] \
          [expr {$distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $orient]
      }
      lappend placed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set found 1
      break
    }
    if {!$found} {
      error "no free site clear of held wires near [$cell getName]"
    }
  }
  foreach id {5 6 7 8 9 10 11 12 33} {
    unsuppress_message DPL $id
  }
  global_route -end_incremental
  return $moved
}

# Guards for the route: the held wires of the given nets on M4 and above, each merged rectangle
# grown by its layer's pitch on every side, so that a changed net keeps at least one free track
# between itself and such a wire and adds no coupling to it. Only rectangles that reach the window
# are given, and none that comes within two pitches of a pin of a changed net on a block or a port,
# which the route must be able to reach. Standard cells have their pins on M1, below every guard.
proc eco_guard_boxes {guarded changed window} {
  lassign $window wx0 wy0 wx1 wy1
  set pins {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
        lappend pins [$iterm getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
  }
  set boxes {}
  foreach net $guarded {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [eco_wire_extent $wire]
    if {$extent eq ""} continue
    lassign $extent x0 y0 x1 y1
    if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} continue
    foreach shape [eco_merged_shapes [eco_wire_shapes $wire]] {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 4} continue
      set pitch [$layer getPitch]
      lassign [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]] \
        x0 y0 x1 y1
      if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} continue
      set near 0
      foreach pin $pins {
        if {$x0 < [$pin xMax] + 2 * $pitch && $x1 > [$pin xMin] - 2 * $pitch &&
            $y0 < [$pin yMax] + 2 * $pitch && $y1 > [$pin yMin] - 2 * $pitch} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $boxes
}

# Routes the given nets, whose wires are already destroyed and which have global route guides, and
# keeps every other wire as it is. The start is the database before the ECO: markers that it has in
# the changed region may stay. Fill must be removed and placement legal. The held wires of the nets
# in guarded (none by default) are kept a track away from the new routes (eco_guard_boxes).
proc eco_route_changed {nets reports start {guarded {}}} {
  set began [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed [dict create]
  foreach net $nets {
    if {[$net isSpecial]} {
      error "[$net getName] is a supply net"
    }
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] still has its wire"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      error "[$net getName] has no global route guides"
    }
    dict set changed [$net getName] $net
  }

  # every other wire, word for word
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [eco_wire_words [$net getWire]]
  }

  # The region is the changed nets' pins and guides with a margin of three GCells. Held wires become
  # obstructions four GCells beyond it.
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  dict for {name net} $changed {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set region [list [expr {max([$die xMin], $x0 - 3 * $step)}] [expr {max([$die yMin], $y0 - 3 * $step)}] \
    [expr {min([$die xMax], $x1 + 3 * $step)}] [expr {min([$die yMax], $y1 + 3 * $step)}]]
  lassign $region x0 y0 x1 y1
  puts [format "eco route: %d nets to route, %d held, region (%.2f %.2f) to (%.2f %.2f) um" \
    [dict size $changed] [dict size $held] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

  set checked [clock milliseconds]
  set before [eco_markers $start $region $reports/eco_route_check_before.rpt]
  set figures [dict create nets [dict size $changed] held [dict size $held] \
    markers_before [eco_marker_count $before] check_before_minutes [eco_minutes $checked]]
  puts "eco route: [eco_marker_count $before] markers in the region before the ECO"

  # Round one routes every changed net. A later round routes again only the changed nets that new
  # markers name, with an obstruction on the marker's layer over each of those markers, so that they
  # keep clear of the held shape there instead of moving it.
  #
  # The router reads obstructions only when it first reads the design in a session, and later misses
  # any that are made or removed, while it does follow wires and placement. Each round therefore routes
  # in a session of its own (route_round.tcl), and the routed wires are copied back from its database.
  set margin [expr {$dbu / 50}]
  set blockages {}
  set targets [dict keys $changed]
  set input $reports/eco_route_input.odb
  set output $reports/eco_route_output.odb
  set pending $reports/eco_route_check.odb
  set spec $reports/eco_route_round.tcl
  set rounds 4
  for {set round 1} {1} {incr round} {
    set began_round [clock milliseconds]
    write_db $input
    lassign $region x0 y0 x1 y1
    set channel [open $spec w]
    puts $channel [list set targets $targets]
    puts $channel [list set window [list [expr {$x0 - 4 * $step}] [expr {$y0 - 4 * $step}] \
      [expr {$x1 + 4 * $step}] [expr {$y1 + 4 * $step}]]]
    set guards [eco_guard_boxes $guarded [dict filter $changed key {*}$targets] \
      [list [expr {$x0 - 4 * $step}] [expr {$y0 - 4 * $step}] [expr {$x1 + 4 * $step}] [expr {$y1 + 4 * $step}]]]
    puts $channel [list set blockages [concat $guards $blockages]]
    close $channel
    if {[llength $guarded] > 0} {
      puts "eco route round $round: [llength $guards] guards around the held wires of [llength $guarded] nets"
      dict set figures guarded_nets [llength $guarded]
      dict set figures guards [llength $guards]
    }
    set ::env(ECO_ROUND_DB) $input
    set ::env(ECO_ROUND_SPEC) $spec
    set ::env(ECO_ROUND_OUT) $output
    set ::env(ECO_ROUND_DRC) $reports/eco_route_drc_$round.rpt
    set log $reports/eco_route_$round.log
    file delete $output
    if {[catch {exec openroad -exit -no_init -threads [thread_count] $::eco_route_home/route_round.tcl \
        >& $log}] || ![file exists $output]} {
      error "the ECO's detailed route stopped in round $round, see $log"
    }
    set channel [open $log]
    regexp {eco round: (\d+) router markers} [read $channel] - violations
    close $channel

    set routed [odb::dbDatabase_create]
    odb::read_db $routed $output
    set source [[$routed getChip] getBlock]
    foreach name $targets {
      set wire [[$source findNet $name] getWire]
      if {$wire ne "NULL"} {
        eco_copy_wire $wire [dict get $changed $name]
      }
    }
    odb::dbDatabase_destroy $routed
    set route_minutes [eco_minutes $began_round]

    # A route that leaves the region widens it, and the start is checked again on the wider box.
    set wider $region
    foreach name $targets {
      set wire [[dict get $changed $name] getWire]
      if {$wire eq "NULL"} continue
      lassign [eco_wire_extent $wire] u0 v0 u1 v1
      lassign $wider x0 y0 x1 y1
      if {$u0 < $x0 || $v0 < $y0 || $u1 > $x1 || $v1 > $y1} {
        puts "eco route: $name leaves the region"
        set wider [list [expr {min($x0, $u0 - 3 * $step)}] [expr {min($y0, $v0 - 3 * $step)}] \
          [expr {max($x1, $u1 + 3 * $step)}] [expr {max($y1, $v1 + 3 * $step)}]]
      }
    }
    if {$wider ne $region} {
      set region $wider
      set before [eco_markers $start $region $reports/eco_route_check_before.rpt]
      dict set figures markers_before [eco_marker_count $before]
    }

    set checked [clock milliseconds]
    write_db $pending
    set after [eco_markers $pending $region $reports/eco_route_check_$round.rpt]
    set check_minutes [eco_minutes $checked]
    set added [dict create]
    dict for {marker count} $after {
      set was [expr {[dict exists $before $marker] ? [dict get $before $marker] : 0}]
      if {$count > $was} {
        dict set added $marker [expr {$count - $was}]
      }
    }
    dict lappend figures rounds [dict create nets [llength $targets] router_markers $violations \
      markers [eco_marker_count $after] new [eco_marker_count $added] route_minutes $route_minutes \
      check_minutes $check_minutes]
    puts "eco route round $round: [llength $targets] nets routed in $route_minutes min, $violations router\
      markers, [eco_marker_count $after] markers in the region, [eco_marker_count $added] new, check\
      $check_minutes min"
    if {[dict size $added] == 0} break
    if {$round == $rounds} {
      error "the ECO's route added [eco_marker_count $added] markers in $rounds rounds, listed in\
        $reports/eco_route_check_$round.rpt"
    }

    set targets {}
    dict for {marker count} $added {
      puts "eco route: new marker $marker"
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          - u0 v0 u1 v1 layer_name]} {
        error "cannot read the marker $marker"
      }
      set box [list [expr {round($u0 * $dbu) - $margin}] [expr {round($v0 * $dbu) - $margin}] \
        [expr {round($u1 * $dbu) + $margin}] [expr {round($v1 * $dbu) + $margin}]]
      set involved {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
        if {[dict exists $changed $name]} {
          lappend involved $name
        }
      }

      # The check reports some markers on one held net near the edges of its tiles, where a changed
      # net passes. Those go to the changed nets within two pitches of the marker.
      if {[llength $involved] == 0 && ![string match "*inst:*" $marker]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set reach [expr {2 * [$layer getPitch]}]
        lassign $box b0 c0 b1 c1
        dict for {name net} $changed {
          foreach shape [eco_wire_shapes [$net getWire]] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x0 < $b1 + $reach && $x1 > $b0 - $reach && $y0 < $c1 + $reach &&
                $y1 > $c0 - $reach} {
              lappend involved $name
              break
            }
          }
        }
      }
      if {[llength $involved] == 0} {
        error "the new marker $marker lies between held wires or cells, which no route can mend"
      }
      foreach name $involved {
        if {[lsearch -exact $targets $name] < 0} {
          lappend targets $name
        }
      }
      lappend blockages [list $layer_name {*}$box]
    }
    foreach name $targets {
      odb::dbWire_destroy [[dict get $changed $name] getWire]
    }
  }
  file delete $input $output $pending
  dict set figures region $region
  dict set figures markers_after [eco_marker_count $after]
  dict set figures blockages [llength $blockages]

  check_antennas -report_file $reports/eco_route_antennas.rpt
  if {[ant::antenna_violation_count] > 0} {
    error "[ant::antenna_violation_count] antenna violations after the ECO's route"
  }
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "$name has no route after the ECO"
    }
  }
  if {![design_is_routed]} {
    error "some nets have no detailed route after the ECO"
  }
  set moved {}
  dict for {name words} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [eco_wire_words [$net getWire]] ne $words} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] held wires changed in the ECO's route, for example [lrange $moved 0 4]"
  }

  dict set figures minutes [eco_minutes $began]
  puts "eco route: [dict size $changed] nets routed in [llength [dict get $figures rounds]] rounds and\
    [dict get $figures minutes] min, [dict size $held] held wires unchanged, markers in the region\
    [dict get $figures markers_before] before and [dict get $figures markers_after] after"
  return $figures
}
