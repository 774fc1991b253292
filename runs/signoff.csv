name,figure,value
gannet_cfr,bench_latency_cycles,170246
gannet_cfr,bench_stall_cycles,265
gannet_cfr,bench_symbol_cycles,68007
gannet_cfr,cell_area_um2,5814.18
gannet_cfr,core_area_um2,30537.8
gannet_cfr,die_area_um2,31492.8
gannet_cfr,excepted_endpoints,4704
gannet_cfr,exceptions,16
gannet_cfr,hold_slack_ns,0.009766
gannet_cfr,max_delays_ns,10.8138
gannet_cfr,period_ns,0.813802
gannet_cfr,power_mw,41.465
gannet_cfr,setup_slack_ns,0.041709
gannet_cfr,synth_cells,33845
gannet_cfr,timed_endpoints,28315
gannet_cfr,wire_length_um,360591
gannet_cfr_fast,bench_latency_cycles,170246
gannet_cfr_fast,bench_stall_cycles,221
gannet_cfr_fast,bench_symbol_cycles,67974
gannet_cfr_fast,cell_area_um2,7467.19
gannet_cfr_fast,core_area_um2,30537.8
gannet_cfr_fast,die_area_um2,31492.8
gannet_cfr_fast,excepted_endpoints,4700
gannet_cfr_fast,exceptions,16
gannet_cfr_fast,hold_slack_ns,0.009137
gannet_cfr_fast,max_delays_ns,10.6782
gannet_cfr_fast,period_ns,0.678168
gannet_cfr_fast,power_mw,56.691
gannet_cfr_fast,setup_slack_ns,0.027019
gannet_cfr_fast,synth_cells,40001
gannet_cfr_fast,timed_endpoints,37371
gannet_cfr_fast,wire_length_um,377164
gannet_cfr_fast_area,bench_latency_cycles,170246
gannet_cfr_fast_area,bench_stall_cycles,221
gannet_cfr_fast_area,bench_symbol_cycles,67974
gannet_cfr_fast_area,cell_area_um2,6205.64
gannet_cfr_fast_area,core_area_um2,30537.8
gannet_cfr_fast_area,die_area_um2,31492.8
gannet_cfr_fast_area,excepted_endpoints,4700
gannet_cfr_fast_area,exceptions,16
gannet_cfr_fast_area,hold_slack_ns,0.010139
gannet_cfr_fast_area,max_delays_ns,10.6782
gannet_cfr_fast_area,period_ns,0.678168
gannet_cfr_fast_area,power_mw,52.6156
gannet_cfr_fast_area,setup_slack_ns,0.028491
gannet_cfr_fast_area,synth_cells,33891
gannet_cfr_fast_area,timed_endpoints,30483
gannet_cfr_fast_area,wire_length_um,344208
gannet_cfr_last_symbol,bench_latency_cycles,170246
gannet_cfr_last_symbol,bench_stall_cycles,265
gannet_cfr_last_symbol,bench_symbol_cycles,68007
gannet_cfr_last_symbol,cell_area_um2,5822.1
gannet_cfr_last_symbol,core_area_um2,30537.8
gannet_cfr_last_symbol,die_area_um2,31492.8
gannet_cfr_last_symbol,excepted_endpoints,4704
gannet_cfr_last_symbol,exceptions,16
gannet_cfr_last_symbol,hold_slack_ns,0.009766
gannet_cfr_last_symbol,max_delays_ns,10.8138
gannet_cfr_last_symbol,period_ns,0.813802
gannet_cfr_last_symbol,power_mw,41.4622
gannet_cfr_last_symbol,setup_slack_ns,0.041709
gannet_cfr_last_symbol,synth_cells,33582
gannet_cfr_last_symbol,timed_endpoints,28359
gannet_cfr_last_symbol,wire_length_um,361548
gannet_cfr_low_power,bench_latency_cycles,170246
gannet_cfr_low_power,bench_stall_cycles,265
gannet_cfr_low_power,bench_symbol_cycles,68007
gannet_cfr_low_power,cell_area_um2,5822.1
gannet_cfr_low_power,cell_leakage_mw,0.0294431
gannet_cfr_low_power,core_area_um2,30537.8
gannet_cfr_low_power,die_area_um2,31492.8
gannet_cfr_low_power,excepted_endpoints,4700
gannet_cfr_low_power,exceptions,16
gannet_cfr_low_power,hold_slack_ns,0.009917
gannet_cfr_low_power,logic_power_mw,11.676
gannet_cfr_low_power,max_delays_ns,10.8138
gannet_cfr_low_power,period_ns,0.813802
gannet_cfr_low_power,power_mw,41.0477
gannet_cfr_low_power,setup_slack_ns,0.013381
gannet_cfr_low_power,synth_cells,33582
gannet_cfr_low_power,timed_endpoints,28359
gannet_cfr_low_power,wire_length_um,361548
gannet_cfr_monitor_access,bench_latency_cycles,170246
gannet_cfr_monitor_access,bench_stall_cycles,265
gannet_cfr_monitor_access,bench_symbol_cycles,68007
gannet_cfr_monitor_access,cell_area_um2,5822.1
gannet_cfr_monitor_access,cell_leakage_mw,0.0294431
gannet_cfr_monitor_access,core_area_um2,30537.8
gannet_cfr_monitor_access,die_area_um2,31492.8
gannet_cfr_monitor_access,excepted_endpoints,4700
gannet_cfr_monitor_access,exceptions,16
gannet_cfr_monitor_access,hold_slack_ns,0.009917
gannet_cfr_monitor_access,logic_power_mw,11.6764
gannet_cfr_monitor_access,max_delays_ns,10.8138
gannet_cfr_monitor_access,period_ns,0.813802
gannet_cfr_monitor_access,power_mw,41.0481
gannet_cfr_monitor_access,setup_slack_ns,0.013356
gannet_cfr_monitor_access,synth_cells,33582
gannet_cfr_monitor_access,timed_endpoints,28359
gannet_cfr_monitor_access,wire_length_um,361607
