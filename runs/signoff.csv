name,figure,value
qae,bench_full_empty_ops_per_cycle,1.0005
qae,bench_mixed_ops_per_cycle,1.0005
qae,bench_near_full_ops_per_cycle,1
qae,bench_queue_runs_ops_per_cycle,1.0005
qae,bench_resident_ops_per_cycle,1
qae,cell_area_um2,12500.5
qae,core_area_um2,29915.8
qae,die_area_um2,31428.9
qae,excepted_endpoints,6048
qae,exceptions,34
qae,hold_slack_ns,0.002555
qae,max_delays_ns,18.611
qae,period_ns,1.111
qae,power_mw,147.768
qae,setup_slack_ns,0.121728
qae,synth_cells,58488
qae,timed_endpoints,145562
qae,wire_length_um,693135
qae_eco,bench_full_empty_ops_per_cycle,1
qae_eco,bench_resident_ops_per_cycle,1.0005
qae_eco,cell_area_um2,12349.5
qae_eco,core_area_um2,29915.8
qae_eco,die_area_um2,31428.9
qae_eco,excepted_endpoints,6048
qae_eco,exceptions,34
qae_eco,hold_slack_ns,0.001418
qae_eco,max_delays_ns,18.75
qae_eco,period_ns,1.25
qae_eco,power_mw,139.089
qae_eco,setup_slack_ns,0.137143
qae_eco,synth_cells,57293
qae_eco,timed_endpoints,145562
qae_eco,wire_length_um,656950
