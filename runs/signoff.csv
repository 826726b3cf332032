name,figure,value
edf,bench_lanes,2
edf,bench_row_cycles,2530
edf,bench_steady_from_ns,678669
edf,bench_steady_to_ns,1.35326e+06
edf,cell_area_um2,1.99107e+06
edf,core_area_um2,6.32178e+06
edf,die_area_um2,6.4325e+06
edf,excepted_endpoints,4112
edf,exceptions,12
edf,hold_slack_ns,-0.110494
edf,max_delays_ns,68.333
edf,period_ns,8.333
edf,power_mw,87.8795
edf,setup_slack_ns,-1.09134
edf,strip_row_lane_cycles,5060
edf,synth_cells,135432
edf,timed_endpoints,77409
edf,wire_length_um,7.77024e+06
