# Timing of a lane database at one corner: setup at slow, hold at fast

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
set corner $::env(B1_CORNER)
set check [dict get {slow max fast min} $corner]
set tag [file rootname [file tail $::env(B1_ODB)]]
read_corner_libraries $corner
read_db $::env(B1_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set detailed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set detailed 1
    break
  }
}

# Parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF. The first session
# that finds none extracts it, so the corners run one after the other.
if {$detailed} {
  set spef $::env(B1_SPEF)
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
} else {
  # An empty incremental round loads the saved global routes into the router.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set_cmd_units -time ps -capacitance fF
report_worst_slack -$check -digits 1
report_tns -$check -digits 1

# Slack reports
# Every endpoint of the truncate stage goes in one file, in the form that the target check
# reads, and the paths through the clip flag logic in another. A0 has no flag nets.
proc slack_report {file paths} {
  set out [open $file w]
  set lines {}
  foreach path $paths {
    lappend lines [format "slack %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts $out [join [lsort -unique $lines] "\n"]
  close $out
  return [llength $paths]
}

set update_flops [get_cells {u_lattice/u_cmul/update_i* u_lattice/u_cmul/update_q*}]
set truncate_pins [get_pins {u_lattice/truncate_i*/D u_lattice/truncate_q*/D}]
set name [dict get {slow patch_slack fast patch_hold} $corner]
set count [slack_report $reports/${tag}_$name.txt [find_timing_paths -from $update_flops \
  -to $truncate_pins -path_delay $check -group_path_count 10000 -endpoint_path_count 1]]
puts "b1_timing: $count truncate endpoints in ${tag}_$name.txt"
report_checks -from $update_flops -to $truncate_pins -path_delay $check -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/${tag}_timing_$corner.rpt

set flag_nets [get_nets -quiet {b1_clip_*}]
if {[llength $flag_nets]} {
  set name [dict get {slow flag_slack fast flag_hold} $corner]
  set count [slack_report $reports/${tag}_$name.txt [find_timing_paths -through $flag_nets \
    -path_delay $check -group_path_count 10000 -endpoint_path_count 1]]
  puts "b1_timing: $count clip flag endpoints in ${tag}_$name.txt"
  report_checks -through $flag_nets -path_delay $check -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $reports/${tag}_timing_$corner.rpt
}

# Pins given by name, such as the scan input after the new flop, which A0 reads from another net
if {[info exists ::env(B1_PINS)]} {
  foreach pin $::env(B1_PINS) {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $check]
    puts [format "b1_timing: %s %s slack %.1f" $pin $check [get_property $path slack]]
  }
}
