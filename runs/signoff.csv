name,figure,value
nozzle_monitor,bench_dropped_samples,0
nozzle_monitor,bench_samples_per_kcycle,2000
nozzle_monitor,bench_snapshot_end_ns,53566
nozzle_monitor,bench_snapshot_start_ns,18126
nozzle_monitor,cell_area_um2,1.01212e+06
nozzle_monitor,core_area_um2,7.46813e+06
nozzle_monitor,die_area_um2,7.52485e+06
nozzle_monitor,excepted_endpoints,4182
nozzle_monitor,exceptions,12
nozzle_monitor,hold_slack_ns,0.086932
nozzle_monitor,max_delays_ns,9.259
nozzle_monitor,period_ns,9.259
nozzle_monitor,power_mw,315.991
nozzle_monitor,setup_slack_ns,0.240621
nozzle_monitor,synth_cells,81154
nozzle_monitor,timed_endpoints,52299
nozzle_monitor,wire_length_um,4.42063e+06
