# The spine's boundary registers of each slice: the registers that drive a slice input or that a
# slice output drives, through buffers and inverters only, other than scan and clock. A register that
# serves one slice only is listed in boundary with that slice's number, and pin_sum holds the sum
# and count of the positions of the slice pins that it serves.
proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc drivers_of {net depth} {
  if {$net eq "NULL" || $depth > 8} { return {} }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[passes_through $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[drivers_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
proc loads_of {net depth} {
  if {$net eq "NULL" || $depth > 8} { return {} }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set owners [dict create]
set pin_sum [dict create]
foreach k {0 1 2 3} {
  foreach iterm [[$block findInst u_slice$k] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk" || [string match scan_* $name] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set registers [drivers_of [$iterm getNet] 0]
    } elseif {[$iterm isOutputSignal]} {
      set registers [loads_of [$iterm getNet] 0]
    } else {
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach register $registers {
      dict set owners $register $k 1
      if {[dict exists $pin_sum $register]} {
        lassign [dict get $pin_sum $register] sx sy count
      } else {
        lassign {0 0 0} sx sy count
      }
      dict set pin_sum $register [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$count + 1}]]
    }
  }
}
set boundary [dict create]
dict for {name slices} $owners {
  if {[dict size $slices] == 1} {
    dict set boundary $name [lindex [dict keys $slices] 0]
  }
}
puts "boundary: [dict size $boundary] registers belong to one slice, [expr {[dict size $owners] - [dict size $boundary]}] to several"

