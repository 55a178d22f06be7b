name,figure,value
srsce,bench_group_cycles,52222
srsce,bench_latency192_cycles,1532
srsce,bench_latency480_cycles,4552
srsce,bench_latency_cycles,7152
srsce,bench_stream_end_ns,203828
srsce,bench_stream_start_ns,15006
srsce,cell_area_um2,16488.1
srsce,core_area_um2,54630.4
srsce,die_area_um2,56802.1
srsce,excepted_endpoints,24
srsce,exceptions,5
srsce,hold_slack_ns,0.002131
srsce,multicycles,3
srsce,period_ns,0.904224
srsce,power_mw,120.275
srsce,setup_slack_ns,-0.030929
srsce,synth_cells,108259
srsce,timed_endpoints,68182
srsce,wire_length_um,701618
