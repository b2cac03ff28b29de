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
