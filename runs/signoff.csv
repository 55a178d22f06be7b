name,figure,value
srsce,bench_group_cycles,52222
srsce,bench_latency192_cycles,1532
srsce,bench_latency480_cycles,4552
srsce,bench_latency_cycles,7152
srsce,bench_stream_end_ns,203828
srsce,bench_stream_start_ns,15006
srsce,synth_cells,108259
