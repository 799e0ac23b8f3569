# Cell count and area per unit of the synthesized netlist

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Units are the first level of hierarchy, with generate blocks folded into their instance
# (gen_delay[2].u_delay_line counts as u_delay_line).
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [$inst getName] /]
  set unit "(top level)"
  if {[llength $path] > 1} {
    set unit [lindex [split [string map {\\ ""} [lindex $path 0]] .] end]
    regsub {\[\d+\]$} $unit "" unit
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set report [open $reports/unit_cells.txt w]
puts $report [format "%-24s %8s %10s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report
puts [exec cat $reports/unit_cells.txt]
