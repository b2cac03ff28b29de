# both levels linked flat at one corner, each slice instance with the slice's own parasitics
set corner $::env(MEASURE_CORNER)
if {$corner ni {SS FF}} {
  error "MEASURE_CORNER is $corner, not SS or FF"
}

# the kit's cell tables and the macros' one typical view
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {L R SL} {
  foreach group [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                      INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                      OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
                      SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
    read_liberty $liberty/asap7sc7p5t_$group
  }
}
set sram_masters {fakeram_256x64 fakeregfile_64x64}
foreach macro $sram_masters {
  read_liberty $liberty/$macro.lib
}

read_verilog $::env(MEASURE_SLICE_NETLIST)
read_verilog $::env(MEASURE_CLUSTER_NETLIST)
link_design ocu_cluster

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == ocu_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "the top holds [llength $slices] slice instances, not 4"
}

read_spef $::env(MEASURE_CLUSTER_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(MEASURE_SLICE_SPEF)
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# Every driver that has a load must carry parasitics. Tie cells and unread ports are left out: the
# placement estimate names the tie nets after their cells, which the SPEF reader takes for pins.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
      if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} continue
      lappend missing $name
      continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend missing $name
  }
  return $missing
}

# A level has its clock tree once buffers stand between its clock pin and the sinks.
proc clock_sinks {net_name} {
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr count
    }
  }
  return $count
}

set untreed {}
foreach net [list clk {*}[lmap slice $slices {string cat $slice /clk}]] {
  set sinks [clock_sinks $net]
  if {$sinks > 8} {
    lappend untreed "$net drives $sinks sinks"
  }
}
set trees_built [expr {[llength $untreed] == 0}]

# latency of a pin's rising clock edge in ps, midway between early and late, or empty
proc clock_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

proc source_notes {} {
  set notes {}
  foreach variable {MEASURE_SLICE_NOTES MEASURE_CLUSTER_NOTES} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set file [open $::env($variable)]
      lappend notes {*}[split [string trim [read $file]] \n]
      close $file
    }
  }
  return $notes
}
