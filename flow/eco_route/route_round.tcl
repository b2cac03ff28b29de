source [file join [file dirname [file normalize [info script]]] route.tcl]

read_db $::env(ECO_ROUND_DB)
set top_layer [lindex [split $::env(FLOW_LAYERS) -] 1]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock M4-$top_layer

# targets, window and blockages of this round
source $::env(ECO_ROUND_SPEC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Every other net loses its guides and its wire, so that the router routes nothing else. Near the
# changed region its wire first becomes obstructions, one for each rectangle of its merged shapes,
# patches included.
lassign $window wx0 wy0 wx1 wy1
set held 0
set obstructions 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $targets [$net getName]] >= 0} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr held
  set extent [eco_wire_extent $wire]
  lassign $extent x0 y0 x1 y1
  if {$extent ne "" && $x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
    foreach shape [eco_merged_shapes [eco_wire_shapes $wire]] {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr obstructions
      }
    }
  }
  odb::dbWire_destroy $wire
}
foreach blockage $blockages {
  lassign $blockage layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
puts "eco round: [llength $targets] nets to route, $held held as $obstructions obstructions,\
  [llength $blockages] blockages"

detailed_route -output_drc $::env(ECO_ROUND_DRC) -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
puts "eco round: [drt::detailed_route_num_drvs] router markers"

# only the routed nets are read from this database
write_db $::env(ECO_ROUND_OUT)
