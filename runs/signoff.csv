name,figure,value
edf,bench_lanes,2
edf,bench_row_cycles,2530
edf,bench_steady_from_ns,678669
edf,bench_steady_to_ns,1.35326e+06
edf,cell_area_um2,1.98283e+06
edf,core_area_um2,6.32178e+06
edf,die_area_um2,6.4325e+06
edf,excepted_endpoints,4114
edf,exceptions,12
edf,hold_slack_ns,-0.064813
edf,max_delays_ns,68.333
edf,period_ns,8.333
edf,power_mw,86.9647
edf,setup_slack_ns,-0.362371
edf,strip_row_lane_cycles,5060
edf,synth_cells,135432
edf,timed_endpoints,77410
edf,wire_length_um,7.75001e+06
