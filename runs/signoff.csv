name,figure,value
spur_canceller,bench_cycles_per_sample,16
spur_canceller,bench_idle_end_ns,32586.6
spur_canceller,bench_idle_start_ns,30552.1
spur_canceller,cell_area_um2,13003.5
spur_canceller,core_area_um2,39269.8
spur_canceller,die_area_um2,41007.7
spur_canceller,excepted_endpoints,132
spur_canceller,exceptions,7
spur_canceller,hold_slack_ns,0.0096
spur_canceller,max_delays_ns,1.01725
spur_canceller,period_ns,1.01725
spur_canceller,power_mw,113.973
spur_canceller,setup_slack_ns,0.023581
spur_canceller,synth_cells,65771
spur_canceller,timed_endpoints,86684
spur_canceller,wire_length_um,692564
spur_canceller_7lanes,bench_cycles_per_sample,16
spur_canceller_7lanes,bench_idle_end_ns,33302.7
spur_canceller_7lanes,bench_idle_start_ns,31268.2
spur_canceller_7lanes,cell_area_um2,14850.6
spur_canceller_7lanes,core_area_um2,43366.8
spur_canceller_7lanes,die_area_um2,45192.2
spur_canceller_7lanes,excepted_endpoints,132
spur_canceller_7lanes,exceptions,7
spur_canceller_7lanes,hold_slack_ns,0.008183
spur_canceller_7lanes,max_delays_ns,1.01725
spur_canceller_7lanes,period_ns,1.01725
spur_canceller_7lanes,power_mw,123.92
spur_canceller_7lanes,setup_slack_ns,0.022895
spur_canceller_7lanes,synth_cells,75813
spur_canceller_7lanes,timed_endpoints,97950
spur_canceller_7lanes,wire_length_um,768411
spur_canceller_compact,bench_cycles_per_sample,16
spur_canceller_compact,bench_idle_end_ns,32586.6
spur_canceller_compact,bench_idle_start_ns,30552.1
spur_canceller_compact,cell_area_um2,12886
spur_canceller_compact,core_area_um2,31178.7
spur_canceller_compact,die_area_um2,32729.3
spur_canceller_compact,excepted_endpoints,132
spur_canceller_compact,exceptions,7
spur_canceller_compact,hold_slack_ns,0.008618
spur_canceller_compact,max_delays_ns,1.01725
spur_canceller_compact,period_ns,1.01725
spur_canceller_compact,power_mw,113.108
spur_canceller_compact,setup_slack_ns,0.010756
spur_canceller_compact,synth_cells,65346
spur_canceller_compact,timed_endpoints,87407
spur_canceller_compact,wire_length_um,648083
spur_canceller_eco,bench_cycles_per_sample,16
spur_canceller_eco,bench_idle_end_ns,32586.6
spur_canceller_eco,bench_idle_start_ns,30552.1
spur_canceller_eco,cell_area_um2,13003.5
spur_canceller_eco,core_area_um2,39269.8
spur_canceller_eco,die_area_um2,41007.7
spur_canceller_eco,excepted_endpoints,132
spur_canceller_eco,exceptions,7
spur_canceller_eco,hold_slack_ns,0.009543
spur_canceller_eco,max_delays_ns,1.01725
spur_canceller_eco,period_ns,1.01725
spur_canceller_eco,power_mw,113.655
spur_canceller_eco,setup_slack_ns,0.01549
spur_canceller_eco,synth_cells,65771
spur_canceller_eco,timed_endpoints,86684
spur_canceller_eco,wire_length_um,692564
spur_canceller_hold,bench_cycles_per_sample,16
spur_canceller_hold,bench_idle_end_ns,32586.6
spur_canceller_hold,bench_idle_start_ns,30552.1
spur_canceller_hold,cell_area_um2,13031.3
spur_canceller_hold,core_area_um2,39269.8
spur_canceller_hold,die_area_um2,41007.7
spur_canceller_hold,excepted_endpoints,132
spur_canceller_hold,exceptions,7
spur_canceller_hold,hold_slack_ns,0.009543
spur_canceller_hold,max_delays_ns,1.01725
spur_canceller_hold,period_ns,1.01725
spur_canceller_hold,power_mw,113.701
spur_canceller_hold,setup_slack_ns,0.014506
spur_canceller_hold,synth_cells,65236
spur_canceller_hold,timed_endpoints,86894
spur_canceller_hold,wire_length_um,695324
spur_canceller_hold_edit,bench_cycles_per_sample,16
spur_canceller_hold_edit,bench_idle_end_ns,32586.6
spur_canceller_hold_edit,bench_idle_start_ns,30552.1
spur_canceller_hold_edit,cell_area_um2,13178.7
spur_canceller_hold_edit,core_area_um2,39269.8
spur_canceller_hold_edit,die_area_um2,41007.7
spur_canceller_hold_edit,excepted_endpoints,132
spur_canceller_hold_edit,exceptions,7
spur_canceller_hold_edit,hold_slack_ns,0.009355
spur_canceller_hold_edit,max_delays_ns,1.01725
spur_canceller_hold_edit,period_ns,1.01725
spur_canceller_hold_edit,power_mw,113.935
spur_canceller_hold_edit,setup_slack_ns,0.013625
spur_canceller_hold_edit,synth_cells,65346
spur_canceller_hold_edit,timed_endpoints,87404
spur_canceller_hold_edit,wire_length_um,698900
spur_canceller_spares,bench_cycles_per_sample,16
spur_canceller_spares,bench_idle_end_ns,32586.6
spur_canceller_spares,bench_idle_start_ns,30552.1
spur_canceller_spares,cell_area_um2,13178.7
spur_canceller_spares,core_area_um2,39269.8
spur_canceller_spares,die_area_um2,41007.7
spur_canceller_spares,excepted_endpoints,132
spur_canceller_spares,exceptions,7
spur_canceller_spares,hold_slack_ns,0.009355
spur_canceller_spares,max_delays_ns,1.01725
spur_canceller_spares,period_ns,1.01725
spur_canceller_spares,power_mw,113.934
spur_canceller_spares,setup_slack_ns,0.013625
spur_canceller_spares,synth_cells,65236
spur_canceller_spares,timed_endpoints,87404
spur_canceller_spares,wire_length_um,698301
