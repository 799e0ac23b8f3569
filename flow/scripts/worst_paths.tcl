# Setup misses by unit: count, worst slack and the worst path's start, end, depth and units.
# Sourced at the end of a stage, with the design loaded and parasitics estimated.

# Repair buffers at the top level carry no unit of their own.
proc path_unit {instance} {
  set path [split $instance /]
  if {[llength $path] < 2} {
    return "(top level)"
  }
  set unit [lindex [split [string map {\\ ""} [lindex $path 0]] .] end]
  regsub {\[\d+\]$} $unit "" unit
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
# Misses from an input port and from registers are kept apart, because they have different fixes.
set count {}
set worst {}
foreach path_end $ends {
  set unit [path_unit [get_full_name [[$path_end pin] instance]]]
  set start [get_full_name [get_property $path_end startpoint]]
  set kind [expr {[llength [get_ports -quiet $start]] ? "port" : "register"}]
  dict incr count "$unit $kind"
  if {![dict exists $worst "$unit $kind"]} {
    dict set worst "$unit $kind" $path_end
  }
}

set report [open $reports/worst_paths.txt w]
puts $report [format "%-25s %7s %9s %6s  %s" "unit, start" misses worst_ps depth "worst path (units on it)"]
foreach key [lsort [dict keys $count]] {
  set path_end [dict get $worst $key]
  set instances {}
  set units {}
  # Pins run from the endpoint back through the launch clock, so they are reversed and cut at
  # the startpoint.
  set start_pin [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start_pin]]
  foreach pin [lrange $pins [expr {max($first, 0)}] end] {
    set inst [get_full_name [$pin instance]]
    if {$inst eq ""} continue
    if {[lsearch -exact $instances $inst] < 0} {
      lappend instances $inst
    }
    set pin_unit [path_unit $inst]
    if {[lsearch -exact $units $pin_unit] < 0 && ![regexp {^(wire|load_slew|rebuffer|split|place|max_cap|max_length)\d} $inst]} {
      lappend units $pin_unit
    }
  }
  set start [get_full_name $start_pin]
  set end [get_full_name [$path_end pin]]
  puts $report [format "%-25s %7d %9.1f %6d  %s -> %s (%s)" $key [dict get $count $key] \
    [sta::time_sta_ui [$path_end slack]] [expr {[llength $instances] - 2}] $start $end [join $units ", "]]
}
puts $report "total: [llength $ends] endpoints with negative setup slack"
close $report
puts [exec cat $reports/worst_paths.txt]
