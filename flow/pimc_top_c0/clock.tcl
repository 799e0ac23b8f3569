# C0 top clock tree: A0's, with each TX SRAM on its gate while the tree builder runs

# A0's script takes the SRAM clock pins off before it builds the tree, and hands the tree builder
# the output net of every clock gate by name. The TX SRAMs' gates are such gates in C0. Their
# output nets are renamed as the database is read, since the builder cannot find a net whose name
# holds brackets (CTS-0056), and their macros hang on them while the builder runs, since it fails
# on a gate without sinks. sram_gates.tcl then moves each gate to its macro.
proc sram_gates {} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $::env(CTS_DETACHED_MACROS) {
    foreach sram [instances_of $pattern] {
      set name [$sram getName]
      set gate [$block findInst [string range $name 0 [string last / $name]]u_gate]
      lappend found $sram $gate [[$gate findITerm GCLK] getNet]
    }
  }
  return $found
}

proc rename_gate_nets {args} {
  foreach {sram gate net} [sram_gates] {
    $net rename clknet_gate_[string map {/ _ \\ "" [ "" ] "" . _} [$sram getName]]
  }
}

# With the macros off again, the gates' taps have no sinks to balance, so they leave A0's list
# of taps, and sram_gates.tcl takes them out.
proc sram_pins {action args} {
  foreach {sram gate net} [sram_gates] {
    if {$action eq "on"} {
      [$sram findITerm clk] connect $net
    } else {
      [$sram findITerm clk] disconnect
      set tap [[driver_of [[$gate findITerm CLK] getNet]] getInst]
      dict unset ::taps $tap
    }
  }
}

trace add execution read_db leave rename_gate_nets
trace add execution clock_tree_synthesis enter {sram_pins on}
trace add execution clock_tree_synthesis leave {sram_pins off}
source $::env(PROJECT_ROOT)/$::env(CTS_SCRIPT)
