name,figure,value
ttr_monitor,bench_cycles,53508
ttr_monitor,bench_samples_per_cycle,1
ttr_monitor,cell_area_um2,785789
ttr_monitor,core_area_um2,2.30134e+06
ttr_monitor,die_area_um2,2.37374e+06
ttr_monitor,excepted_endpoints,11534
ttr_monitor,exceptions,52
ttr_monitor,hold_slack_ns,0.061083
ttr_monitor,max_delays_ns,7.14
ttr_monitor,period_ns,7.14
ttr_monitor,power_mw,15.7015
ttr_monitor,setup_slack_ns,0.607336
ttr_monitor,synth_cells,44220
ttr_monitor,timed_endpoints,45127
ttr_monitor,wire_length_um,2.51975e+06
ttr_monitor_eco,bench_cycles,53508
ttr_monitor_eco,bench_samples_per_cycle,1
ttr_monitor_eco,cell_area_um2,787021
ttr_monitor_eco,core_area_um2,2.30134e+06
ttr_monitor_eco,die_area_um2,2.37374e+06
ttr_monitor_eco,excepted_endpoints,11530
ttr_monitor_eco,exceptions,52
ttr_monitor_eco,hold_slack_ns,0.071495
ttr_monitor_eco,max_delays_ns,7.14
ttr_monitor_eco,period_ns,7.14
ttr_monitor_eco,power_mw,15.7913
ttr_monitor_eco,setup_slack_ns,0.628018
ttr_monitor_eco,synth_cells,44110
ttr_monitor_eco,timed_endpoints,45125
ttr_monitor_eco,wire_length_um,2.57822e+06
ttr_monitor_f160,bench_cycles,57565
ttr_monitor_f160,bench_samples_per_cycle,1
ttr_monitor_f160,cell_area_um2,783440
ttr_monitor_f160,core_area_um2,2.3061e+06
ttr_monitor_f160,die_area_um2,2.37859e+06
ttr_monitor_f160,excepted_endpoints,11526
ttr_monitor_f160,exceptions,52
ttr_monitor_f160,hold_slack_ns,0.074906
ttr_monitor_f160,max_delays_ns,6.25
ttr_monitor_f160,period_ns,6.25
ttr_monitor_f160,power_mw,17.3989
ttr_monitor_f160,setup_slack_ns,0.037635
ttr_monitor_f160,synth_cells,43393
ttr_monitor_f160,timed_endpoints,45123
ttr_monitor_f160,wire_length_um,2.97073e+06
ttr_monitor_t4,bench_cycles,58642
ttr_monitor_t4,bench_samples_per_cycle,1
ttr_monitor_t4,cell_area_um2,844950
ttr_monitor_t4,core_area_um2,2.41965e+06
ttr_monitor_t4,die_area_um2,2.49389e+06
ttr_monitor_t4,excepted_endpoints,12492
ttr_monitor_t4,exceptions,52
ttr_monitor_t4,hold_slack_ns,0.076761
ttr_monitor_t4,max_delays_ns,7.14
ttr_monitor_t4,period_ns,7.14
ttr_monitor_t4,power_mw,16.0372
ttr_monitor_t4,setup_slack_ns,0.290829
ttr_monitor_t4,synth_cells,47678
ttr_monitor_t4,timed_endpoints,48915
ttr_monitor_t4,wire_length_um,2.83848e+06
