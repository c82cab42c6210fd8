name,figure,value
asrc_port,bench_bist_cycles,5164
asrc_port,bench_cycles,113281
asrc_port,bench_latency_cycles,289
asrc_port,bench_missed_frames,0
asrc_port,cell_area_um2,475282
asrc_port,core_area_um2,1.48569e+06
asrc_port,die_area_um2,1.50474e+06
asrc_port,excepted_endpoints,940
asrc_port,exceptions,15
asrc_port,hold_slack_ns,0.03352
asrc_port,max_delays_ns,8.68
asrc_port,period_ns,8.68
asrc_port,power_mw,7.93305
asrc_port,setup_slack_ns,1.33543
asrc_port,synth_cells,16052
asrc_port,timed_endpoints,38342
asrc_port,wire_length_um,1.47495e+06
asrc_top,bench_bist_cycles,5164
asrc_top,bench_cycles,113281
asrc_top,bench_latency_cycles,289
asrc_top,bench_missed_frames,0
asrc_top,cell_area_um2,376319
asrc_top,core_area_um2,7.25508e+06
asrc_top,die_area_um2,7.29996e+06
asrc_top,excepted_endpoints,52
asrc_top,exceptions,11
asrc_top,hold_slack_ns,0.008529
asrc_top,max_delays_ns,8.68
asrc_top,own_power_mw,5.02721
asrc_top,period_ns,8.68
asrc_top,power_mw,36.7594
asrc_top,setup_slack_ns,0.759441
asrc_top,synth_cells,7882
asrc_top,timed_endpoints,41413
asrc_top,wire_length_um,3.01107e+06
asrc_top_2x2,bench_bist_cycles,5164
asrc_top_2x2,bench_cycles,113281
asrc_top_2x2,bench_latency_cycles,289
asrc_top_2x2,bench_missed_frames,0
asrc_top_2x2,cell_area_um2,372077
asrc_top_2x2,core_area_um2,7.255e+06
asrc_top_2x2,die_area_um2,7.29753e+06
asrc_top_2x2,excepted_endpoints,52
asrc_top_2x2,exceptions,11
asrc_top_2x2,hold_slack_ns,0.01894
asrc_top_2x2,max_delays_ns,8.68
asrc_top_2x2,own_power_mw,4.59872
asrc_top_2x2,period_ns,8.68
asrc_top_2x2,power_mw,36.3309
asrc_top_2x2,setup_slack_ns,0.853563
asrc_top_2x2,synth_cells,7882
asrc_top_2x2,timed_endpoints,41413
asrc_top_2x2,wire_length_um,2.57522e+06
