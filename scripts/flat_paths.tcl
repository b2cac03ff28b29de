# OpenSTA frees the path ends of a query at the next one, so each query is read out at once into
# records of slack, endpoint, start, launching and capturing clock pins and hold buffers.
proc worst_paths {side count args} {
  set records {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [[$path_end vertex] pin]
    set launch ""
    set start ""
    set buffers {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[get_property $pin is_port]} {
        set start [get_full_name $pin]
        break
      }
      if {[get_property $pin is_register_clock]} {
        set launch $pin
        set start [get_full_name [get_cells -of_objects $pin]]
        break
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)hold\d+$} $cell]} {
        dict set buffers $cell 1
      }
    }
    set capture ""
    if {![get_property $end_pin is_port]} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin]] {
        if {[get_property $pin is_register_clock]} {
          set capture $pin
        }
      }
    }
    lappend records [dict create slack [sta::time_sta_ui [$path_end slack]] end [get_full_name $end_pin] \
      start $start launch $launch capture $capture buffers [dict keys $buffers]]
  }
  return $records
}

proc check_slack {label check value} {
  if {$value < 0} {
    fail [format "%s: %s slack %.1f ps" $label $check $value]
  }
}

proc latency_range {pins} {
  set values {}
  foreach pin $pins {
    set latency [clock_latency $pin]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# crossings by class of slice port, both directions
set classes {cull cull_ sv sv_ cfg cfg_ rt rt_ rc rc_ dr dr_ scan scan_}
foreach slice $slices {
  foreach {class prefix} $classes {
    foreach direction {input output} {
      set pins {}
      foreach hier_pin [get_pins $slice/$prefix*] {
        if {[get_property $hier_pin direction] ne $direction} continue
        set port [string range [get_full_name $hier_pin] [string length $slice/] end]
        set leaves [lmap pin [get_pins -quiet -of_objects [get_nets $slice/$port]] {
          expr {[get_property $pin is_hierarchical] ? [continue] : $pin}
        }]
        set constant [llength $leaves]
        foreach pin $leaves {
          if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            set constant 0
          }
        }
        if {!$constant} {
          lappend pins $hier_pin
        }
      }
      if {![llength $pins]} continue

      set label "crossing $slice $class [expr {$direction eq "input" ? "spine to slice" : "slice to spine"}]"
      set hold_paths [worst_paths min 100000 -through $pins]
      set setup_paths [worst_paths max 100000 -through $pins]
      if {![llength $hold_paths] || ![llength $setup_paths]} {
        fail "$label: no timed path through [llength $pins] pins"
        continue
      }
      set buffers {}
      set most 0
      foreach path $hold_paths {
        lappend buffers {*}[dict get $path buffers]
        set most [expr {max($most, [llength [dict get $path buffers]])}]
      }
      set hold [dict get [lindex $hold_paths 0] slack]
      set setup [dict get [lindex $setup_paths 0] slack]
      lappend lines [format "%s: hold %.1f ps, setup %.1f ps, %d endpoints, hold buffers %d, at most %d on a path (worst hold at %s)" \
        $label $hold $setup [llength $hold_paths] [llength [lsort -unique $buffers]] $most [dict get [lindex $hold_paths 0] end]]
      check_slack $label hold $hold
      check_slack $label setup $setup
    }
  }
}

# coarse-cull port against the register that its delays count from
if {$mode eq "func"} {
  set references [array get ::clock_arrival::chosen clk,*]
  if {[llength $references] != 2} {
    fail "coarse-cull: the SDC chose [expr {[llength $references] / 2}] reference registers, not one"
  } else {
    set reference [lindex $references 1]
    set reference_latency [clock_latency $reference]
    lappend lines [format "coarse-cull reference %s: %.1f ps" [get_full_name $reference] $reference_latency]
    set inside [expr {[get_property [get_clocks clk] period] - 650}]
    foreach {direction ports} {
      in {cc_req_valid cc_req_data[*] cc_vrd_ready}
      out {cc_req_ready cc_vrd_valid cc_vrd_data[*]}
    } {
      set label "coarse-cull $direction"
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      set setup_paths [worst_paths max 100000 $option [get_ports $ports]]
      set hold_paths [worst_paths min 100000 $option [get_ports $ports]]
      if {![llength $setup_paths] || ![llength $hold_paths]} {
        fail "$label: no timed path"
        continue
      }
      set flops {}
      foreach path [concat $setup_paths $hold_paths] {
        set pin [dict get $path [expr {$direction eq "in" ? "capture" : "launch"}]]
        if {$pin ne ""} {
          dict set flops [get_full_name $pin] $pin
        }
      }
      set range [latency_range [dict values $flops]]
      if {$range eq ""} {
        fail "$label: no clocked flop on the port paths"
        continue
      }
      lassign $range count earliest mean latest
      set worst [lindex $setup_paths 0]
      set setup [dict get $worst slack]
      set hold [dict get [lindex $hold_paths 0] slack]
      lappend lines [format "%s: %d flops at %.1f to %.1f ps, offset %+.1f to %+.1f ps, mean %+.1f ps; setup slack %.1f ps of the %.0f ps inside (%s to %s); hold %.1f ps" \
        $label $count $earliest $latest [expr {$earliest - $reference_latency}] [expr {$latest - $reference_latency}] \
        [expr {$mean - $reference_latency}] $setup $inside [dict get $worst start] [dict get $worst end] $hold]
      check_slack $label setup $setup
      check_slack $label hold $hold
    }
  }
}

# SRAMs against the flops that launch into them and capture from them
set rams [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set rams [lsort [lmap ram $rams {
  expr {[get_property $ram ref_name] in $sram_masters ? [get_full_name $ram] : [continue]}
}]]
if {[llength $rams] != 5 * [llength $slices]} {
  fail "[llength $rams] SRAMs found, not [expr {5 * [llength $slices]}]"
}
foreach ram $rams {
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $ram]] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  set ram_latency [expr {$clock_pin eq "" ? "" : [clock_latency $clock_pin]}]
  if {$ram_latency eq ""} {
    fail "sram $ram: clock pin not clocked"
    continue
  }
  foreach direction {inputs outputs} {
    set label "sram $ram $direction"
    set option [expr {$direction eq "inputs" ? "-to" : "-from"}]
    set objects [expr {$direction eq "inputs" ? $inputs : $clock_pin}]
    set hold_paths [worst_paths min 100000 $option $objects]
    set setup_paths [worst_paths max 100000 $option $objects]
    if {![llength $hold_paths] || ![llength $setup_paths]} {
      fail "$label: no timed path"
      continue
    }
    set flops {}
    foreach path [concat $hold_paths $setup_paths] {
      set pin [dict get $path [expr {$direction eq "inputs" ? "launch" : "capture"}]]
      if {$pin ne "" && $pin ne $clock_pin} {
        dict set flops [get_full_name $pin] $pin
      }
    }
    set range [latency_range [dict values $flops]]
    if {$range eq ""} {
      fail "$label: no clocked flop on its paths"
      continue
    }
    lassign $range count earliest mean latest
    set hold [dict get [lindex $hold_paths 0] slack]
    set setup [dict get [lindex $setup_paths 0] slack]
    lappend lines [format "%s: clock %.1f ps, %d flops at %.1f to %.1f ps, mean offset %+.1f ps; hold %.1f ps, setup %.1f ps" \
      $label $ram_latency $count $earliest $latest [expr {$mean - $ram_latency}] $hold $setup]
    check_slack $label hold $hold
    check_slack $label setup $setup
  }
}

