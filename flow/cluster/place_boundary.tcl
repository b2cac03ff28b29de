# Boundary registers that global placement put beside another slice, or outside the spine, are moved
# level with the slice pins that they serve before legalisation, so that each one hangs on its own
# slice's clock branch. The placer pulls some of them toward the logic that they feed (slice 0's
# retire-queue registers stood beside slice 1 in the first full pass), which left them on the
# spine's north or south tap, about 15 ps off their slice's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/cluster/boundary.tcl

set west_edge [[[$block findInst u_slice0] getBBox] xMax]
set east_edge [[[$block findInst u_slice2] getBBox] xMin]
set reach [expr {round(5.0 * $dbu)}]
set inset [expr {round(3.0 * $dbu)}]

set moved [dict create 0 0 1 0 2 0 3 0]
set outboard 0
dict for {name k} $boundary {
  lassign [dict get $pin_sum $name] sx sy count
  set px [expr {$sx / $count}]
  set py [expr {$sy / $count}]

  # registers of the outboard depth-result pins stay in the strips, on the gap taps
  if {abs($px - $west_edge) > $reach && abs($px - $east_edge) > $reach} {
    incr outboard
    continue
  }

  set inst [$block findInst $name]
  set slice_box [[$block findInst u_slice$k] getBBox]
  lassign [$inst getLocation] x y
  set level [expr {$y >= [$slice_box yMin] - $reach && $y <= [$slice_box yMax] + $reach}]
  set inside [expr {$x >= $west_edge && $x <= $east_edge}]
  if {$level && $inside} continue

  set target_x [expr {abs($px - $west_edge) <= $reach ? $west_edge + $inset : $east_edge - $inset - [[$inst getMaster] getWidth]}]
  $inst setLocation $target_x [expr {round($py)}]
  dict incr moved $k
}
dict for {k count} $moved {
  puts "boundary: $count registers of slice $k moved level with its pins"
}
puts "boundary: $outboard registers of outboard pins left in the strips"

# A port that feeds a slice pin straight (the slices' scan inputs) gets a BUFx4f port buffer and a
# repeater beside the pin when the two are 40 um apart or more.
# Run R8's BUFx2 port buffers drove up to 146 um of wire to the slice pins, with 347 ps of slew at the
# pin, and the first of the slice's hold buffers behind scan_in then took 179 ps, so that the path to
# the scan flop missed setup flat by 4.3 ps in the functional mode.
set repeater_master BUFx4f_ASAP7_75t_L
set repeated 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [passes_through [$iterm getInst]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} continue
  set net ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  lassign [$load getAvgXY] found pin_x pin_y
  if {!$found} {
    error "slice pin [[$load getInst] getName]/[[$load getMTerm] getName] has no shape"
  }
  lassign [$port_buffer getLocation] buffer_x buffer_y
  if {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) < 40.0 * $dbu} continue
  set width [[[ord::get_db] findMaster $repeater_master] getWidth]
  set x [expr {abs($pin_x - $west_edge) < abs($pin_x - $east_edge) ? $west_edge + $inset : $east_edge - $inset - $width}]
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  replace_cell [get_cells [$port_buffer getName]] $repeater_master
  estimate_parasitics -placement
  insert_buffer -buffer_cell $repeater_master -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name slice_input_$repeated
  incr repeated
}
puts "boundary: $repeated slice inputs repeated beside their pins"
