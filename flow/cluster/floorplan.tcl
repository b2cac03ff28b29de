source flow/libraries.tcl

set build $::env(FLOW_BUILD)/ocu_cluster
read_verilog $build/synth.v
link_design ocu_cluster

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [$db findMaster ocu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# die: two slice columns around the spine, a strip outboard of each for the depth-result ports
set margin 1.08
set strip 6.0
set spine 24.0
set halo 1.0
set slice_gap 10.0
set width_step 0.144
set height_step 0.27

# slices sit on the M4 and M6 tracks (0.192 um) so their pins stay on the top's tracks
set track_step 0.192
set south_y [expr {ceil(($margin + $halo) / $track_step) * $track_step}]
set north_y [expr {ceil(($south_y + $slice_height + $slice_gap) / $track_step) * $track_step}]
set height [expr {ceil(($north_y + $slice_height + $halo + $margin) / $height_step) * $height_step}]
set width [expr {ceil((2 * ($margin + $strip + $slice_width) + $spine) / $width_step) * $width_step}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, column gap %.3f um" \
  $width $height $slice_width $slice_height [expr {$north_y - $south_y - $slice_height}]]

# slices: 0 north-west and 1 south-west mirrored, 2 north-east and 3 south-east as drawn
set grid_x 0.432
set west_x [expr {ceil(($margin + $strip) / $grid_x) * $grid_x}]
set east_x [expr {floor(($width - $margin - $strip - $slice_width) / $grid_x) * $grid_x}]
foreach {index x y orientation} [list 0 $west_x $north_y MY 1 $west_x $south_y MY \
                                      2 $east_x $north_y R0 3 $east_x $south_y R0] {
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} {
    error "slice u_slice$index not found"
  }
  place_macro -macro_name u_slice$index -location [list $x $y] -orientation $orientation
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# north end of the spine: request, verdict, clock on the centre line, command and front-end links
set mid_x [expr {$width / 2.0}]
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {round(($mid_x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.192} -force_to_die_boundary

set slot 0.12
set gap 0.5
set west_groups {
  {cc_vrd_valid cc_vrd_ready cc_vrd_data[*]}
  {cc_req_valid cc_req_ready cc_req_data[*]}
}
set east_groups {
  {rst_n cluster_id[*]}
  {cmd_valid cmd_ready cmd_data[*]}
  {fe_valid fe_ready fe_data[*]}
}
set right [expr {$clock_x - $gap}]
foreach group $west_groups {
  set names [get_ports $group]
  set left [expr {$right - [llength $names] * $slot}]
  set_io_pin_constraint -pin_names $names -region top:$left-$right
  set_io_pin_constraint -group -order -pin_names $names
  set right [expr {$left - $gap}]
}
set left [expr {$clock_x + $gap}]
foreach group $east_groups {
  set names [get_ports $group]
  set right [expr {$left + [llength $names] * $slot}]
  set_io_pin_constraint -pin_names $names -region top:$left-$right
  set_io_pin_constraint -group -order -pin_names $names
  set left [expr {$right + $gap}]
}

# south end of the spine: query results and scan
set names [get_ports {qr_valid qr_ready qr_data[*] scan_en scan_in[*] scan_out[*]}]
set span [expr {[llength $names] * $slot}]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$mid_x - $span / 2.0}]-[expr {$mid_x + $span / 2.0}]
set_io_pin_constraint -group -order -pin_names $names

# each depth-result link faces the depth-result pins of its slice, west for 0 and 1, east for 2 and 3
set low 1e9
set high -1e9
foreach mterm [$slice_master getMTerms] {
  if {[string match dr_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
  }
}
foreach {index edge y} [list 0 left $north_y 1 left $south_y 2 right $north_y 3 right $south_y] {
  set names [get_ports [list dr${index}_valid dr${index}_ready dr${index}_data[*]]]
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$y + $low}]-[expr {$y + $high}]
  set_io_pin_constraint -group -order -pin_names $names
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
