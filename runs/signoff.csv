name,figure,value
pimc_lane,bench_cycles_per_sample,16
pimc_lane,cell_area_um2,9695.16
pimc_lane,core_area_um2,19015.4
pimc_lane,die_area_um2,19624.1
pimc_lane,excepted_endpoints,0
pimc_lane,exceptions,2
pimc_lane,hold_slack_ns,0.008167
pimc_lane,period_ns,1.017
pimc_lane,power_mw,40.3677
pimc_lane,setup_slack_ns,0.021067
pimc_lane,synth_cells,70549
pimc_lane,timed_endpoints,28036
pimc_lane,wire_length_um,308235
pimc_lane_b1,bench_cycles_per_sample,16
pimc_lane_b1,cell_area_um2,9695.16
pimc_lane_b1,core_area_um2,19015.4
pimc_lane_b1,die_area_um2,19624.1
pimc_lane_b1,excepted_endpoints,0
pimc_lane_b1,exceptions,2
pimc_lane_b1,hold_slack_ns,0.008173
pimc_lane_b1,period_ns,1.017
pimc_lane_b1,power_mw,40.3738
pimc_lane_b1,setup_slack_ns,0.021078
pimc_lane_b1,synth_cells,70590
pimc_lane_b1,timed_endpoints,28040
pimc_lane_b1,wire_length_um,308591
pimc_lane_c0,bench_cycles_per_sample,16
pimc_lane_c0,cell_area_um2,7556.13
pimc_lane_c0,core_area_um2,14820.7
pimc_lane_c0,die_area_um2,15358.7
pimc_lane_c0,excepted_endpoints,0
pimc_lane_c0,exceptions,2
pimc_lane_c0,hold_slack_ns,0.003754
pimc_lane_c0,period_ns,1.017
pimc_lane_c0,power_mw,25.3511
pimc_lane_c0,setup_slack_ns,0.039588
pimc_lane_c0,synth_cells,53059
pimc_lane_c0,timed_endpoints,27956
pimc_lane_c0,wire_length_um,234806
pimc_top,bench_cycles_per_sample,16
pimc_top,cell_area_um2,2449.82
pimc_top,core_area_um2,137604
pimc_top,die_area_um2,139617
pimc_top,excepted_endpoints,4
pimc_top,exceptions,6
pimc_top,hold_slack_ns,0.006274
pimc_top,max_delays_ns,1.017
pimc_top,period_ns,1.017
pimc_top,power_mw,187.874
pimc_top,setup_slack_ns,0.01999
pimc_top,synth_cells,12733
pimc_top,timed_endpoints,13172
pimc_top,wire_length_um,235721
pimc_top_b1,bench_cycles_per_sample,16
pimc_top_b1,cell_area_um2,2449.82
pimc_top_b1,core_area_um2,137604
pimc_top_b1,die_area_um2,139617
pimc_top_b1,excepted_endpoints,4
pimc_top_b1,exceptions,6
pimc_top_b1,hold_slack_ns,0.006274
pimc_top_b1,max_delays_ns,1.017
pimc_top_b1,period_ns,1.017
pimc_top_b1,power_mw,187.898
pimc_top_b1,setup_slack_ns,0.01999
pimc_top_b1,synth_cells,12733
pimc_top_b1,timed_endpoints,13172
pimc_top_b1,wire_length_um,235721
pimc_top_c0,bench_cycles_per_sample,16
pimc_top_c0,cell_area_um2,2425.41
pimc_top_c0,core_area_um2,111495
pimc_top_c0,die_area_um2,113305
pimc_top_c0,excepted_endpoints,4
pimc_top_c0,exceptions,6
pimc_top_c0,hold_slack_ns,0.004619
pimc_top_c0,max_delays_ns,1.017
pimc_top_c0,period_ns,1.017
pimc_top_c0,power_mw,169.073
pimc_top_c0,setup_slack_ns,0.030473
pimc_top_c0,synth_cells,12733
pimc_top_c0,timed_endpoints,13172
pimc_top_c0,wire_length_um,216988
