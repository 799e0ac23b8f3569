# SRAM clock gates onto the SRAM taps, after the tree stage of either C0 level

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_nets.tcl
load_stage 4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock wires are estimated on M5, as the tree stage estimated them. With the default layer the
# estimate moved hundreds of hold slacks below the repair margin.
set_wire_rc -clock -layer M5

# Buffers that drive nothing, from a net down, as a clock net left without its sink leaves them
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set below [$output getNet]] eq "NULL"} continue
    prune $below
    if {[llength [$below getITerms]] == 1} {
      puts "sram_gates: [$inst getName] drove nothing, taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    }
  }
}

# Gate in place of each SRAM buffer
# The tree stage took every SRAM clock pin off the tree and put it on a buffer of its own at
# the macro, fed early from its writers' branch. In C0 that pin sits behind the wrapper's gate,
# which the tree builder saw with no sinks and left on some leaf. The gate takes the place of the
# SRAM's buffer: its clock pin goes on the buffer's feed, the macro's pin on the gate's output,
# and the buffer goes. Hung behind the buffer instead, the gate put the macro 40 ps later against
# its writers, which cost nearly a thousand hold buffers at either level.
set moved 0
foreach pattern $::env(CTS_DETACHED_MACROS) {
  foreach sram [instances_of $pattern] {
    set name [$sram getName]
    set gate [$block findInst [string range $name 0 [string last / $name]]u_gate]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "sram_gates: no clock gate beside $name"
    }
    set sram_pin [$sram findITerm clk]
    set tap_net [$sram_pin getNet]
    set tap [driver_of $tap_net]
    if {$tap eq "" || ![string match clkbuf_sram_* [[$tap getInst] getName]] || [llength [$tap_net getITerms]] != 2} {
      error "sram_gates: $name is not alone on its own SRAM buffer"
    }
    set buffer [$tap getInst]
    set feed [[$buffer findITerm A] getNet]
    set gate_clock [$gate findITerm CLK]
    set gate_net [[$gate findITerm GCLK] getNet]
    set leaf_net [$gate_clock getNet]
    prune $gate_net
    if {[llength [$gate_net getITerms]] != 1} {
      error "sram_gates: the gate of $name drives [expr {[llength [$gate_net getITerms]] - 1}] pins"
    }

    $gate_clock disconnect
    $gate_clock connect $feed
    $sram_pin disconnect
    $sram_pin connect $gate_net
    $gate_net setSigType CLOCK
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap_net

    # The wrapper's ICGx1 drives the macro's 25 fF clock pin in 67 ps at FF, against 34 ps for
    # the lane's SRAM buffer, so the gate is sized up as it moves.
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved

    # A leaf buffer that drove the gate alone is left without load, and goes.
    while {$leaf_net ne "NULL" && [llength [$leaf_net getITerms]] == 1} {
      set driver [driver_of $leaf_net]
      if {$driver eq ""} break
      set upper_buffer [$driver getInst]
      set input [$upper_buffer findITerm A]
      if {$input eq "NULL"} break
      set upper [$input getNet]
      puts "sram_gates: [$upper_buffer getName] drove [$gate getName] alone, taken out"
      odb::dbInst_destroy $upper_buffer
      odb::dbNet_destroy $leaf_net
      set leaf_net $upper
    }
    puts "sram_gates: $name clocked through [$gate getName] from [$feed getName]"
  }
}
if {$moved == 0} {
  error "sram_gates: no SRAM found"
}
puts "sram_gates: $moved SRAM gates moved"

# Legalize and repair
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF
report_worst_slack -min -digits 1
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "sram_gates: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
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
