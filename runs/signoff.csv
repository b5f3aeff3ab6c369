name,figure,value
ttr_monitor,bench_cycles,53508
ttr_monitor,bench_samples_per_cycle,1
ttr_monitor,cell_area_um2,787794
ttr_monitor,core_area_um2,2.30134e+06
ttr_monitor,die_area_um2,2.37374e+06
ttr_monitor,excepted_endpoints,382
ttr_monitor,exceptions,32
ttr_monitor,hold_slack_ns,0.084301
ttr_monitor,max_delays_ns,7.14
ttr_monitor,period_ns,7.14
ttr_monitor,power_mw,15.5343
ttr_monitor,setup_slack_ns,0.369581
ttr_monitor,synth_cells,44240
ttr_monitor,timed_endpoints,28133
ttr_monitor,wire_length_um,2.61251e+06
ttr_monitor_eco,bench_cycles,53508
ttr_monitor_eco,bench_samples_per_cycle,1
ttr_monitor_eco,cell_area_um2,787794
ttr_monitor_eco,core_area_um2,2.30134e+06
ttr_monitor_eco,die_area_um2,2.37374e+06
ttr_monitor_eco,excepted_endpoints,382
ttr_monitor_eco,exceptions,32
ttr_monitor_eco,hold_slack_ns,0.084301
ttr_monitor_eco,max_delays_ns,7.14
ttr_monitor_eco,period_ns,7.14
ttr_monitor_eco,power_mw,15.5347
ttr_monitor_eco,setup_slack_ns,0.369692
ttr_monitor_eco,synth_cells,43371
ttr_monitor_eco,timed_endpoints,28133
ttr_monitor_eco,wire_length_um,2.61398e+06
ttr_monitor_f160,bench_cycles,57565
ttr_monitor_f160,bench_samples_per_cycle,1
ttr_monitor_f160,cell_area_um2,781150
ttr_monitor_f160,core_area_um2,2.3061e+06
ttr_monitor_f160,die_area_um2,2.37859e+06
ttr_monitor_f160,excepted_endpoints,378
ttr_monitor_f160,exceptions,32
ttr_monitor_f160,hold_slack_ns,0.062136
ttr_monitor_f160,max_delays_ns,6.25
ttr_monitor_f160,period_ns,6.25
ttr_monitor_f160,power_mw,16.7981
ttr_monitor_f160,setup_slack_ns,0.1633
ttr_monitor_f160,synth_cells,43598
ttr_monitor_f160,timed_endpoints,28131
ttr_monitor_f160,wire_length_um,2.70065e+06
ttr_monitor_t4,bench_cycles,58642
ttr_monitor_t4,bench_samples_per_cycle,1
ttr_monitor_t4,cell_area_um2,846341
ttr_monitor_t4,core_area_um2,2.41965e+06
ttr_monitor_t4,die_area_um2,2.49389e+06
ttr_monitor_t4,excepted_endpoints,378
ttr_monitor_t4,exceptions,32
ttr_monitor_t4,hold_slack_ns,0.082597
ttr_monitor_t4,max_delays_ns,7.14
ttr_monitor_t4,period_ns,7.14
ttr_monitor_t4,power_mw,15.9156
ttr_monitor_t4,setup_slack_ns,0.598153
ttr_monitor_t4,synth_cells,47691
ttr_monitor_t4,timed_endpoints,30498
ttr_monitor_t4,wire_length_um,2.70559e+06
