read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# every RVT cell that has an SLVT twin turned SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}

# two buffers ahead of every scan flop's data input, named as the hold repair names its buffers
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
set added 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  foreach step {1 2} {
    incr index
    while {[$block findInst hold$index] ne "NULL" || [$block findNet hold_net$index] ne "NULL"} {
      incr index
    }
    set hold [odb::dbInst_create $block $buffer hold$index]
    set hold_net [odb::dbNet_create $block hold_net$index]
    $pin disconnect
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $hold_net
    $pin connect $hold_net
    set net $hold_net
    incr added
  }
}
puts "$swapped cells turned SLVT, $added buffers named hold added"

write_db $::env(FAULT_DATABASE)
