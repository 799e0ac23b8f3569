# Timing of the B1 database at the slow corner, with hold at the fast one

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
read_libraries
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
if {$detailed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/b1.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/b1.spef
  }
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slack reports
# Every endpoint of the truncate stage goes in the report that the target check reads, and the
# paths through the clip flag logic in one of their own, in the same form.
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

set update_flops [get_cells -quiet {u_lattice/u_cmul/update_i* u_lattice/u_cmul/update_q*}]
set truncate_pins [get_pins {u_lattice/truncate_i*/D u_lattice/truncate_q*/D}]
set count [slack_report $reports/b1_patch_slack.txt [find_timing_paths -from $update_flops \
  -to $truncate_pins -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1]]
puts "b1_timing: $count truncate endpoints in b1_patch_slack.txt"
set flag_nets [get_nets {b1_clip_*}]
set count [slack_report $reports/b1_flag_slack.txt [find_timing_paths -through $flag_nets \
  -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1]]
puts "b1_timing: $count clip flag endpoints in b1_flag_slack.txt"
slack_report $reports/b1_flag_hold.txt [find_timing_paths -through $flag_nets \
  -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1]
report_checks -from $update_flops -to $truncate_pins -path_delay max -scenes slow \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/eco_b1_timing.rpt
report_checks -through $flag_nets -path_delay max -scenes slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $reports/eco_b1_timing.rpt
report_checks -through $flag_nets -path_delay min -scenes fast -digits 1 >> $reports/eco_b1_timing.rpt
