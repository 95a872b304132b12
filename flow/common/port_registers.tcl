# Registers at the ports, shared by the closure ECO's clock repair and the clock study

proc passes_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
# Registers that a net reaches through buffers, forwards or backwards
proc port_registers { net forward depth } {
  set found {}
  if { $net eq "NULL" || $depth > 16 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal]) } {
      continue
    }
    if { [passes_buffer $inst] } {
      foreach other [$inst getITerms] {
        if { ($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]) } {
          lappend found {*}[port_registers [$other getNet] $forward [expr { $depth + 1 }]]
        }
      }
    } elseif { [$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" } {
      lappend found $inst
    }
  }
  return $found
}
