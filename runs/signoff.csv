name,figure,value
ocb,bench_accept_pct,100
ocb,bench_commit_latency_cycles,6
ocb,bench_commit_to_dv_ps,10825
ocb,bench_cycles,16963
ocb,bench_dense_release_pct,64
ocb,bench_release_pct,100
ocb,bench_single_queue_busy_release_pct,100
ocb,bench_single_queue_recovered_pct,100
ocb,bench_single_queue_release_pct,100
ocb,cell_area_um2,16754.4
ocb,core_area_um2,43792.3
ocb,die_area_um2,44755.9
ocb,excepted_endpoints,5176
ocb,exceptions,14
ocb,hold_slack_ns,9e-06
ocb,max_delays_ns,1
ocb,period_ns,1
ocb,power_mw,138.077
ocb,setup_slack_ns,0.029751
ocb,synth_cells,98792
ocb,timed_endpoints,72886
ocb,wire_length_um,932887
