# Flat timing of the top with the lanes' own netlists and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_results $::env(TOP_RESULTS)
set lane_results $::env(LANE_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]

# Libraries of this corner
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Both netlists, the lane's body in place of its view
read_verilog $lane_results/6_final.v
read_verilog $top_results/6_final.v
link_design pimc_top

# Parasitics: the top's own, then each lane copy's
read_spef $top_results/6_final.spef
set lanes {}
foreach cell [get_cells -filter "ref_name == pimc_lane" *] {
  lappend lanes [get_full_name $cell]
}
foreach lane $lanes {
  read_spef -path $lane $lane_results/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/pimc_top_$mode.sdc
set_propagated_clock [all_clocks]

set_cmd_units -time ps -capacitance fF
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $::env(FLAT_REPORT)
puts "flat $mode $corner lanes [llength $lanes]"
puts "flat $mode $corner setup_wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts "flat $mode $corner hold_wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts "flat $mode $corner setup_tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
