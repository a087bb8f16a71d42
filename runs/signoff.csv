name,figure,value
nozzle_monitor,bench_dropped_samples,0
nozzle_monitor,bench_samples_per_kcycle,2000
nozzle_monitor,bench_snapshot_end_ns,55206
nozzle_monitor,bench_snapshot_start_ns,18926
nozzle_monitor,cell_area_um2,1.15797e+06
nozzle_monitor,core_area_um2,7.59824e+06
nozzle_monitor,die_area_um2,7.64823e+06
nozzle_monitor,excepted_endpoints,4574
nozzle_monitor,exceptions,12
nozzle_monitor,hold_slack_ns,0.129532
nozzle_monitor,max_delays_ns,9.259
nozzle_monitor,period_ns,9.259
nozzle_monitor,power_mw,335.725
nozzle_monitor,setup_slack_ns,0.054531
nozzle_monitor,synth_cells,89920
nozzle_monitor,timed_endpoints,55739
nozzle_monitor,wire_length_um,5.168e+06
nozzle_monitor_lp,bench_dropped_samples,0
nozzle_monitor_lp,bench_samples_per_kcycle,2000
nozzle_monitor_lp,bench_snapshot_end_ns,55206
nozzle_monitor_lp,bench_snapshot_start_ns,18926
nozzle_monitor_lp,cell_area_um2,1.05532e+06
nozzle_monitor_lp,core_area_um2,7.59824e+06
nozzle_monitor_lp,die_area_um2,7.64823e+06
nozzle_monitor_lp,excepted_endpoints,4574
nozzle_monitor_lp,exceptions,12
nozzle_monitor_lp,hold_slack_ns,0.127251
nozzle_monitor_lp,max_delays_ns,9.259
nozzle_monitor_lp,period_ns,9.259
nozzle_monitor_lp,power_mw,323.5
nozzle_monitor_lp,setup_slack_ns,0.08261
nozzle_monitor_lp,synth_cells,89920
nozzle_monitor_lp,timed_endpoints,55739
nozzle_monitor_lp,wire_length_um,4.93394e+06
nozzle_monitor_reva1,bench_dropped_samples,0
nozzle_monitor_reva1,bench_samples_per_kcycle,2000
nozzle_monitor_reva1,bench_snapshot_end_ns,55206
nozzle_monitor_reva1,bench_snapshot_start_ns,18926
nozzle_monitor_reva1,cell_area_um2,1.16462e+06
nozzle_monitor_reva1,core_area_um2,7.59824e+06
nozzle_monitor_reva1,die_area_um2,7.64823e+06
nozzle_monitor_reva1,excepted_endpoints,4580
nozzle_monitor_reva1,exceptions,12
nozzle_monitor_reva1,hold_slack_ns,0.129532
nozzle_monitor_reva1,max_delays_ns,9.259
nozzle_monitor_reva1,period_ns,9.259
nozzle_monitor_reva1,power_mw,335.747
nozzle_monitor_reva1,setup_slack_ns,0.054365
nozzle_monitor_reva1,synth_cells,90705
nozzle_monitor_reva1,timed_endpoints,55743
nozzle_monitor_reva1,wire_length_um,5.1752e+06
nozzle_monitor_revb,bench_dropped_samples,0
nozzle_monitor_revb,bench_samples_per_kcycle,2000
nozzle_monitor_revb,bench_snapshot_end_ns,55206
nozzle_monitor_revb,bench_snapshot_start_ns,18926
nozzle_monitor_revb,cell_area_um2,1.16294e+06
nozzle_monitor_revb,core_area_um2,7.59824e+06
nozzle_monitor_revb,die_area_um2,7.64823e+06
nozzle_monitor_revb,eco_cells,390
nozzle_monitor_revb,excepted_endpoints,5352
nozzle_monitor_revb,exceptions,16
nozzle_monitor_revb,hold_slack_ns,0.129532
nozzle_monitor_revb,max_delays_ns,9.259
nozzle_monitor_revb,multicycles,3
nozzle_monitor_revb,period_ns,9.259
nozzle_monitor_revb,power_mw,336.791
nozzle_monitor_revb,setup_slack_ns,0.019813
nozzle_monitor_revb,synth_cells,90290
nozzle_monitor_revb,timed_endpoints,55743
nozzle_monitor_revb,wire_length_um,5.33571e+06
