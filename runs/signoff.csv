name,figure,value
whakatane_ldl,bench_lanes,4
whakatane_ldl,bench_step_cycles,9185
whakatane_ldl,cell_area_um2,3.36876e+06
whakatane_ldl,core_area_um2,8.218e+06
whakatane_ldl,die_area_um2,8.34534e+06
whakatane_ldl,excepted_endpoints,716
whakatane_ldl,exceptions,14
whakatane_ldl,hold_slack_ns,0.119642
whakatane_ldl,max_delays_ns,47.84
whakatane_ldl,period_ns,7.84
whakatane_ldl,power_mw,119.039
whakatane_ldl,setup_slack_ns,0.692886
whakatane_ldl,step_cycle_margin,10415
whakatane_ldl,synth_cells,148526
whakatane_ldl,timed_endpoints,132315
whakatane_ldl,wire_length_um,1.45626e+07
whakatane_ldl_1_1,bench_lanes,4
whakatane_ldl_1_1,bench_step_cycles,9185
whakatane_ldl_1_1,cell_area_um2,3.36958e+06
whakatane_ldl_1_1,core_area_um2,8.218e+06
whakatane_ldl_1_1,die_area_um2,8.34534e+06
whakatane_ldl_1_1,excepted_endpoints,716
whakatane_ldl_1_1,exceptions,14
whakatane_ldl_1_1,hold_slack_ns,0.119671
whakatane_ldl_1_1,max_delays_ns,47.84
whakatane_ldl_1_1,period_ns,7.84
whakatane_ldl_1_1,power_mw,119.135
whakatane_ldl_1_1,setup_slack_ns,0.693319
whakatane_ldl_1_1,step_cycle_margin,10415
whakatane_ldl_1_1,synth_cells,148975
whakatane_ldl_1_1,timed_endpoints,132357
whakatane_ldl_1_1,wire_length_um,1.45826e+07
whakatane_ldl_2_0,bench_lanes,4
whakatane_ldl_2_0,bench_step_cycles,9185
whakatane_ldl_2_0,cell_area_um2,3.34506e+06
whakatane_ldl_2_0,core_area_um2,8.218e+06
whakatane_ldl_2_0,die_area_um2,8.34534e+06
whakatane_ldl_2_0,excepted_endpoints,716
whakatane_ldl_2_0,exceptions,14
whakatane_ldl_2_0,hold_slack_ns,0.104374
whakatane_ldl_2_0,max_delays_ns,47.84
whakatane_ldl_2_0,period_ns,7.84
whakatane_ldl_2_0,power_mw,67.0614
whakatane_ldl_2_0,setup_slack_ns,0.387084
whakatane_ldl_2_0,step_cycle_margin,10415
whakatane_ldl_2_0,synth_cells,144495
whakatane_ldl_2_0,timed_endpoints,132701
whakatane_ldl_2_0,wire_length_um,1.50032e+07
whakatane_ldl_3_0,bench_lanes,4
whakatane_ldl_3_0,bench_step_cycles,9185
whakatane_ldl_3_0,cell_area_um2,3.37314e+06
whakatane_ldl_3_0,core_area_um2,8.218e+06
whakatane_ldl_3_0,die_area_um2,8.34534e+06
whakatane_ldl_3_0,excepted_endpoints,716
whakatane_ldl_3_0,exceptions,14
whakatane_ldl_3_0,hold_slack_ns,0.115395
whakatane_ldl_3_0,max_delays_ns,47.14
whakatane_ldl_3_0,period_ns,7.14
whakatane_ldl_3_0,power_mw,74.6092
whakatane_ldl_3_0,setup_slack_ns,0.025783
whakatane_ldl_3_0,step_cycle_margin,10415
whakatane_ldl_3_0,synth_cells,145474
whakatane_ldl_3_0,timed_endpoints,132707
whakatane_ldl_3_0,wire_length_um,1.49769e+07
whakatane_ldl_3_1,bench_lanes,4
whakatane_ldl_3_1,bench_step_cycles,9185
whakatane_ldl_3_1,cell_area_um2,3.4158e+06
whakatane_ldl_3_1,core_area_um2,8.218e+06
whakatane_ldl_3_1,die_area_um2,8.34534e+06
whakatane_ldl_3_1,excepted_endpoints,716
whakatane_ldl_3_1,exceptions,14
whakatane_ldl_3_1,hold_slack_ns,0.117439
whakatane_ldl_3_1,max_delays_ns,47.14
whakatane_ldl_3_1,period_ns,7.14
whakatane_ldl_3_1,power_mw,75.5447
whakatane_ldl_3_1,setup_slack_ns,0.338567
whakatane_ldl_3_1,step_cycle_margin,10415
whakatane_ldl_3_1,synth_cells,145474
whakatane_ldl_3_1,timed_endpoints,132707
whakatane_ldl_3_1,wire_length_um,1.50213e+07
whakatane_ldl_3_2,bench_lanes,4
whakatane_ldl_3_2,bench_step_cycles,9185
whakatane_ldl_3_2,cell_area_um2,3.4158e+06
whakatane_ldl_3_2,core_area_um2,8.218e+06
whakatane_ldl_3_2,die_area_um2,8.34534e+06
whakatane_ldl_3_2,excepted_endpoints,716
whakatane_ldl_3_2,exceptions,14
whakatane_ldl_3_2,hold_slack_ns,0.117439
whakatane_ldl_3_2,max_delays_ns,47.14
whakatane_ldl_3_2,period_ns,7.14
whakatane_ldl_3_2,power_mw,75.546
whakatane_ldl_3_2,setup_slack_ns,0.338543
whakatane_ldl_3_2,step_cycle_margin,10415
whakatane_ldl_3_2,synth_cells,145747
whakatane_ldl_3_2,timed_endpoints,132707
whakatane_ldl_3_2,wire_length_um,1.50231e+07
whakatane_ldl_4_0,bench_lanes,4
whakatane_ldl_4_0,bench_step_cycles,9185
whakatane_ldl_4_0,cell_area_um2,3.49202e+06
whakatane_ldl_4_0,core_area_um2,8.29192e+06
whakatane_ldl_4_0,die_area_um2,8.41682e+06
whakatane_ldl_4_0,excepted_endpoints,716
whakatane_ldl_4_0,exceptions,14
whakatane_ldl_4_0,hold_slack_ns,0.1359
whakatane_ldl_4_0,max_delays_ns,47.14
whakatane_ldl_4_0,period_ns,7.14
whakatane_ldl_4_0,power_mw,79.2288
whakatane_ldl_4_0,setup_slack_ns,0.146501
whakatane_ldl_4_0,step_cycle_margin,10415
whakatane_ldl_4_0,synth_cells,145747
whakatane_ldl_4_0,timed_endpoints,132707
whakatane_ldl_4_0,wire_length_um,1.67829e+07
whakatane_ldl_4_1,bench_lanes,4
whakatane_ldl_4_1,bench_step_cycles,9185
whakatane_ldl_4_1,cell_area_um2,3.47319e+06
whakatane_ldl_4_1,core_area_um2,8.29192e+06
whakatane_ldl_4_1,die_area_um2,8.41682e+06
whakatane_ldl_4_1,excepted_endpoints,728
whakatane_ldl_4_1,exceptions,14
whakatane_ldl_4_1,hold_slack_ns,0.13661
whakatane_ldl_4_1,max_delays_ns,47.14
whakatane_ldl_4_1,period_ns,7.14
whakatane_ldl_4_1,power_mw,77.0684
whakatane_ldl_4_1,setup_slack_ns,0.421087
whakatane_ldl_4_1,step_cycle_margin,10415
whakatane_ldl_4_1,synth_cells,145525
whakatane_ldl_4_1,timed_endpoints,132742
whakatane_ldl_4_1,wire_length_um,1.6636e+07
