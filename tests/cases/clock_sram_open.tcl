read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]

# the first bank's clock pin left open, as if its clock buffer had been removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  puts "[$inst getName]/clk disconnected from [[$pin getNet] getName]"
  $pin disconnect
  break
}

write_db $::env(FAULT_DATABASE)
