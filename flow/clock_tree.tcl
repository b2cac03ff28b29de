# arrival of a rising clock edge at a pin in ps, midway between early and late as the sign-off
# measures it
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

# a clock gate's clock input, or a buffer's only input
proc input_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "direction==input"]
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach pin $pins {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        return $pin
      }
    }
  }
  return $pins
}

# tree buffers and clock gates that drive something, and register or macro clock pins, on a clock
# net; a clock gate counts as a buffer, so that the registers behind it are balanced with the rest
proc clock_loads {net} {
  set buffers {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [$pin instance]
    set gate [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"}]
    if {[string match BUF* [get_property $cell ref_name]] || $gate} {
      if {[get_pins -quiet -of_objects [output_net $cell] -filter "direction==input"] ne ""} {
        lappend buffers $cell
      }
    } elseif {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  return [list $buffers $sinks]
}

proc clock_nets {cell} {
  set net [output_net $cell]
  set nets [list $net]
  foreach buffer [lindex [clock_loads $net] 0] {
    lappend nets {*}[clock_nets $buffer]
  }
  return $nets
}

# delay that a buffer's subtree still needs so that no sink group below it passes the target:
# the least of its own sinks' shortfall (on their mean) and its children's
proc subtree_need {cell target needs_name} {
  upvar $needs_name needs
  lassign [clock_loads [output_net $cell]] buffers sinks
  set need 1e9
  if {[llength $sinks]} {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [clock_arrival $sink ss]}]
    }
    set need [expr {$target - $sum / [llength $sinks]}]
  }
  foreach buffer $buffers {
    set need [expr {min($need, [subtree_need $buffer $target needs])}]
  }
  dict set needs [get_full_name $cell] $need
  return $need
}

# a chain of pad buffers ahead of a cell's input, placed at the cell
proc pad_input {cell count} {
  set pin [input_pin $cell]
  set location [[sta::sta_to_db_inst $cell] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name clkpad -net_name clknet_pad
  }
  incr ::clock_pads $count
}

# pads from the root down. A pad ahead of a buffer with a subtree delays every branch below, so it
# goes in only where a whole step fits. A pad ahead of a leaf buffer adds about a fifth more than
# the step, and is rounded.
proc pad_subtree {cell needs above step} {
  lassign [clock_loads [output_net $cell]] buffers sinks
  set pad [expr {[dict get $needs [get_full_name $cell]] - $above}]
  if {[llength $buffers]} {
    set count [expr {int(floor($pad / $step))}]
  } else {
    set count [expr {int(floor($pad / (1.2 * $step) + 0.5))}]
  }
  if {$count > 0} {
    pad_input $cell $count
    set above [expr {$above + $count * $step}]
  }
  foreach buffer $buffers {
    pad_subtree $buffer $needs $above $step
  }
}
