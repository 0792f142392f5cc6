name,figure,value
drx_rx,bench_combine_cycles,268
drx_rx,bench_record_latency_cycles,294
drx_rx,bench_sample_cycles,7
drx_rx,cell_area_um2,803999
drx_rx,core_area_um2,2.66833e+06
drx_rx,die_area_um2,2.68832e+06
drx_rx,excepted_endpoints,158
drx_rx,exceptions,12
drx_rx,hold_slack_ns,0.050423
drx_rx,max_delays_ns,8.51
drx_rx,period_ns,8.51
drx_rx,power_mw,47.7738
drx_rx,setup_slack_ns,0.169813
drx_rx,synth_cells,30307
drx_rx,timed_endpoints,43046
drx_rx,wire_length_um,2.08506e+06
drx_rx_eco,bench_combine_cycles,268
drx_rx_eco,bench_sample_cycles,7
drx_rx_eco,cell_area_um2,778592
drx_rx_eco,core_area_um2,2.66833e+06
drx_rx_eco,die_area_um2,2.68832e+06
drx_rx_eco,excepted_endpoints,148
drx_rx_eco,exceptions,12
drx_rx_eco,hold_slack_ns,0.050274
drx_rx_eco,max_delays_ns,8.51
drx_rx_eco,period_ns,8.51
drx_rx_eco,power_mw,43.0941
drx_rx_eco,setup_slack_ns,0.110584
drx_rx_eco,synth_cells,29763
drx_rx_eco,timed_endpoints,42447
drx_rx_eco,wire_length_um,2.0304e+06
drx_rx_header,bench_combine_cycles,268
drx_rx_header,bench_record_latency_cycles,294
drx_rx_header,bench_sample_cycles,7
drx_rx_header,cell_area_um2,781252
drx_rx_header,core_area_um2,2.66833e+06
drx_rx_header,die_area_um2,2.68832e+06
drx_rx_header,excepted_endpoints,148
drx_rx_header,exceptions,12
drx_rx_header,hold_slack_ns,0.046837
drx_rx_header,max_delays_ns,8.51
drx_rx_header,period_ns,8.51
drx_rx_header,power_mw,43.2125
drx_rx_header,setup_slack_ns,0.169306
drx_rx_header,synth_cells,30113
drx_rx_header,timed_endpoints,42549
drx_rx_header,wire_length_um,2.05135e+06
drx_top,bench_combine_cycles,268
drx_top,cell_area_um2,662347
drx_top,core_area_um2,1.41432e+07
drx_top,die_area_um2,1.42017e+07
drx_top,excepted_endpoints,40
drx_top,exceptions,9
drx_top,hold_slack_ns,0.034978
drx_top,max_delays_ns,8.51
drx_top,period_ns,8.51
drx_top,power_mw,246.894
drx_top,setup_slack_ns,0.260394
drx_top,synth_cells,32337
drx_top,timed_endpoints,30716
drx_top,wire_length_um,3.71168e+06
drx_top_eco,bench_combine_cycles,268
drx_top_eco,cell_area_um2,607506
drx_top_eco,core_area_um2,1.41432e+07
drx_top_eco,die_area_um2,1.42017e+07
drx_top_eco,excepted_endpoints,44
drx_top_eco,exceptions,9
drx_top_eco,hold_slack_ns,0.050087
drx_top_eco,max_delays_ns,8.51
drx_top_eco,period_ns,8.51
drx_top_eco,power_mw,223.119
drx_top_eco,setup_slack_ns,0.275318
drx_top_eco,synth_cells,34600
drx_top_eco,timed_endpoints,29066
drx_top_eco,wire_length_um,3.4525e+06
