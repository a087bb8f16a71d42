name,figure,value
nozzle_monitor,bench_dropped_samples,0
nozzle_monitor,bench_samples_per_kcycle,2000
nozzle_monitor,bench_snapshot_end_ns,55206
nozzle_monitor,bench_snapshot_start_ns,18926
nozzle_monitor,cell_area_um2,1.04558e+06
nozzle_monitor,core_area_um2,7.44974e+06
nozzle_monitor,die_area_um2,7.50428e+06
nozzle_monitor,excepted_endpoints,4574
nozzle_monitor,exceptions,12
nozzle_monitor,hold_slack_ns,0.059311
nozzle_monitor,max_delays_ns,9.259
nozzle_monitor,period_ns,9.259
nozzle_monitor,power_mw,315.491
nozzle_monitor,setup_slack_ns,0.104542
nozzle_monitor,synth_cells,82810
nozzle_monitor,timed_endpoints,51891
nozzle_monitor,wire_length_um,4.59555e+06
nozzle_monitor_lp,bench_dropped_samples,0
nozzle_monitor_lp,bench_samples_per_kcycle,2000
nozzle_monitor_lp,bench_snapshot_end_ns,55206
nozzle_monitor_lp,bench_snapshot_start_ns,18926
nozzle_monitor_lp,cell_area_um2,960982
nozzle_monitor_lp,core_area_um2,7.44974e+06
nozzle_monitor_lp,die_area_um2,7.50428e+06
nozzle_monitor_lp,excepted_endpoints,4578
nozzle_monitor_lp,exceptions,12
nozzle_monitor_lp,hold_slack_ns,0.103382
nozzle_monitor_lp,max_delays_ns,9.259
nozzle_monitor_lp,period_ns,9.259
nozzle_monitor_lp,power_mw,303.968
nozzle_monitor_lp,setup_slack_ns,0.183868
nozzle_monitor_lp,synth_cells,82810
nozzle_monitor_lp,timed_endpoints,51893
nozzle_monitor_lp,wire_length_um,4.47497e+06
nozzle_monitor_reva1,bench_dropped_samples,0
nozzle_monitor_reva1,bench_samples_per_kcycle,2000
nozzle_monitor_reva1,bench_snapshot_end_ns,55206
nozzle_monitor_reva1,bench_snapshot_start_ns,18926
nozzle_monitor_reva1,cell_area_um2,1.05205e+06
nozzle_monitor_reva1,core_area_um2,7.44974e+06
nozzle_monitor_reva1,die_area_um2,7.50428e+06
nozzle_monitor_reva1,excepted_endpoints,4580
nozzle_monitor_reva1,exceptions,12
nozzle_monitor_reva1,hold_slack_ns,0.059314
nozzle_monitor_reva1,max_delays_ns,9.259
nozzle_monitor_reva1,period_ns,9.259
nozzle_monitor_reva1,power_mw,315.506
nozzle_monitor_reva1,setup_slack_ns,0.104304
nozzle_monitor_reva1,synth_cells,83339
nozzle_monitor_reva1,timed_endpoints,51895
nozzle_monitor_reva1,wire_length_um,4.6013e+06
nozzle_monitor_revb,bench_dropped_samples,0
nozzle_monitor_revb,bench_samples_per_kcycle,2000
nozzle_monitor_revb,bench_snapshot_end_ns,55206
nozzle_monitor_revb,bench_snapshot_start_ns,18926
nozzle_monitor_revb,cell_area_um2,1.05046e+06
nozzle_monitor_revb,core_area_um2,7.44974e+06
nozzle_monitor_revb,die_area_um2,7.50428e+06
nozzle_monitor_revb,eco_cells,357
nozzle_monitor_revb,excepted_endpoints,5352
nozzle_monitor_revb,exceptions,16
nozzle_monitor_revb,hold_slack_ns,0.059134
nozzle_monitor_revb,max_delays_ns,9.259
nozzle_monitor_revb,multicycles,3
nozzle_monitor_revb,period_ns,9.259
nozzle_monitor_revb,power_mw,315.958
nozzle_monitor_revb,setup_slack_ns,0.095655
nozzle_monitor_revb,synth_cells,82730
nozzle_monitor_revb,timed_endpoints,51895
nozzle_monitor_revb,wire_length_um,4.71586e+06
