# Clock-net queries shared by the lane's tree (cts.tcl) and the top's (top_clock.tcl)

# The output pin that drives a net, or "" when a port drives it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock nets of the registers that drive an SRAM's inputs, through single-input cells
proc launch_clock_nets {sram} {
  set found {}
  foreach pin [$sram getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [[$inst findITerm CLK] getNet]
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $found
}

# The net where a register leaf branches off: ahead of its clock gate, or ahead of its leaf
# buffer when it is ungated
proc branch_net {leaf_net} {
  set driver [driver_of $leaf_net]
  if {$driver eq ""} {
    return $leaf_net
  }
  set leaf_buffer [$driver getInst]
  set net $leaf_net
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [[$inst findITerm CLK] getNet]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [[$leaf_buffer findITerm A] getNet]
}
