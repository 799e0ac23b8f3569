# Setup timing of a synthesized lane netlist at the slow corner: ideal clock, no wire load.
# The synthesis trials' method, with the worst 10 endpoints.
# sta -no_splash -exit eco/c0_sta_synth.tcl with NETLIST, REPORT and FLOW_HOME set, from the project root
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
             asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
             asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz fakeram7_64x28.lib} {
  read_liberty $nldm/$lib
}
read_verilog $::env(NETLIST)
link_design pimc_lane
read_sdc flow/sdc/pimc_lane.sdc

report_worst_slack -max -digits 1 > $::env(REPORT)
report_tns -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
check_setup -verbose -unconstrained_endpoints >> $::env(REPORT)

# Worst 10 endpoints with their start points
set start_report [open $::env(REPORT) a]
puts $start_report "\nWorst 10 endpoints and where their paths start"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  puts $start_report [format "%8.1f  %s <- %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Endpoint groups of the C0 review
puts $start_report "\nWorst slack into each group"
foreach group {u_nlms/power_sum u_lattice/power_coarse u_lattice/power_room u_basis/*partial
               u_nlms/recip_shifted_q u_nlms/previous_exponent floor_exp power_floor} {
  set pins [get_pins -quiet $group*/D]
  if {[llength $pins] == 0} {
    puts $start_report [format "%8s  %s" "none" $group]
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts $start_report [format "%8.1f  %s <- %s" [get_property $path slack] $group \
    [get_full_name [get_property $path startpoint]]]
}
close $start_report
