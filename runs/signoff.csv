name,figure,value
asrc_port,bench_bist_cycles,5164
asrc_port,bench_cycles,113281
asrc_port,bench_latency_cycles,289
asrc_port,bench_missed_frames,0
asrc_port,cell_area_um2,483690
asrc_port,core_area_um2,1.48569e+06
asrc_port,die_area_um2,1.50474e+06
asrc_port,excepted_endpoints,980
asrc_port,exceptions,15
asrc_port,hold_slack_ns,0.011959
asrc_port,max_delays_ns,8.68
asrc_port,period_ns,8.68
asrc_port,power_mw,18.0725
asrc_port,setup_slack_ns,1.08323
asrc_port,synth_cells,17831
asrc_port,timed_endpoints,38186
asrc_port,wire_length_um,1.51285e+06
