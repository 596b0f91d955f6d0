name,figure,value
ocb,bench_accept_pct,100
ocb,bench_commit_latency_cycles,6
ocb,bench_commit_to_dv_ps,10575
ocb,bench_cycles,16984
ocb,bench_dense_release_pct,70
ocb,bench_full_release_pct,100
ocb,bench_release_pct,100
ocb,bench_single_queue_busy_release_pct,100
ocb,bench_single_queue_recovered_pct,100
ocb,bench_single_queue_release_pct,100
ocb,cell_area_um2,19349.6
ocb,core_area_um2,43792.3
ocb,die_area_um2,44755.9
ocb,excepted_endpoints,5184
ocb,exceptions,14
ocb,hold_slack_ns,0.006074
ocb,max_delays_ns,1
ocb,period_ns,1
ocb,power_mw,148.5
ocb,setup_slack_ns,0.00236
ocb,synth_cells,114315
ocb,timed_endpoints,82858
ocb,wire_length_um,1.10177e+06
ocb_epochs,bench_accept_pct,100
ocb_epochs,bench_commit_latency_cycles,6
ocb_epochs,bench_commit_to_dv_ps,10825
ocb_epochs,bench_cycles,16963
ocb_epochs,bench_dense_release_pct,64
ocb_epochs,bench_release_pct,100
ocb_epochs,bench_single_queue_busy_release_pct,100
ocb_epochs,bench_single_queue_recovered_pct,100
ocb_epochs,bench_single_queue_release_pct,100
ocb_epochs,cell_area_um2,17190.8
ocb_epochs,core_area_um2,43792.3
ocb_epochs,die_area_um2,44755.9
ocb_epochs,excepted_endpoints,5176
ocb_epochs,exceptions,14
ocb_epochs,hold_slack_ns,0.005234
ocb_epochs,max_delays_ns,1
ocb_epochs,period_ns,1
ocb_epochs,power_mw,138.85
ocb_epochs,setup_slack_ns,-0.002607
ocb_epochs,synth_cells,101035
ocb_epochs,timed_endpoints,72982
ocb_epochs,wire_length_um,1.00508e+06
