# Legalization and the placed reports

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 3_4_resize.odb

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_place
write_sdc -no_timestamp $results/3_place.sdc

# Timing at SS in the flow SDC, with OCV and uncertainty
estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF
set report $reports/3_place.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
source $::env(PROJECT_ROOT)/flow/scripts/worst_paths.tcl
