source flow/libraries.tcl

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)/$design
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops grouped by module, and any other register type stops the swap
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(S?L|R)$} $master -> size flavour]} {
    dict lappend flops [file dirname [$inst getName]] [list $inst $size $flavour]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master]} {
    error "[$inst getName] is a $master, which has no scan equivalent here"
  }
}

# SDFH has two pins more than DFFHQN, so each flop is rebuilt under its own name and nets. Its scan
# input is tied low, one tie cell for 16 flops of a module, until the chains are stitched.
set swapped 0
set ties 0
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_fanout 16
dict for {module members} $flops {
  set count 0
  foreach member $members {
    lassign $member inst size flavour
    if {$count % $tie_fanout == 0} {
      set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
      set tie_net [odb::dbNet_create $block scan_tie_$ties]
      [$tie findITerm L] connect $tie_net
      incr ties
    }
    incr count

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    incr swapped
  }
}
puts "scan swap: $swapped flops to SDFH, $ties tie cells on their scan inputs"

# new cells join the supplies
global_connect

write_db $build/4_scan.odb
