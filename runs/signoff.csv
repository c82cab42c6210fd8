name,figure,value
asrc_port,bench_bist_cycles,5164
asrc_port,bench_cycles,113281
asrc_port,bench_latency_cycles,289
asrc_port,bench_missed_frames,0
asrc_port,cell_area_um2,488464
asrc_port,core_area_um2,1.48569e+06
asrc_port,die_area_um2,1.50474e+06
asrc_port,excepted_endpoints,980
asrc_port,exceptions,15
asrc_port,hold_slack_ns,0.040202
asrc_port,max_delays_ns,8.68
asrc_port,period_ns,8.68
asrc_port,power_mw,18.7461
asrc_port,setup_slack_ns,1.20654
asrc_port,synth_cells,17831
asrc_port,timed_endpoints,38186
asrc_port,wire_length_um,1.50394e+06
asrc_port-eco,bench_bist_cycles,5164
asrc_port-eco,bench_cycles,113281
asrc_port-eco,bench_latency_cycles,289
asrc_port-eco,bench_missed_frames,0
asrc_port-eco,cell_area_um2,488464
asrc_port-eco,core_area_um2,1.48569e+06
asrc_port-eco,die_area_um2,1.50474e+06
asrc_port-eco,excepted_endpoints,980
asrc_port-eco,exceptions,15
asrc_port-eco,hold_slack_ns,0.040202
asrc_port-eco,max_delays_ns,8.68
asrc_port-eco,period_ns,8.68
asrc_port-eco,power_mw,18.7497
asrc_port-eco,setup_slack_ns,1.20654
asrc_port-eco,synth_cells,17799
asrc_port-eco,timed_endpoints,38192
asrc_port-eco,wire_length_um,1.50403e+06
asrc_top,bench_bist_cycles,5164
asrc_top,bench_cycles,113281
asrc_top,bench_latency_cycles,289
asrc_top,bench_missed_frames,0
asrc_top,cell_area_um2,385916
asrc_top,core_area_um2,7.25508e+06
asrc_top,die_area_um2,7.29996e+06
asrc_top,excepted_endpoints,48
asrc_top,exceptions,11
asrc_top,hold_slack_ns,0.016198
asrc_top,max_delays_ns,8.68
asrc_top,period_ns,8.68
asrc_top,power_mw,97.3969
asrc_top,setup_slack_ns,0.106578
asrc_top,synth_cells,10018
asrc_top,timed_endpoints,41087
asrc_top,wire_length_um,3.2149e+06
asrc_top-eco,bench_bist_cycles,5164
asrc_top-eco,bench_cycles,113281
asrc_top-eco,bench_latency_cycles,289
asrc_top-eco,bench_missed_frames,0
asrc_top-eco,cell_area_um2,385916
asrc_top-eco,core_area_um2,7.25508e+06
asrc_top-eco,die_area_um2,7.29996e+06
asrc_top-eco,excepted_endpoints,48
asrc_top-eco,exceptions,11
asrc_top-eco,hold_slack_ns,0.016163
asrc_top-eco,max_delays_ns,8.68
asrc_top-eco,period_ns,8.68
asrc_top-eco,power_mw,97.4148
asrc_top-eco,setup_slack_ns,0.106296
asrc_top-eco,synth_cells,10005
asrc_top-eco,timed_endpoints,41093
asrc_top-eco,wire_length_um,3.21511e+06
