source flow/libraries.tcl

set build $::env(FLOW_BUILD)/ocu_slice
read_verilog $build/synth.v
link_design ocu_slice

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
set cell_area 0.0
set flops 0
set banks {}
set register_file {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    fakeram_256x64 { lappend banks $inst; continue }
    fakeregfile_64x64 { lappend register_file $inst; continue }
    DFFHQN* { incr flops }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $banks] != 4 || [llength $register_file] != 1} {
  error "expected four banks and one register file, found [llength $banks] and [llength $register_file]"
}
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {([$scan getWidth] - [$plain getWidth]) * [$scan getHeight] / double($dbu * $dbu)}]
set scan_area [expr {$cell_area + $flops * $scan_growth}]

# macros and halos
set halo 2.0
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set register_file [lindex $register_file 0]
set register_file_width [expr {[[$register_file getMaster] getWidth] / double($dbu)}]
set register_file_height [expr {[[$register_file getMaster] getHeight] / double($dbu)}]
set macro_area [expr {4 * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo) \
                      + ($register_file_width + 2 * $halo) * ($register_file_height + 2 * $halo)}]

# The outline was sized at RTL freeze for 52% (1.4 : 1, width on the M1 and M5 pitches, height on
# rows) and is held since, because the outline goal and the top floorplan rest on it. Later repairs
# of the RTL fill it a little further.
set margin 1.08
set width 76.464
set height 106.920
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set free_area [expr {($core_right - $core_left) * $core_height - $macro_area}]
puts [format "floorplan: %d cells, %d flops, %.1f um2 after the scan swap, die %.3f x %.3f um, utilization %.1f%%" \
  [llength [$block getInsts]] $flops $scan_area $width $height [expr {100.0 * $scan_area / $free_area}]]

# split of the logic east and west of the banks
set east_units {u_dr_in u_sample_count u_summary_update}
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $east_units [lindex [split [$inst getName] /] 0]] < 0} continue
  set east_area [expr {$east_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$east_area == 0.0} {
  error "no cells found under $east_units"
}
set west_area [expr {$cell_area - $east_area}]

# macros snap to 2.16 um in y, which keeps rows and their M4 pins on track, and to 0.432 um in x for
# the sites and the M1, M3 and M5 tracks
set grid_y 2.16
set grid_x 0.432
set channel 14.0
set block_width [expr {2 * $bank_width + $channel}]
set register_file_strip [expr {$register_file_width + 2 * $halo}]
set beside [expr {$core_right - $core_left - $block_width - 2 * $halo - $register_file_strip}]
set west_width [expr {$beside * $west_area / ($west_area + $east_area)}]
set west_x [expr {round(($core_left + $halo + $west_width) / $grid_x) * $grid_x}]
set east_x [expr {round(($west_x + $bank_width + $channel) / $grid_x) * $grid_x}]
set column_height [expr {2 * $bank_height + 2 * $halo}]
if {$column_height > $core_height - 2 * $halo} {
  error "the bank columns ($column_height um) do not fit the core height ($core_height um)"
}
set south_y [expr {round(($core_bottom + ($core_height - $column_height) / 2.0) / $grid_y) * $grid_y}]
set north_y [expr {$south_y + $bank_height + 2 * $halo}]
puts [format "floorplan: west of the banks %.1f um2 of cells in %.1f um, east %.1f um2 in %.1f um beside the register file" \
  $west_area $west_width $east_area [expr {$beside - $west_width}]]

# banks by data flow: bank {ly[0], lx[1]}, lx[1] picks the column, ly[0] the row
foreach bank $banks {
  if {![regexp {u_bank(\d)} [$bank getName] -> index]} {
    error "bank [$bank getName] has no index in its name"
  }
  set column [expr {$index & 1}]
  set row [expr {$index >> 1}]
  set x [expr {$column ? $east_x : $west_x}]
  set y [expr {$row ? $south_y : $north_y}]
  set orientation [expr {$column ? "R0" : "MY"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# counter register file on the east edge level with the southern banks, pins facing west to the sample counter
set register_file_x [expr {floor(($core_right - $register_file_width) / $grid_x) * $grid_x}]
set register_file_y $south_y
if {$register_file_x - $halo < $east_x + $bank_width + $halo} {
  error "the register file does not fit east of the banks"
}
place_macro -macro_name [$register_file getName] -location [list $register_file_x $register_file_y] -orientation R0

# rows around the macros and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# the channel holds bank and lane registers and both columns' pins, so half its area stays free for routing
set channel_left [expr {$west_x + $bank_width + $halo}]
set channel_right [expr {$east_x - $halo}]
create_blockage -region [list $channel_left $south_y $channel_right [expr {$north_y + $bank_height}]] -max_density 50

# pins
set mid_y [expr {$height / 2.0}]
set m4_pitch 0.048
set m4_offset 0.012
set clock_y [expr {round(($mid_y - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.192 0.024} -force_to_die_boundary

# spine-side interfaces from north to south, with clk between sv_ and cfg_
set slot 0.384
set north_groups {
  {cull_valid cull_data[*] cull_credit}
  {sv_valid sv_data[*]}
}
set south_groups {
  {cfg_epoch[*]}
  {rt_valid rt_slot[*]}
  {rc_valid rc_count[*]}
  {rst_n slice_id[*] cluster_id[*]}
  {scan_en scan_in[*] scan_out[*]}
}
set gap 1.0
set top [expr {$clock_y + $gap}]
foreach group [lreverse $north_groups] {
  set names [get_ports $group]
  set bottom $top
  set top [expr {$bottom + [llength $names] * $slot}]
  set_io_pin_constraint -pin_names $names -region left:$bottom-$top
  set_io_pin_constraint -group -order -pin_names $names
  set top [expr {$top + $gap}]
}
set bottom [expr {$clock_y - $gap}]
foreach group $south_groups {
  set names [get_ports $group]
  set top $bottom
  set bottom [expr {$top - [llength $names] * $slot}]
  set_io_pin_constraint -pin_names $names -region left:$bottom-$top
  set_io_pin_constraint -group -order -pin_names $names
  set bottom [expr {$bottom - $gap}]
}

# depth-result link on the east edge, north of the register file
set names [get_ports {dr_valid dr_ready dr_data[*]}]
set span [expr {[llength $names] * $slot}]
set dr_low [expr {$register_file_y + $register_file_height + $halo}]
set dr_center [expr {($dr_low + $core_top) / 2.0}]
set_io_pin_constraint -pin_names $names -region right:[expr {max($dr_low, $dr_center - $span / 2.0)}]-[expr {$dr_center + $span / 2.0}]
set_io_pin_constraint -group -order -pin_names $names

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 4 -min_distance_in_tracks

write_db $build/2_floorplan.odb
