name,figure,value
spur_canceller,bench_cycles_per_sample,16
spur_canceller,bench_idle_end_ns,32472.7
spur_canceller,bench_idle_start_ns,30438.2
spur_canceller,cell_area_um2,12906
spur_canceller,core_area_um2,39269.8
spur_canceller,die_area_um2,41007.7
spur_canceller,excepted_endpoints,132
spur_canceller,exceptions,8
spur_canceller,hold_slack_ns,0.008894
spur_canceller,max_delays_ns,1.01725
spur_canceller,period_ns,1.01725
spur_canceller,power_mw,114.328
spur_canceller,setup_slack_ns,0.019172
spur_canceller,synth_cells,65047
spur_canceller,timed_endpoints,69504
spur_canceller,wire_length_um,685527
