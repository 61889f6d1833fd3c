name,figure,value
hap,bench_busy_end_ns,6.29972e+06
hap,bench_busy_start_ns,6.28179e+06
hap,bench_cycles,1390
hap,bench_frame_latency_cycles,1390
hap,bench_idle_end_ns,6.61498e+06
hap,bench_idle_start_ns,6.29984e+06
hap,bench_queued_frame_latency_cycles,2770
hap,cell_area_um2,609736
hap,core_area_um2,4.3907e+06
hap,die_area_um2,4.43605e+06
hap,excepted_endpoints,336
hap,exceptions,15
hap,hold_slack_ns,0.135099
hap,max_delays_ns,12.8
hap,period_ns,12.82
hap,power_mw,70.9994
hap,setup_slack_ns,1.36225
hap,synth_cells,41037
hap,timed_endpoints,44463
hap,wire_length_um,2.69664e+06
hap12,bench_busy_end_ns,6.29972e+06
hap12,bench_busy_start_ns,6.28179e+06
hap12,bench_cycles,1390
hap12,bench_frame_latency_cycles,1390
hap12,bench_idle_end_ns,6.61498e+06
hap12,bench_idle_start_ns,6.29984e+06
hap12,bench_queued_frame_latency_cycles,2770
hap12,cell_area_um2,618476
hap12,core_area_um2,4.3907e+06
hap12,die_area_um2,4.43605e+06
hap12,excepted_endpoints,336
hap12,exceptions,15
hap12,hold_slack_ns,0.107426
hap12,max_delays_ns,12.8
hap12,period_ns,12.82
hap12,power_mw,71.0191
hap12,setup_slack_ns,1.12888
hap12,synth_cells,40965
hap12,timed_endpoints,44468
hap12,wire_length_um,2.70428e+06
hap2,bench_busy_end_ns,6.29972e+06
hap2,bench_busy_start_ns,6.28179e+06
hap2,bench_cycles,1390
hap2,bench_frame_latency_cycles,1390
hap2,bench_idle_end_ns,6.61498e+06
hap2,bench_idle_start_ns,6.29984e+06
hap2,bench_queued_frame_latency_cycles,2770
hap2,cell_area_um2,596181
hap2,core_area_um2,4.3907e+06
hap2,die_area_um2,4.43605e+06
hap2,excepted_endpoints,336
hap2,exceptions,15
hap2,hold_slack_ns,0.123943
hap2,max_delays_ns,12.8
hap2,period_ns,12.82
hap2,power_mw,69.6503
hap2,setup_slack_ns,1.01434
hap2,synth_cells,40965
hap2,timed_endpoints,44468
hap2,wire_length_um,2.71999e+06
hap21,bench_busy_end_ns,6.29972e+06
hap21,bench_busy_start_ns,6.28179e+06
hap21,bench_cycles,1390
hap21,bench_frame_latency_cycles,1390
hap21,bench_idle_end_ns,6.61498e+06
hap21,bench_idle_start_ns,6.29984e+06
hap21,bench_queued_frame_latency_cycles,2770
hap21,cell_area_um2,600194
hap21,core_area_um2,4.3907e+06
hap21,die_area_um2,4.43605e+06
hap21,excepted_endpoints,336
hap21,exceptions,15
hap21,hold_slack_ns,0.109628
hap21,max_delays_ns,12.8
hap21,period_ns,12.82
hap21,power_mw,68.7156
hap21,setup_slack_ns,1.31875
hap21,synth_cells,40915
hap21,timed_endpoints,44478
hap21,wire_length_um,2.68027e+06
hap3,bench_busy_end_ns,5.12907e+06
hap3,bench_busy_start_ns,5.11485e+06
hap3,bench_cycles,1390
hap3,bench_frame_latency_cycles,1390
hap3,bench_idle_end_ns,5.37917e+06
hap3,bench_idle_start_ns,5.12917e+06
hap3,bench_queued_frame_latency_cycles,2770
hap3,cell_area_um2,631856
hap3,core_area_um2,4.3907e+06
hap3,die_area_um2,4.43605e+06
hap3,excepted_endpoints,338
hap3,exceptions,15
hap3,hold_slack_ns,0.111385
hap3,max_delays_ns,10.17
hap3,period_ns,10.17
hap3,power_mw,88.0244
hap3,setup_slack_ns,0.28318
hap3,synth_cells,45549
hap3,timed_endpoints,44479
hap3,wire_length_um,2.92308e+06
hap_eco,bench_busy_end_ns,6.29972e+06
hap_eco,bench_busy_start_ns,6.28179e+06
hap_eco,bench_cycles,1390
hap_eco,bench_frame_latency_cycles,1390
hap_eco,bench_idle_end_ns,6.61498e+06
hap_eco,bench_idle_start_ns,6.29984e+06
hap_eco,bench_queued_frame_latency_cycles,2770
hap_eco,cell_area_um2,618476
hap_eco,core_area_um2,4.3907e+06
hap_eco,die_area_um2,4.43605e+06
hap_eco,excepted_endpoints,336
hap_eco,exceptions,15
hap_eco,hold_slack_ns,0.135295
hap_eco,max_delays_ns,12.8
hap_eco,period_ns,12.82
hap_eco,power_mw,71.0045
hap_eco,setup_slack_ns,1.36043
hap_eco,synth_cells,41037
hap_eco,timed_endpoints,44463
hap_eco,wire_length_um,2.70105e+06