# pipeline steps, worst over the four slices, at SS in func
proc registers_named {patterns} {
  set found {}
  foreach cell $::register_cells {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc pipeline_step {pipeline step from to} {
  set label "path $pipeline $step"
  set arguments {}
  foreach {option patterns} [list -from $from -to $to] {
    if {![llength $patterns]} continue
    if {[lindex $patterns 0] eq "ports"} {
      set objects [get_ports [lrange $patterns 1 end]]
    } else {
      set objects [registers_named $patterns]
    }
    if {![llength $objects]} {
      fail "$label: nothing matches $patterns"
      return
    }
    lappend arguments $option $objects
  }
  set paths [worst_paths max 1 {*}$arguments]
  if {![llength $paths]} {
    fail "$label: no timed path"
    return
  }
  set worst [lindex $paths 0]
  set slack [dict get $worst slack]
  lappend ::lines [format "%s: setup %.1f ps, %s to %s" $label $slack [dict get $worst start] [dict get $worst end]]
  check_slack $label setup $slack
}

if {$mode eq "func" && $corner eq "SS"} {
  set register_cells [all_registers -cells]
  set lane {u_slice?/g_lane*.u_cull_lane/bound* u_slice?/g_lane*.u_cull_lane/testable*}
  set banks {u_slice?/u_bank?/u_ram}
  set counter u_slice?/u_sample_count

  pipeline_step cull "port to E0" {ports cc_req_valid cc_req_data[*]} {}
  pipeline_step cull "E0 to E1" {u_cull_fanout/cull_*} {u_slice?/request_*}
  pipeline_step cull "E1 to E2" {u_slice?/request_* u_slice?/u_cull_in/fifo*} [concat $banks u_slice?/u_cull_in/pass_*]
  pipeline_step cull "E2 to E3 bank read" $banks [concat $lane u_slice?/u_slice_verdict/test_*]
  pipeline_step cull "E2 to E3 pass register" {u_slice?/u_cull_in/pass_*} [concat $lane u_slice?/u_slice_verdict/test_*]
  pipeline_step cull "E3 to E4" [concat $lane u_slice?/u_slice_verdict/test_*] {u_slice?/u_slice_verdict/sv_*}
  pipeline_step cull "E4 to E5" {u_slice?/u_slice_verdict/sv_*} {u_cull_merge/slice?_verdict*}
  pipeline_step cull "E5 to E6" {u_cull_merge/*} {u_cull_merge/cc_vrd_* u_cull_merge/skid_*}
  pipeline_step cull "E6 to port" {} {ports cc_vrd_valid cc_vrd_data[*]}

  pipeline_step counter "C0 to read port" [list $counter/mask_* $counter/readout* $counter/pending*] $counter/u_qcnt/u_rf
  pipeline_step counter "C1 read to C2" $counter/u_qcnt/u_rf $counter/add_operand*
  pipeline_step counter "C3 bypass to C2" $counter/write_count* $counter/add_operand*
  pipeline_step counter "C2 add to C3" [list $counter/add_* $counter/write_count*] $counter/write_count*
  pipeline_step counter "C3 to write port" $counter/write_* $counter/u_qcnt/u_rf
}
