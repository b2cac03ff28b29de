name,figure,value
ocu_cluster,bench_cull_latency_cycles,7
ocu_cluster,bench_cull_latency_updates_cycles,18
ocu_cluster,bench_cull_rate_pct,100
ocu_cluster,bench_cull_rate_updates_pct,51.1
ocu_cluster,bench_sample_rate_pct,99.7
ocu_cluster,cell_area_um2,4845.42
ocu_cluster,core_area_um2,42687.7
ocu_cluster,die_area_um2,43596.7
ocu_cluster,excepted_endpoints,0
ocu_cluster,exceptions,1
ocu_cluster,hold_slack_ns,0.007615
ocu_cluster,period_ns,1
ocu_cluster,power_mw,181.214
ocu_cluster,setup_slack_ns,0.026636
ocu_cluster,synth_cells,27425
ocu_cluster,timed_endpoints,31135
ocu_cluster,wire_length_um,239104
ocu_cluster_eco,bench_cull_latency_cycles,7
ocu_cluster_eco,bench_cull_latency_updates_cycles,18
ocu_cluster_eco,bench_cull_rate_pct,100
ocu_cluster_eco,bench_cull_rate_updates_pct,51.1
ocu_cluster_eco,bench_sample_rate_pct,99.7
ocu_cluster_eco,cell_area_um2,4842.7
ocu_cluster_eco,core_area_um2,42687.7
ocu_cluster_eco,die_area_um2,43596.7
ocu_cluster_eco,excepted_endpoints,0
ocu_cluster_eco,exceptions,2
ocu_cluster_eco,hold_slack_ns,0.002552
ocu_cluster_eco,period_ns,1
ocu_cluster_eco,power_mw,180.844
ocu_cluster_eco,setup_slack_ns,0.001871
ocu_cluster_eco,synth_cells,27234
ocu_cluster_eco,timed_endpoints,24984
ocu_cluster_eco,wire_length_um,251474
ocu_slice,bench_cull_latency_cycles,7
ocu_slice,bench_cull_latency_updates_cycles,18
ocu_slice,bench_cull_rate_pct,100
ocu_slice,bench_cull_rate_updates_pct,51.1
ocu_slice,bench_sample_rate_pct,99.7
ocu_slice,cell_area_um2,1963.04
ocu_slice,core_area_um2,7784.09
ocu_slice,die_area_um2,8175.53
ocu_slice,excepted_endpoints,0
ocu_slice,exceptions,1
ocu_slice,hold_slack_ns,0.009144
ocu_slice,period_ns,1
ocu_slice,power_mw,41.9436
ocu_slice,setup_slack_ns,0.034476
ocu_slice,synth_cells,14043
ocu_slice,timed_endpoints,10003
ocu_slice,wire_length_um,100423
