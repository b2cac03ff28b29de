read_db $::env(CHECK_SLICE)

# the west column's north bank turned R0, so its pins face away from the channel
set bank [[ord::get_db_block] findInst u_bank0/u_ram]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED
puts "[$bank getName] is now [$bank getOrient]"

write_db $::env(FAULT_DATABASE)
