# Clock tree, then setup and hold repair against the built tree

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
load_stage 3_place.odb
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
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# SRAM clock pins onto the register tree
# An SRAM clock pin loads its leaf like twenty flops, so each SRAM gets a buffer of its own,
# placed at its pin and driven from the net that feeds the nearest leaf buffer. It then sits
# one buffer below that net like the leaf's registers do.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
          && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_buffers]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach entry $detached {
  lassign $entry sram net_name
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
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
  puts [format "cts: %s clk from %s, whose leaf %s lies %.1f um away" [$sram getName] \
    [$feed getName] [$leaf getName] [um [lindex $best 0]]]
}

# Constraints against the tree
# Port budgets count from the mean clock arrival at the registers, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global -left 0 -right 0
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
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
