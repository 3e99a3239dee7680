name,figure,value
rce,bench_busy_end_ns,9308.83
rce,bench_busy_start_ns,164.554
rce,bench_chunk_cycles,1581
rce,bench_idle_end_ns,1195.25
rce,bench_idle_start_ns,252.253
rce,cell_area_um2,7049.37
rce,core_area_um2,21265.8
rce,die_area_um2,22581.5
rce,excepted_endpoints,436
rce,exceptions,22
rce,hold_slack_ns,0.004433
rce,max_delays_ns,0.943
rce,period_ns,0.943
rce,power_mw,31.6504
rce,setup_slack_ns,0.044987
rce,synth_cells,40346
rce,timed_endpoints,36480
rce,wire_length_um,230203
rce-eco,bench_busy_end_ns,9308.83
rce-eco,bench_busy_start_ns,164.554
rce-eco,bench_chunk_cycles,1581
rce-eco,bench_idle_end_ns,1195.25
rce-eco,bench_idle_start_ns,252.253
rce-eco,cell_area_um2,7049.37
rce-eco,core_area_um2,21265.8
rce-eco,die_area_um2,22581.5
rce-eco,excepted_endpoints,444
rce-eco,exceptions,22
rce-eco,hold_slack_ns,0.004432
rce-eco,max_delays_ns,0.943
rce-eco,period_ns,0.943
rce-eco,power_mw,31.651
rce-eco,setup_slack_ns,0.044987
rce-eco,synth_cells,39921
rce-eco,timed_endpoints,36492
rce-eco,wire_length_um,230538
rce-fast,bench_busy_end_ns,7962
rce-fast,bench_busy_start_ns,154
rce-fast,bench_chunk_cycles,1588
rce-fast,bench_idle_end_ns,1039.6
rce-fast,bench_idle_start_ns,239.6
rce-fast,cell_area_um2,7713.11
rce-fast,core_area_um2,22889.4
rce-fast,die_area_um2,24253.7
rce-fast,excepted_endpoints,244
rce-fast,exceptions,22
rce-fast,hold_slack_ns,0.005739
rce-fast,max_delays_ns,0.8
rce-fast,period_ns,0.8
rce-fast,power_mw,37.1824
rce-fast,setup_slack_ns,0.038548
rce-fast,synth_cells,42045
rce-fast,timed_endpoints,45126
rce-fast,wire_length_um,238064
rce-tall,bench_busy_end_ns,7962
rce-tall,bench_busy_start_ns,154
rce-tall,bench_chunk_cycles,1588
rce-tall,bench_idle_end_ns,1039.6
rce-tall,bench_idle_start_ns,239.6
rce-tall,cell_area_um2,7698.44
rce-tall,core_area_um2,22786.2
rce-tall,die_area_um2,24147.4
rce-tall,excepted_endpoints,244
rce-tall,exceptions,22
rce-tall,hold_slack_ns,0.005141
rce-tall,max_delays_ns,0.8
rce-tall,period_ns,0.8
rce-tall,power_mw,37.0428
rce-tall,setup_slack_ns,0.038201
rce-tall,synth_cells,42045
rce-tall,timed_endpoints,45126
rce-tall,wire_length_um,233834
