name,figure,value
edec,bench_busy_end_ns,51803.2
edec,bench_busy_start_ns,41.663
edec,bench_cycles,46591
edec,bench_idle_end_ns,54828.4
edec,bench_idle_start_ns,52050.9
edec,bench_lanes,3
edec,bench_symbols_per_kcycle,2596
edec,cell_area_um2,11323
edec,core_area_um2,62734.1
edec,die_area_um2,64925.6
edec,excepted_endpoints,32085
edec,exceptions,19
edec,hold_slack_ns,0.003761
edec,max_delays_ns,1
edec,period_ns,1.111
edec,power_mw,84.2844
edec,setup_slack_ns,0.068271
edec,symbols_per_kcycle_per_lane,865.333
edec,synth_cells,64766
edec,timed_endpoints,59588
edec,wire_length_um,787396
