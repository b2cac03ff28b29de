source flow/libraries.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/5_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every name in the SDC matches an object
utl::teeStringBegin
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint is constrained
source $platform/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend failures "constraints: $message"
  }
}

# macros lie inside the core, on the manufacturing grid, fixed, and clear of each other and their halos
set halo [expr {round(2.0 * $dbu)}]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      lappend failures "macro $name overlaps [$other getName] or its halo"
    }
  }
}

# every supply pin of every instance is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
    }
  }
}

# the grid's own shapes are connected, with the cells left out because they are not legal yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "grid $net is not connected: $connected"
  }
}

# every macro supply pin has a via of its net on one of its shapes
foreach inst $macros {
  lassign [$inst getOrigin] origin_x origin_y
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend failures "macro [$inst getName] is placed [$inst getOrient], not R0 or MY"
    continue
  }
  set mirror [expr {$orientation eq "MY" ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x1 [expr {$origin_x + $mirror * [$geometry xMin]}]
        set x2 [expr {$origin_x + $mirror * [$geometry xMax]}]
        lappend shapes [list [[$geometry getTechLayer] getName] [expr {min($x1, $x2)}] [expr {$origin_y + [$geometry yMin]}] \
                          [expr {max($x1, $x2)}] [expr {$origin_y + [$geometry yMax]}]]
      }
    }
    set landed 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        foreach shape $shapes {
          lassign $shape layer left bottom_y right top_y
          if {$layer eq $bottom && [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top_y && [$box yMax] > $bottom_y} {
            set landed 1
            break
          }
        }
        if {$landed} break
      }
      if {$landed} break
    }
    if {!$landed} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow check failures"
}
puts "CI flow checks passed: constraints, macros and supplies of $design"
