# Repair on extracted parasitics of the routed database, then routing again
# Global routing repairs on its own estimates, and the extracted wires can differ from them by
# tens of picoseconds on a long net (a port net of the top read 39 ps slower at global route
# than extracted). This stage extracts the routed database. Where setup or hold misses, or a
# slew or capacitance limit is broken, it repairs with the other cells locked in place and
# routes the design again from the incremental global route. A database that misses nothing is
# written unchanged.
#
# The detailed router of this OpenROAD does not route the changed nets alone: with the other
# nets' wires kept, a trial on the routed top had 53,302 violations after a fifth of its first
# pass and took as long as a full route. So every signal wire is taken off and the router starts
# from the guides, which costs a full detailed route (about 80 minutes for the top on 8 threads).

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
load_stage 5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_cmd_units -time ps -capacitance fF

define_process_corner -ext_model_index 0 X

proc extract {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$name.spef
  }
}

# Worst setup and hold slack in ps, and the number of slew and capacitance violators
proc standing {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco_repair: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$slew + $cap}]]
}

extract 5_3_eco_before

# The port budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival), which the SDC picks when it is read. load_stage read it before there were
# any parasitics, so it is read again on the extracted wires, as sign-off reads it. The input
# and output delays of the first reading are taken off first: one from another reference pin
# would stand beside the new one.
# The flow SDC may give inputs a negative minimum delay: a hold margin for the estimates of
# global routing. On extracted wires it has no reason, and on the top on the signed-off lane it
# cost setup: rx_in_valid met hold by 16 ps at the fast corner but missed the margin by 14,
# hold repair put about 250 ps (slow corner) of buffers on it, and the path then missed setup
# by 147 ps in sign-off. Here every input keeps the
# budget that sign-off's SDCs give it, a minimum delay of 0. The delay is the second-last
# argument of set_input_delay, ahead of the port list.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
array unset ::clock_arrival::chosen
rename ::set_input_delay ::eco_flow_set_input_delay
proc ::set_input_delay {args} {
  if {"-min" in $args && [lindex $args end-1] < 0} {
    lset args end-1 0
  }
  uplevel 1 [list ::eco_flow_set_input_delay {*}$args]
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco_repair: port budgets from [join [lsort [array names ::clock_arrival::chosen]] {, }]"

lassign [standing "before:"] setup hold electrical
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/5_3_eco_before.rpt

# Extraction orders every net's wire again (OpenRCX), which rewrote path ends of the routed lane
# and left 13,426 V1 enclosure and 16,040 M2 minimum-area markers in sign-off. So a database
# that needs no repair is copied, not written from this session. The copy keeps the source's
# date, which make would take for a stale output, so it is stamped anew.
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco_repair: nothing to repair"
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
  file mtime $results/5_3_eco.odb [clock seconds]
  puts "stage 5_3_eco written"
  exit
}

# Each net's pins, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
# Only new and resized cells move; every other cell stays where it was routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set margin [expr {[info exists ::env(REPAIR_MARGIN)] ? $::env(REPAIR_MARGIN) : 10}]
repair_design -slew_margin $margin -cap_margin $margin
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer,vt_swap" -skip_pin_swap
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)} message]} {
  puts "eco_repair: hold repair stopped: $message"
}
# A resized cell may have grown into its neighbour, so it may move as well.
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells moved
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_repair: [dict size $touched] nets touched"
global_route -end_incremental
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco_repair: wires of $cleared more nets taken off for the detailed route"

detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $results/maze_eco.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}

# Written before the extraction below, which would order the wires again (the top on the
# signed-off lane, written after it, had 13,725 M2 minimum-area and 994 corner-spacing markers
# in sign-off's routing check).
save_stage 5_3_eco
extract 5_3_eco_after
standing "after:"
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_eco_after.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/5_3_eco_after.rpt
