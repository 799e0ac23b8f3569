# Global routing, then repair on global-route parasitics

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
load_stage 4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Layers
# Clock nets stay on M4 and above, where the wires are wider and the trunk was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair
# The margin on slew and capacitance is REPAIR_MARGIN percent, 10 unless a level sets it. On
# long nets the extracted wire capacitance can exceed the global-route estimate by a quarter.
set margin [expr {[info exists ::env(REPAIR_MARGIN)] ? $::env(REPAIR_MARGIN) : 10}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -skip_pin_swap
# Hold repair may stop at its buffer budget, which leaves the rest to later stages.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "global_route: hold repair stopped: $message"
}
# Setup repair may take out repeaters on long nets (its unbuffer move), so electrical repair
# runs again on what it left.
repair_design -slew_margin $margin -cap_margin $margin

global_route -start_incremental
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
set_cmd_units -time ps -capacitance fF
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_1_grt.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $reports/5_1_grt.rpt

save_stage 5_1_grt
