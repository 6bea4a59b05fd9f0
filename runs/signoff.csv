name,figure,value
themisto_ldp,bench_cycles,28134
themisto_ldp,bench_depth_loop_cycles,4
themisto_ldp,bench_pairs_per_kcycle,46.875
themisto_ldp,bench_window_end_ns,18513.8
themisto_ldp,bench_window_start_ns,3153.75
themisto_ldp,cell_area_um2,15677.8
themisto_ldp,core_area_um2,42395.7
themisto_ldp,die_area_um2,44231.6
themisto_ldp,excepted_endpoints,84
themisto_ldp,exceptions,18
themisto_ldp,hold_slack_ns,0.008182
themisto_ldp,max_delays_ns,1.875
themisto_ldp,period_ns,1.25
themisto_ldp,power_mw,116.397
themisto_ldp,setup_slack_ns,0.023321
themisto_ldp,synth_cells,105107
themisto_ldp,timed_endpoints,88300
themisto_ldp,wire_length_um,781454
themisto_ldp_status_drop,bench_cycles,28134
themisto_ldp_status_drop,bench_depth_loop_cycles,4
themisto_ldp_status_drop,bench_pairs_per_kcycle,46.875
themisto_ldp_status_drop,bench_window_end_ns,18513.8
themisto_ldp_status_drop,bench_window_start_ns,3153.75
themisto_ldp_status_drop,cell_area_um2,16001.2
themisto_ldp_status_drop,core_area_um2,42395.7
themisto_ldp_status_drop,die_area_um2,44231.6
themisto_ldp_status_drop,excepted_endpoints,76
themisto_ldp_status_drop,exceptions,18
themisto_ldp_status_drop,hold_slack_ns,0.007043
themisto_ldp_status_drop,max_delays_ns,1.875
themisto_ldp_status_drop,period_ns,1.25
themisto_ldp_status_drop,power_mw,116.573
themisto_ldp_status_drop,setup_slack_ns,0.004328
themisto_ldp_status_drop,synth_cells,104698
themisto_ldp_status_drop,timed_endpoints,88296
themisto_ldp_status_drop,wire_length_um,767186
