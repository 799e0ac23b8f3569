# Fill, the final database and its views, extraction and the final timing

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
load_stage 5_3_eco.odb
set block [ord::get_db_block]

# Fill
set fillers {}
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
    DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement [lsort -unique $fillers]
check_placement -verbose
global_connect

if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}

# Port nets
# An output's port buffer drives a new net, while the net behind it keeps the port's name. In
# the written Verilog that name then labels both, a loop through the buffer, so each port's net
# takes the port's name here and the net behind the buffer a name of its own.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set clash [$block findNet $name]
  if {$clash ne "NULL" && ![$clash rename "[$net getName]_driver"]} {
    error "final: net $name cannot be renamed"
  }
  if {![$net rename $name]} {
    error "final: net [$net getName] cannot take the name of port $name"
  }
  incr renamed
}
puts "final: $renamed port nets renamed after their ports"

save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/6_final.sdc

# Extraction
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# Final timing
set_cmd_units -time ps -capacitance fF
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_final.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> $reports/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/6_final.rpt
