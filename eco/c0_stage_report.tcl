# C0 lane database: cells and area, the energy sum's paths and the hold misses by endpoint kind

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage $::env(C0_DATABASE)

# Placement estimates, or the extracted wires of a routed stage with its built tree
if {[info exists ::env(C0_SPEF)]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$::env(C0_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Cells and area
# Taps, fill and SRAMs are counted apart from the logic cells.
set block [ord::get_db_block]
set counts [dict create logic 0 tap 0 fill 0 macro 0]
set areas [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach kind {logic tap fill macro} {
  puts [format "cells, %-5s %7d  %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set placed [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
puts [format "core %.1f um2, utilization %.2f%% (cells, taps and SRAMs)" $core_area [expr {100.0 * $placed / $core_area}]]

# Energy sum
foreach {label from to} {
  "power to pair sums"  u_lattice/power_reg*  u_nlms/power_pair*
  "pair sums to sum"    u_nlms/power_pair*    u_nlms/power_sum*
  "sum to energy"       u_nlms/power_sum*     u_nlms/energy*
} {
  set from_pins [get_pins -quiet $from/CLK]
  set to_pins [get_pins -quiet $to/D]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    puts "energy path, $label: no pins match"
    continue
  }
  set path [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "energy path, $label: no path"
    continue
  }
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "energy path, %-20s setup slack %7.1f ps at %s" $label $slack $end]
}

# Hold misses by endpoint kind, at placement
# The SDC picks the port budgets' reference register when it is read, which load_stage does
# before the extracted wires are in. So on a routed stage the port paths are not timed as the
# stage itself and sign-off time them, and this part stops here.
if {[info exists ::env(C0_SPEF)]} {
  exit
}
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set kinds [dict create]
set ends [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set inst [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set kind [expr {[string match fakeram* $master] ? "SRAM input" : "register or port"}]
  set slack [get_property $path slack]
  dict lappend kinds $kind $slack
  if {$kind ne "SRAM input"} {
    dict lappend ends $kind [format "%6.1f ps  %s" $slack [get_full_name $pin]]
  }
}
puts "hold misses: [llength $paths]"
dict for {kind slacks} $kinds {
  puts [format "  %-18s %5d  worst %6.1f ps" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
dict for {kind lines} $ends {
  foreach line [lsort -real -index 0 $lines] {
    puts "  $kind: $line"
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
