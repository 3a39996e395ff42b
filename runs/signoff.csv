name,figure,value
bis,bench_lookup_rate_distinct_pct,100
bis,bench_lookup_rate_hot_lines_pct,33.1
bis,bench_lookup_rate_pct,28.9
bis,bench_lookup_rate_two_sets_pct,28.9
bis,bench_window_end_ns,4087.2
bis,bench_window_start_ns,1809.8
bis,cell_area_um2,7656.07
bis,core_area_um2,32842.1
bis,die_area_um2,34816.6
bis,excepted_endpoints,3444
bis,exceptions,20
bis,hold_slack_ns,0.00995
bis,max_delays_ns,11.111
bis,period_ns,1.111
bis,power_mw,62.0625
bis,setup_slack_ns,0.16929
bis,synth_cells,40743
bis,timed_endpoints,44479
bis,wire_length_um,496737
bis_1000,bench_lookup_rate_distinct_pct,100
bis_1000,bench_lookup_rate_hot_lines_pct,32.5
bis_1000,bench_lookup_rate_pct,28.9
bis_1000,bench_lookup_rate_two_sets_pct,28.9
bis_1000,bench_window_end_ns,3722.5
bis_1000,bench_window_start_ns,1674.5
bis_1000,cell_area_um2,7656.07
bis_1000,core_area_um2,32842.1
bis_1000,die_area_um2,34816.6
bis_1000,excepted_endpoints,3444
bis_1000,exceptions,20
bis_1000,hold_slack_ns,0.00995
bis_1000,max_delays_ns,11
bis_1000,period_ns,1
bis_1000,power_mw,68.8166
bis_1000,setup_slack_ns,0.05829
bis_1000,synth_cells,40743
bis_1000,timed_endpoints,44479
bis_1000,wire_length_um,496737
bis_2to1,bench_lookup_rate_distinct_pct,100
bis_2to1,bench_lookup_rate_hot_lines_pct,33.1
bis_2to1,bench_lookup_rate_pct,28.9
bis_2to1,bench_lookup_rate_two_sets_pct,28.9
bis_2to1,bench_window_end_ns,4087.2
bis_2to1,bench_window_start_ns,1809.8
bis_2to1,cell_area_um2,7742.65
bis_2to1,core_area_um2,32963.6
bis_2to1,die_area_um2,34848
bis_2to1,excepted_endpoints,3444
bis_2to1,exceptions,20
bis_2to1,hold_slack_ns,0.008775
bis_2to1,max_delays_ns,11.111
bis_2to1,period_ns,1.111
bis_2to1,power_mw,62.1214
bis_2to1,setup_slack_ns,0.133525
bis_2to1,synth_cells,40745
bis_2to1,timed_endpoints,44479
bis_2to1,wire_length_um,528246
bis_2to1_1000,bench_lookup_rate_distinct_pct,100
bis_2to1_1000,bench_lookup_rate_hot_lines_pct,32.5
bis_2to1_1000,bench_lookup_rate_pct,28.9
bis_2to1_1000,bench_lookup_rate_two_sets_pct,28.9
bis_2to1_1000,bench_window_end_ns,3722.5
bis_2to1_1000,bench_window_start_ns,1674.5
bis_2to1_1000,cell_area_um2,7742.65
bis_2to1_1000,core_area_um2,32963.6
bis_2to1_1000,die_area_um2,34848
bis_2to1_1000,excepted_endpoints,3444
bis_2to1_1000,exceptions,20
bis_2to1_1000,hold_slack_ns,0.008775
bis_2to1_1000,max_delays_ns,11
bis_2to1_1000,period_ns,1
bis_2to1_1000,power_mw,68.8674
bis_2to1_1000,setup_slack_ns,0.022525
bis_2to1_1000,synth_cells,40745
bis_2to1_1000,timed_endpoints,44479
bis_2to1_1000,wire_length_um,528246
bis_rev1,bench_lookup_rate_pct,100
bis_rev1,bench_window_end_ns,4347.4
bis_rev1,bench_window_start_ns,2070
bis_rev1,cell_area_um2,7702.96
bis_rev1,core_area_um2,32842.1
bis_rev1,die_area_um2,34816.6
bis_rev1,excepted_endpoints,3344
bis_rev1,exceptions,20
bis_rev1,hold_slack_ns,0.009122
bis_rev1,max_delays_ns,11.111
bis_rev1,period_ns,1.111
bis_rev1,power_mw,63.4985
bis_rev1,setup_slack_ns,0.170165
bis_rev1,synth_cells,40212
bis_rev1,timed_endpoints,44277
bis_rev1,wire_length_um,506886
bis_rev1_1000,bench_lookup_rate_pct,100
bis_rev1_1000,bench_window_end_ns,3934.5
bis_rev1_1000,bench_window_start_ns,1886.5
bis_rev1_1000,cell_area_um2,7702.96
bis_rev1_1000,core_area_um2,32842.1
bis_rev1_1000,die_area_um2,34816.6
bis_rev1_1000,excepted_endpoints,3344
bis_rev1_1000,exceptions,20
bis_rev1_1000,hold_slack_ns,0.009122
bis_rev1_1000,max_delays_ns,11
bis_rev1_1000,period_ns,1
bis_rev1_1000,power_mw,70.2718
bis_rev1_1000,setup_slack_ns,0.059165
bis_rev1_1000,synth_cells,40212
bis_rev1_1000,timed_endpoints,44277
bis_rev1_1000,wire_length_um,506886
