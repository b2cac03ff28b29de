# Static drop of one rail of the top by layer: the grid is solved once as built and then again with
# the listed layers made nearly ideal, so that the differences show where the drop is lost. This is a
# flow analysis for designing the grid, not the sign-off figure.
#
# IR_DATABASE  database with the grid (3_pdn.odb before placement, final.odb after routing)
# IR_NET       VDD or VSS
# IR_IDEAL     layers and cuts given 1e-4 ohm (empty: the grid as built)
# IR_SLICE_MW  power of each slice instance, spread by the solver over its supply pins
# IR_SPINE_MW  power of the spine's cells, shared out by cell area (0 before placement)
# IR_OUT       result file, one line
set database $::env(IR_DATABASE)
set net_name $::env(IR_NET)
set ideal $::env(IR_IDEAL)
set slice_w [expr {$::env(IR_SLICE_MW) * 1e-3}]
set spine_w [expr {$::env(IR_SPINE_MW) * 1e-3}]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances in ohms from the sign-off command's IR runs (its layer table), since the
# platform's technology file gives none above M6 and none at all to the cuts.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  if {[lsearch -exact $ideal $layer] >= 0} { set value 1e-4 }
  [$tech findLayer $layer] setResistance $value
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# slices by instance, spine cells by area
set spine_area 0.0
set spine_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ocu_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] $slice_w
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set spine_area [expr {$spine_area + $area}]
    lappend spine_cells $inst $area
  }
}
if {$spine_w > 0 && $spine_area > 0} {
  foreach {inst area} $spine_cells {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$spine_w * $area / $spine_area}]
  }
}

# The supply points of the die plan: one pad of 16 um every 40 um for each rail, each pad five points
# of 1.6 um, 4 um apart along the M9 strap under it. VDD pads at x = 8.48 + 40k um, VSS pads at
# x = 26.08 + 40k um, both at y = 14 + 40j um.
set net [$block findNet $net_name]
set x0 [expr {$net_name eq "VDD" ? 8.48 : 26.08}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set points 0
for {set x $x0} {$x * $dbu < [$die xMax]} {set x [expr {$x + 40.0}]} {
  for {set y 14.0} {$y * $dbu < [$die yMax]} {set y [expr {$y + 40.0}]} {
    foreach dy {-8 -4 0 4 8} {
      set cx [expr {round($x * $dbu)}]
      set cy [expr {round(($y + $dy) * $dbu)}]
      set half [expr {round(0.8 * $dbu)}]
      odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
      incr points
    }
  }
}
$pin setPlacementStatus FIRM

set log [file rootname $::env(IR_OUT)].log
analyze_power_grid -net $net_name -voltage_file [file rootname $::env(IR_OUT)].voltage.csv
# the worst instance terminal from the voltage file
set worst_v [expr {$net_name eq "VDD" ? 1e9 : -1e9}]
set worst ""
set f [open [file rootname $::env(IR_OUT)].voltage.csv]
gets $f
while {[gets $f line] >= 0} {
  lassign [split $line ,] inst term layer x y v
  if {($net_name eq "VDD" && $v < $worst_v) || ($net_name eq "VSS" && $v > $worst_v)} {
    set worst_v $v
    set worst "$inst ($x, $y)"
  }
}
close $f
set drop [expr {$net_name eq "VDD" ? 0.7 - $worst_v : $worst_v}]
set out [open $::env(IR_OUT) w]
puts $out [format "IR %s ideal {%s}: %.2f mV, %.3f %% at %s; %d supply points" \
  $net_name $ideal [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] $worst $points]

# straps and via cuts of the rail by layer
if {$ideal eq ""} {
  set straps [dict create]
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $straps $layer]} {
          dict set straps $layer 0.0
        }
        dict set straps $layer [expr {[dict get $straps $layer] + max([$box getDX], [$box getDY]) / double($dbu)}]
      }
    }
  }
  foreach layer {M5 M6 M7 M8 M9} {
    if {[dict exists $straps $layer]} {
      puts $out [format "  %s straps %.0f um" $layer [dict get $straps $layer]]
    }
  }
  foreach layer {V5 V6 V7 V8} {
    if {[dict exists $cuts $layer]} {
      puts $out [format "  %s cuts %d" $layer [dict get $cuts $layer]]
    }
  }
}
close $out
