source flow/libraries.tcl
read_db $::env(SCAN_DATABASE)

# the first two scan flops trade scan inputs, which breaks every chain through them
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
lassign $flops first second
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
if {$first_net eq $second_net} {
  error "[$first getName] and [$second getName] share a scan input net"
}
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "scan inputs of [$first getName] and [$second getName] swapped"

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_NETLIST)
