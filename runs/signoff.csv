name,figure,value
nozzle_monitor,bench_dropped_samples,0
nozzle_monitor,bench_samples_per_kcycle,2000
nozzle_monitor,bench_snapshot_end_ns,55206
nozzle_monitor,bench_snapshot_start_ns,18926
nozzle_monitor,cell_area_um2,1.04876e+06
nozzle_monitor,core_area_um2,7.49724e+06
nozzle_monitor,die_area_um2,7.54978e+06
nozzle_monitor,excepted_endpoints,4572
nozzle_monitor,exceptions,12
nozzle_monitor,hold_slack_ns,0.078197
nozzle_monitor,max_delays_ns,9.259
nozzle_monitor,period_ns,9.259
nozzle_monitor,power_mw,323.647
nozzle_monitor,setup_slack_ns,0.172981
nozzle_monitor,synth_cells,82056
nozzle_monitor,timed_endpoints,55138
nozzle_monitor,wire_length_um,4.7491e+06
