name,figure,value
edec,bench_busy_end_ns,51803.2
edec,bench_busy_start_ns,41.663
edec,bench_cycles,46591
edec,bench_idle_end_ns,54828.4
edec,bench_idle_start_ns,52050.9
edec,bench_lanes,3
edec,bench_symbols_per_kcycle,2596
edec,cell_area_um2,11495.4
edec,core_area_um2,62734.1
edec,die_area_um2,64925.6
edec,die_aspect,1.19306
edec,excepted_endpoints,32085
edec,exceptions,19
edec,hold_slack_ns,0.002074
edec,max_delays_ns,1
edec,period_ns,1.111
edec,power_mw,84.9762
edec,setup_slack_ns,0.042777
edec,symbols_per_kcycle_per_lane,865.333
edec,synth_cells,64766
edec,timed_endpoints,59588
edec,wire_length_um,797383
edec_eco1,bench_busy_end_ns,51803.2
edec_eco1,bench_busy_start_ns,41.663
edec_eco1,bench_cycles,46591
edec_eco1,bench_idle_end_ns,54832.8
edec_eco1,bench_idle_start_ns,52055.3
edec_eco1,bench_lane_done_min_interval_cycles,7
edec_eco1,bench_lanes,3
edec_eco1,bench_symbols_per_kcycle,2596
edec_eco1,cell_area_um2,11495.4
edec_eco1,core_area_um2,62734.1
edec_eco1,die_area_um2,64925.6
edec_eco1,die_aspect,1.19306
edec_eco1,excepted_endpoints,32085
edec_eco1,exceptions,19
edec_eco1,hold_slack_ns,0.002074
edec_eco1,max_delays_ns,1
edec_eco1,period_ns,1.111
edec_eco1,power_mw,84.974
edec_eco1,setup_slack_ns,0.042771
edec_eco1,symbols_per_kcycle_per_lane,865.333
edec_eco1,synth_cells,65657
edec_eco1,timed_endpoints,59588
edec_eco1,wire_length_um,797575
edec_eco2,bench_busy_end_ns,51803.2
edec_eco2,bench_busy_start_ns,41.663
edec_eco2,bench_cycles,46591
edec_eco2,bench_idle_end_ns,54832.8
edec_eco2,bench_idle_start_ns,52055.3
edec_eco2,bench_lane_done_min_interval_cycles,7
edec_eco2,bench_lanes,3
edec_eco2,bench_symbols_per_kcycle,2596
edec_eco2,cell_area_um2,11495.4
edec_eco2,core_area_um2,62734.1
edec_eco2,die_area_um2,64925.6
edec_eco2,die_aspect,1.19306
edec_eco2,excepted_endpoints,32085
edec_eco2,exceptions,19
edec_eco2,hold_slack_ns,0.002032
edec_eco2,max_delays_ns,1
edec_eco2,period_ns,1.111
edec_eco2,power_mw,84.9747
edec_eco2,setup_slack_ns,0.042771
edec_eco2,symbols_per_kcycle_per_lane,865.333
edec_eco2,synth_cells,64854
edec_eco2,timed_endpoints,59588
edec_eco2,wire_length_um,797940
edec_revb,bench_busy_end_ns,51803.2
edec_revb,bench_busy_start_ns,41.663
edec_revb,bench_cycles,46591
edec_revb,bench_idle_end_ns,54828.4
edec_revb,bench_idle_start_ns,52050.9
edec_revb,bench_lanes,3
edec_revb,bench_symbols_per_kcycle,2596
edec_revb,cell_area_um2,11528
edec_revb,core_area_um2,55632.1
edec_revb,die_area_um2,57711.6
edec_revb,excepted_endpoints,32085
edec_revb,exceptions,19
edec_revb,hold_slack_ns,0.009226
edec_revb,max_delays_ns,1
edec_revb,period_ns,1.111
edec_revb,power_mw,84.675
edec_revb,setup_slack_ns,0.052198
edec_revb,symbols_per_kcycle_per_lane,865.333
edec_revb,synth_cells,64766
edec_revb,timed_endpoints,59588
edec_revb,wire_length_um,824927
edec_revb_eco1,bench_busy_end_ns,51803.2
edec_revb_eco1,bench_busy_start_ns,41.663
edec_revb_eco1,bench_cycles,46591
edec_revb_eco1,bench_idle_end_ns,54832.8
edec_revb_eco1,bench_idle_start_ns,52055.3
edec_revb_eco1,bench_lane_done_min_interval_cycles,7
edec_revb_eco1,bench_lanes,3
edec_revb_eco1,bench_symbols_per_kcycle,2596
edec_revb_eco1,cell_area_um2,11528
edec_revb_eco1,core_area_um2,55632.1
edec_revb_eco1,die_area_um2,57711.6
edec_revb_eco1,excepted_endpoints,32085
edec_revb_eco1,exceptions,19
edec_revb_eco1,hold_slack_ns,0.009226
edec_revb_eco1,max_delays_ns,1
edec_revb_eco1,period_ns,1.111
edec_revb_eco1,power_mw,84.6715
edec_revb_eco1,setup_slack_ns,0.052198
edec_revb_eco1,symbols_per_kcycle_per_lane,865.333
edec_revb_eco1,synth_cells,65657
edec_revb_eco1,timed_endpoints,59588
edec_revb_eco1,wire_length_um,825061
edec_revb_eco2,bench_busy_end_ns,51803.2
edec_revb_eco2,bench_busy_start_ns,41.663
edec_revb_eco2,bench_cycles,46591
edec_revb_eco2,bench_idle_end_ns,54832.8
edec_revb_eco2,bench_idle_start_ns,52055.3
edec_revb_eco2,bench_lane_done_min_interval_cycles,7
edec_revb_eco2,bench_lanes,3
edec_revb_eco2,bench_symbols_per_kcycle,2596
edec_revb_eco2,cell_area_um2,11528
edec_revb_eco2,core_area_um2,55632.1
edec_revb_eco2,die_area_um2,57711.6
edec_revb_eco2,excepted_endpoints,32085
edec_revb_eco2,exceptions,19
edec_revb_eco2,hold_slack_ns,0.009226
edec_revb_eco2,max_delays_ns,1
edec_revb_eco2,period_ns,1.111
edec_revb_eco2,power_mw,84.6723
edec_revb_eco2,setup_slack_ns,0.052197
edec_revb_eco2,symbols_per_kcycle_per_lane,865.333
edec_revb_eco2,synth_cells,64854
edec_revb_eco2,timed_endpoints,59588
edec_revb_eco2,wire_length_um,825405
