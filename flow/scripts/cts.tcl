# Clock tree, then setup and hold repair against the built tree

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_nets.tcl
load_stage 3_place.odb
source $::env(PROJECT_ROOT)/flow/scripts/port_buffers.tcl
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers that read them. Their clock pins are taken off the net here and put on the nearest
# register leaf once the tree stands.
set detached {}
foreach pattern $::env(CTS_DETACHED_MACROS) {
  foreach sram [instances_of $pattern] {
    set pin [$sram findITerm clk]
    lappend detached [list $sram [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $detached] SRAM clock pins detached"

# Tree
# Clock wires are estimated on M5, where the router puts the trunk, and the tree is built from
# large buffers so that it stays shallow.
set_wire_rc -clock -layer M5
set buffers [lmap size $::env(CTS_BUFFER_SIZES) {string cat BUFx $size _ASAP7_75t_L}]
set options [list -root_buf [lindex $buffers end] -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]
if {$::env(CTS_BALANCE_LEVELS)} {
  lappend options -balance_levels
}
if {[info exists ::env(CTS_NDR)]} {
  lappend options -apply_ndr $::env(CTS_NDR)
}
clock_tree_synthesis {*}$options

# SRAM clock pins back onto the tree
# Each SRAM gets a buffer of its own at its pin, because its clock pin loads a leaf like twenty
# flops. The buffer hangs from the tree CTS_SRAM_TAP_LEVELS buffer stages above the net where
# the registers that write the SRAM branch off (ahead of their clock gate, or ahead of their
# leaf buffer when they are ungated). Tapped at that net itself, the SRAM's own buffer used up
# the gate's delay and the SRAM captured together with its writers, so its 50 ps hold time
# took one or two hold buffers on every write pin. Tapped higher, the SRAM captures about
# 30 ps ahead of its writers at FF. The SRAM pins have over 600 ps of setup slack at SS, so
# the earlier clock costs nothing there.

# The net ahead of the buffer that drives a clock net, or "" at the root or a gate
proc buffer_input {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach entry $detached {
  lassign $entry sram net_name
  set leaf_nets [launch_clock_nets $sram]
  if {![llength $leaf_nets]} {
    error "cts: no register drives [$sram getName]"
  }
  set counts {}
  foreach net $leaf_nets {
    dict incr counts $net
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set feed [branch_net $leaf_net]
  set branch $feed
  for {set level 0} {$level < $::env(CTS_SRAM_TAP_LEVELS)} {incr level} {
    set upper [buffer_input $feed]
    if {$upper eq ""} break
    set feed $upper
  }

  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {/ _ \\ "" [ "" ] ""} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [dbu 3.0]}]
  }
  $buffer setLocation $buffer_x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clk from [$feed getName], above [$branch getName] where its writers' leaf [$leaf_net getName] branches off"
}

# Constraints against the tree
# Port budgets count from the mean clock arrival at the registers, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Gated branches
# The tree builder balances a clock gate's branch against the free registers only roughly, and
# left the top's gated registers up to 160 ps early. Each gate whose registers arrive early on
# average gets a chain of buffers ahead of its clock pin, sized from the measured shortfall.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc balance_gates {} {
  global block
  estimate_parasitics -placement
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set free {}
  set gated {}
  dict for {pin corners} $arrivals {
    set time [expr {[dict get $corners slow] * 1e12}]
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set inserted 0
  dict for {gate times} $gated {
    set shortfall [expr {$free_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(round($shortfall / $::env(CTS_DELAY_PER_BUFFER)))}]
    puts [format "cts: gate %s, %d registers, %.1f ps early, %d buffers" [$gate getName] \
      [llength $times] $shortfall [expr {max($count, 0)}]]
    set pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master clkbuf_gate_[incr ::gate_buffers]]
      set net [odb::dbNet_create $block clknet_gate_$::gate_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation [expr {$x - [dbu 1.0]}] $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
  puts [format "cts: free registers at %.1f ps on average, %d delay buffers added" $free_mean $inserted]
}
set ::gate_buffers 0
set_propagated_clock [all_clocks]
balance_gates
set_placement_padding -global -left 0 -right 0
detailed_placement
balance_gates
detailed_placement

estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1

# Repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -skip_pin_swap
# Hold repair may stop at its buffer budget, which leaves the rest to later stages.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/4_cts.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $reports/4_cts.rpt

save_stage 4_cts
write_sdc -no_timestamp $results/4_cts.sdc
