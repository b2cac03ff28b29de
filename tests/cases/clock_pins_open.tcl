read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]

# the first bank's clock pin and the first scan flop's clock pin left open, as if their clock
# buffers had been removed
foreach master {fakeram_256x64 SDFHx1_ASAP7_75t_L} pin {clk CLK} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    puts "[$inst getName]/$pin disconnected from [[$iterm getNet] getName]"
    $iterm disconnect
    break
  }
}

write_db $::env(FAULT_DATABASE)
