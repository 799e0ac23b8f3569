# Top clock tree: an own trunk along the strip, leaf trees from the tree builder, then repair

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_nets.tcl
load_stage 3_place.odb
source $::env(PROJECT_ROOT)/flow/scripts/port_buffers.tcl
set block [ord::get_db_block]

# SRAM clock pins off the tree
# They are put back on their writers' branch once the tree stands, as at the lane.
set detached {}
foreach pattern $::env(CTS_DETACHED_MACROS) {
  foreach sram [instances_of $pattern] {
    set pin [$sram findITerm clk]
    lappend detached [list $sram [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "top_clock: [llength $detached] SRAM clock pins detached"

# Sinks
set clock [lindex [all_clocks] 0]
set clock_port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
set clock_net [$clock_port getNet]
set lanes {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend lanes $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "top_clock: [llength $registers] registers, [llength $gates] clock gates and [llength $lanes] lanes on [$clock_net getName]"

# Trunk geometry
# The trunk runs along the middle of the strip between the core's south edge and the lane row.
set core [$block getCoreArea]
set left [um [$core xMin]]
set right [um [$core xMax]]
set bottom [um [$core yMin]]
set strip_top [um [$core yMax]]
foreach iterm $lanes {
  set strip_top [expr {min($strip_top, [um [[[$iterm getInst] getBBox] yMin]] - $::env(MACRO_HALO))}]
}
set trunk_y [expr {($bottom + $strip_top) / 2}]
set port_x [um [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]]
set spacing $::env(CLOCK_TRUNK_SPACING)
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]

# Trunk wires
# Trunk and delay-chain nets get triple width and double spacing. The deck forbids a width of an
# even multiple of the minimum on M4 and M5 (M4.W.3, M5.W.3), which double width broke at 24 wire
# ends in the closure top. The nets from the taps stay plain, because with the rule the router
# found no access to a lane's M5 clock pin (DRT-0073). The rule goes on as each net is made,
# since the placement estimates count its width and the balancing below must see it.
set trunk_rule NULL
if {$::env(CLOCK_TRUNK_NDR)} {
  create_ndr -name clock_trunk -width *3 -spacing *2
  set trunk_rule [$block findNonDefaultRule clock_trunk]
}

proc add_buffer {name master x y input} {
  global block trunk_rule
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  if {$trunk_rule ne "NULL" && ([string match clktrunk_* $name] || [string match clkdelay_* $name])} {
    $net setNonDefaultRule $trunk_rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along a straight run of the trunk, never more than the spacing apart
proc run_to {name net from to} {
  global spacing trunk_master trunk_y
  set count [expr {int(ceil(abs($to - $from) / $spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / ($count + 1)}]
    set net [add_buffer ${name}_$index $trunk_master $x $trunk_y $net]
  }
  return $net
}

# A binary tree over targets sorted by x, each {x key}. Every node sits midway between the
# first and the last target below it, so that sibling runs are of equal length when the
# targets are evenly spaced. Returns {key net} with the net that reaches each target, whose
# caller places the tap there.
proc grow {name net x targets} {
  global trunk_master trunk_y
  if {[llength $targets] == 1} {
    return [list [lindex $targets 0 1] [run_to $name $net $x [lindex $targets 0 0]]]
  }
  set half [expr {[llength $targets] / 2}]
  set found {}
  foreach side {0 1} part [list [lrange $targets 0 $half-1] [lrange $targets $half end]] {
    if {[llength $part] == 1} {
      lappend found {*}[grow ${name}$side $net $x $part]
      continue
    }
    set center [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
    set branch [run_to ${name}$side $net $x $center]
    set node [add_buffer ${name}$side $trunk_master $center $trunk_y $branch]
    lappend found {*}[grow ${name}$side $node $center $part]
  }
  return $found
}

# Root
# One buffer at the clock pin drives two trees: one for the lanes' clock pins and one for the
# taps of the top's own registers.
set root_net [add_buffer clktrunk_root $trunk_master $port_x $bottom $clock_net]
foreach iterm [concat $registers $gates $lanes] {
  $iterm disconnect
}

# Lane tree
# Each lane's tap stands just below its clock pin, at the edge of the strip.
set lane_targets {}
foreach iterm $lanes {
  lassign [$iterm getAvgXY] found x y
  lappend lane_targets [list [um $x] $iterm]
}
set lane_targets [lsort -real -index 0 $lane_targets]
set center [expr {([lindex $lane_targets 0 0] + [lindex $lane_targets end 0]) / 2}]
set lane_root [add_buffer clktrunk_lanes $trunk_master $center $trunk_y \
  [run_to clktrunk_lanes $root_net $port_x $center]]
set taps {}
foreach {iterm net} [grow clktrunk_lanes $lane_root $center $lane_targets] {
  lassign [$iterm getAvgXY] found x y
  set tap [add_buffer clktap_[[$iterm getInst] getName] $trunk_master [um $x] [expr {$strip_top - 1.0}] $net]
  $iterm connect $tap
  dict set taps [[driver_of $tap] getInst] lane
}

# Register tree
# The strip is cut into CLOCK_TAPS stretches of equal width. Each stretch gets one tap for its
# free registers and one for each clock gate in it, all fed from the trunk node at its middle.
set count $::env(CLOCK_TAPS)
set width [expr {($right - $left) / $count}]
set stretches {}
foreach iterm [concat $registers $gates] {
  lassign [[$iterm getInst] getLocation] x y
  set index [expr {min($count - 1, max(0, int(([um $x] - $left) / $width)))}]
  dict lappend stretches $index $iterm
}
set register_targets {}
foreach index [lsort -integer [dict keys $stretches]] {
  lappend register_targets [list [expr {$left + ($index + 0.5) * $width}] $index]
}
set center [expr {([lindex $register_targets 0 0] + [lindex $register_targets end 0]) / 2}]
set register_root [add_buffer clktrunk_registers $trunk_master $center $trunk_y \
  [run_to clktrunk_registers $root_net $port_x $center]]
set leaf_nets {}
foreach {index net} [grow clktrunk_registers $register_root $center $register_targets] {
  set x [expr {$left + ($index + 0.5) * $width}]
  set free {}
  foreach iterm [dict get $stretches $index] {
    set inst [$iterm getInst]
    if {$iterm in $gates} {
      lassign [$inst getLocation] gate_x gate_y
      set tap [add_buffer clktap_[string map {/ _} [$inst getName]] $trunk_master \
        [expr {[um $gate_x] - 1.0}] [um $gate_y] $net]
      $iterm connect $tap
      dict set taps [[driver_of $tap] getInst] gate
      lappend leaf_nets [[$inst findITerm GCLK] getNet]
    } else {
      lappend free $iterm
    }
  }
  if {[llength $free]} {
    set tap [add_buffer clktap_$index $trunk_master $x $trunk_y $net]
    foreach iterm $free {
      $iterm connect $tap
    }
    dict set taps [[driver_of $tap] getInst] registers
    if {[llength $free] > 1} {
      lappend leaf_nets $tap
    }
  }
}
puts "top_clock: [dict size $taps] taps, [llength $leaf_nets] nets for the tree builder"

# Leaf trees
# Only the tap nets and the nets behind the clock gates are built, so that the trunk above
# stays as placed. A gated net left off this list would get no tree at all.
set_wire_rc -clock -layer M5
set buffers [lmap size $::env(CTS_BUFFER_SIZES) {string cat BUFx $size _ASAP7_75t_L}]
set options [list -root_buf [lindex $buffers end] -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -clk_nets [lmap net $leaf_nets {$net getName}]]
if {[info exists ::env(CTS_NDR)]} {
  lappend options -apply_ndr $::env(CTS_NDR)
}
clock_tree_synthesis {*}$options

# SRAM clock pins back onto the tree
# Each SRAM gets a buffer of its own at its pin, fed from the net where the registers that write
# it branch off: ahead of their clock gate, or ahead of their leaf buffer when they are ungated.

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach entry $detached {
  lassign $entry sram net_name
  set leaf_nets [launch_clock_nets $sram]
  if {![llength $leaf_nets]} {
    error "top_clock: no register drives [$sram getName]"
  }
  set counts {}
  foreach net $leaf_nets {
    dict incr counts $net
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set feed [branch_net $leaf_net]

  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {/ _ \\ "" [ "" ] ""} [$sram getName]]
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [dbu 3.0]}]
  }
  $pin connect [add_buffer clkbuf_sram_$name $sram_buffer [um $buffer_x] [um $pin_y] $feed]
  puts "top_clock: [$sram getName] clk from [$feed getName], where its writers' leaf [$leaf_net getName] branches off"
}

# Constraints against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Balance
# Every tap's sinks are timed at the slow corner: registers by their clock pins, a lane by its
# clock pin plus the insertion delay in its view. The latest tap on the first pass sets the
# target. Each earlier tap gets a chain of delay buffers, shared where the trunk allows, and
# later passes keep the target and trim the chains at the taps, both ways.
proc view_insertion {cell pin} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} continue
    set start [string first "pin(\"$pin\")" $text $start]
    set paths {}
    foreach kind {min max} {
      set at [string first ${kind}_clock_tree_path $text $start]
      if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
        error "top_clock: no ${kind}_clock_tree_path for $cell/$pin in $lib"
      }
      dict set paths $kind $value
    }
    # A lane counts at CLOCK_LANE_POINT of the way from its earliest flop to its latest. The view
    # gives only those two, so the point stands for the lane's mean flop.
    return [expr {[dict get $paths min] + $::env(CLOCK_LANE_POINT) * ([dict get $paths max] - [dict get $paths min])}]
  }
  error "top_clock: no view of $cell in MACRO_LIBS_SLOW"
}

proc tap_above {iterm} {
  global taps
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $taps $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A negative count takes buffers out of the chain again.
proc delay_ahead {inst count} {
  global delay_master
  set pin [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer clkdelay_[incr ::delay_buffers] $delay_master [um [expr {$x - [dbu 1.0]}]] [um $y] \
      [$pin getNet]]
    $pin disconnect
    $pin connect $net
  }
  for {set index 0} {$index < -$count} {incr index} {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkdelay_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $input
  }
}

proc tap_arrivals {} {
  global taps lanes
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set tap [tap_above [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend times $tap [expr {[dict get $corners slow] * 1e12}]
    }
  }
  foreach iterm $lanes {
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    set at [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/$name] vertices] 0] rise]
    dict lappend times [tap_above $iterm] \
      [expr {[dict get $at clk slow] * 1e12 + [view_insertion [[$inst getMaster] getName] $name]}]
  }
  return [dict map {tap list} $times {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
}

# Trunk buffers above a cell, nearest first
proc trunk_above {inst} {
  set found {}
  while {[set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match clktrunk_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# On the first pass the delay that all taps below a trunk buffer need goes once ahead of it,
# from the root down, and each tap gets what is left. One buffer stays at every tap that needs
# any, so that the later passes can still take one out there.
proc share_delay {counts} {
  set below {}
  dict for {tap count} $counts {
    foreach node [trunk_above $tap] {
      dict lappend below $node $tap
    }
  }
  set order [lsort -integer -index 0 [lmap node [dict keys $below] {list [llength [trunk_above $node]] $node}]]
  set shared 0
  foreach entry $order {
    set node [lindex $entry 1]
    set taps [dict get $below $node]
    set share [expr {[tcl::mathfunc::min {*}[lmap tap $taps {dict get $counts $tap}]] - 1}]
    if {$share <= 0} continue
    delay_ahead $node $share
    incr shared $share
    foreach tap $taps {
      dict incr counts $tap -$share
    }
  }
  return [list $shared $counts]
}

proc balance {pass} {
  global taps
  set arrivals [tap_arrivals]
  if {$pass == 1} {
    set ::balance_target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set counts {}
  # The trim below can only make a tap earlier, by up to CLOCK_TRIM_REACH ps, so the chains aim
  # half of that behind the target.
  set aim [expr {$::balance_target + $::env(CLOCK_TRIM_REACH) / 2.0}]
  dict for {tap time} $arrivals {
    dict set counts $tap [expr {int(round(($aim - $time) / $::env(CTS_DELAY_PER_BUFFER)))}]
  }
  set shared 0
  if {$pass == 1} {
    lassign [share_delay $counts] shared counts
  }
  dict for {tap count} $counts {
    puts [format "top_clock: pass %d, %s (%s) at %.1f ps, %+d buffers" $pass [$tap getName] \
      [dict get $taps $tap] [dict get $arrivals $tap] $count]
    delay_ahead $tap $count
  }
  puts [format "top_clock: pass %d, taps from %.1f to %.1f ps for %.1f, %d buffers shared on the trunk" \
    $pass [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    $::balance_target $shared]
}

# Trim
# The chains leave each tap within half a delay buffer of the target. Each tap buffer is then
# sized to whichever of CLOCK_TAP_SIZES lands its sinks nearest the target. Every size is
# timed on all taps at once, since a tap's size barely moves the others. BUFx6f is the
# quickest of them, about 7 ps ahead of BUFx12 at SS, and the rest lie within a few ps of BUFx12.
proc trim_taps {} {
  global taps
  set times {}
  foreach size $::env(CLOCK_TAP_SIZES) {
    set master [[ord::get_db] findMaster $size]
    dict for {tap kind} $taps {
      $tap swapMaster $master
    }
    dict for {tap time} [tap_arrivals] {
      dict set times $tap $size $time
    }
  }
  dict for {tap kind} $taps {
    set best ""
    dict for {size time} [dict get $times $tap] {
      set miss [expr {abs($time - $::balance_target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $size
        set best_miss $miss
      }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
    puts [format "top_clock: trim, %s (%s) %s, %+.1f ps" [$tap getName] $kind $best \
      [expr {[dict get $times $tap $best] - $::balance_target}]]
  }
}

set ::delay_buffers 0
set_placement_padding -global -left 0 -right 0
foreach pass {1 2 3} {
  balance $pass
  detailed_placement
}
trim_taps
detailed_placement
set arrivals [tap_arrivals]
puts [format "top_clock: taps from %.1f to %.1f ps for %.1f, %d delay buffers" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
  $::balance_target [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkdelay_*]]]

estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Synchronizer and SRAM clock pins
# The specification limits clock-pin slew to 60 ps at TT. The slow corner's slew is reported here
# for the synchronizer, whose flops once hung at the end of a long leaf wire, and for the SRAMs,
# whose clock pins face the narrow channels between them, far from any row.
set clock_pins [get_pins $::env(SYNC_FLOPS)/CLK]
foreach entry $detached {
  lappend clock_pins [get_pins [[[lindex $entry 0] findITerm clk] getName]]
}
foreach pin $clock_pins {
  puts [format "top_clock: %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max_rise]]
}

# Repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -skip_pin_swap
# Hold repair may stop at its buffer budget, which leaves the rest to later stages.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "top_clock: hold repair stopped: $message"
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
