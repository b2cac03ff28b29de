set corners ss
source flow/libraries.tcl
read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]

# A net named like an instance makes the SPEF reader take the net's inner nodes for that
# instance's pins, so such nets get a suffix in this copy.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 1
  while {[$block findNet ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
}

# taps and fill have no timing model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MEASURE_NETLIST)

# extracted parasitics once routed, else estimated from placement; ASAP7 has one RC set for every
# corner, so one file serves both
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(MEASURE_SPEF)
  set parasitics "extracted from the routed layout"
} else {
  estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
  set parasitics "estimated from placement, not extracted"
}

# a level has a clock tree once buffers stand between its clock port and its sinks
set clock_net [[$block findBTerm clk] getNet]
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr sinks
  }
}
set tree [expr {$sinks <= 8 ? "built" : "not built, the clock port drives $sinks sinks"}]

set source [open $::env(MEASURE_SOURCE) w]
puts $source "[$block getName]: database $::env(MEASURE_DATABASE)"
puts $source "[$block getName]: parasitics $parasitics"
puts $source "[$block getName]: clock tree $tree"
close $source
