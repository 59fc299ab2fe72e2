name,figure,value
qae,bench_full_empty_ops_per_cycle,1
qae,bench_resident_ops_per_cycle,1
qae,cell_area_um2,12403.6
qae,core_area_um2,29915.8
qae,die_area_um2,31428.9
qae,excepted_endpoints,6048
qae,exceptions,34
qae,hold_slack_ns,0.006186
qae,max_delays_ns,18.75
qae,period_ns,1.25
qae,power_mw,138.918
qae,setup_slack_ns,0.102442
qae,synth_cells,57452
qae,timed_endpoints,145254
qae,wire_length_um,694097
