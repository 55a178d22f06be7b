name,figure,value
srsce,bench_group_cycles,52222
srsce,bench_latency192_cycles,1532
srsce,bench_latency480_cycles,4552
srsce,bench_latency_cycles,7152
srsce,bench_stream_end_ns,203828
srsce,bench_stream_start_ns,15006
srsce,cell_area_um2,16615
srsce,core_area_um2,54766.7
srsce,die_area_um2,56888.4
srsce,excepted_endpoints,24
srsce,exceptions,5
srsce,hold_slack_ns,0.005725
srsce,multicycles,3
srsce,period_ns,0.904224
srsce,power_mw,123.561
srsce,setup_slack_ns,0.022523
srsce,synth_cells,108889
srsce,timed_endpoints,68948
srsce,wire_length_um,781401
