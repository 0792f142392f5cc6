name,figure,value
drx_rx,bench_combine_cycles,267
drx_rx,bench_sample_cycles,7
drx_rx,cell_area_um2,768190
drx_rx,core_area_um2,2.66833e+06
drx_rx,die_area_um2,2.68832e+06
drx_rx,excepted_endpoints,158
drx_rx,exceptions,12
drx_rx,hold_slack_ns,0.01937
drx_rx,max_delays_ns,8.51
drx_rx,period_ns,8.51
drx_rx,power_mw,42.8836
drx_rx,setup_slack_ns,0.23834
drx_rx,synth_cells,29074
drx_rx,timed_endpoints,42380
drx_rx,wire_length_um,2.00165e+06
