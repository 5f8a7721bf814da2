name,figure,value
ekf_engine,bench_batch_cycles,9764
ekf_engine,bench_status_cycles,5703
ekf_engine,cell_area_um2,10729.2
ekf_engine,core_area_um2,40575
ekf_engine,die_area_um2,97190.3
ekf_engine,excepted_endpoints,28
ekf_engine,exceptions,3
ekf_engine,hold_slack_ns,0.009926
ekf_engine,max_delays_ns,0.8
ekf_engine,period_ns,1.111
ekf_engine,power_mw,121.184
ekf_engine,setup_slack_ns,0.092957
ekf_engine,synth_cells,52012
ekf_engine,timed_endpoints,54504
ekf_engine,wire_length_um,1.11911e+06
ekf_engine-eco1,bench_batch_cycles,9764
ekf_engine-eco1,bench_status_cycles,5703
ekf_engine-eco1,cell_area_um2,10744.8
ekf_engine-eco1,core_area_um2,40575
ekf_engine-eco1,die_area_um2,97190.3
ekf_engine-eco1,excepted_endpoints,28
ekf_engine-eco1,exceptions,3
ekf_engine-eco1,hold_slack_ns,0.009047
ekf_engine-eco1,max_delays_ns,0.8
ekf_engine-eco1,period_ns,1.111
ekf_engine-eco1,power_mw,121.208
ekf_engine-eco1,setup_slack_ns,0.092267
ekf_engine-eco1,synth_cells,52925
ekf_engine-eco1,timed_endpoints,54524
ekf_engine-eco1,wire_length_um,1.12535e+06
ekf_engine-eco2,bench_batch_cycles,9764
ekf_engine-eco2,bench_status_cycles,5703
ekf_engine-eco2,cell_area_um2,10723.6
ekf_engine-eco2,core_area_um2,40575
ekf_engine-eco2,die_area_um2,97190.3
ekf_engine-eco2,excepted_endpoints,28
ekf_engine-eco2,exceptions,3
ekf_engine-eco2,hold_slack_ns,0.008564
ekf_engine-eco2,max_delays_ns,0.8
ekf_engine-eco2,period_ns,1
ekf_engine-eco2,power_mw,133.831
ekf_engine-eco2,setup_slack_ns,0.024152
ekf_engine-eco2,synth_cells,52347
ekf_engine-eco2,timed_endpoints,54528
ekf_engine-eco2,wire_length_um,1.10971e+06
ekf_engine_1ghz,bench_batch_cycles,9764
ekf_engine_1ghz,bench_status_cycles,5703
ekf_engine_1ghz,cell_area_um2,10723.6
ekf_engine_1ghz,core_area_um2,40575
ekf_engine_1ghz,die_area_um2,97190.3
ekf_engine_1ghz,excepted_endpoints,28
ekf_engine_1ghz,exceptions,3
ekf_engine_1ghz,hold_slack_ns,0.008564
ekf_engine_1ghz,max_delays_ns,0.8
ekf_engine_1ghz,period_ns,1
ekf_engine_1ghz,power_mw,133.83
ekf_engine_1ghz,setup_slack_ns,0.024153
ekf_engine_1ghz,synth_cells,52187
ekf_engine_1ghz,timed_endpoints,54524
ekf_engine_1ghz,wire_length_um,1.10911e+06
ekf_engine_2.2,bench_batch_cycles,9764
ekf_engine_2.2,bench_status_cycles,5703
ekf_engine_2.2,cell_area_um2,11010.5
ekf_engine_2.2,core_area_um2,40575
ekf_engine_2.2,die_area_um2,97190.3
ekf_engine_2.2,excepted_endpoints,12
ekf_engine_2.2,exceptions,3
ekf_engine_2.2,hold_slack_ns,0.008402
ekf_engine_2.2,max_delays_ns,0.8
ekf_engine_2.2,period_ns,1
ekf_engine_2.2,power_mw,134.198
ekf_engine_2.2,setup_slack_ns,0.046259
ekf_engine_2.2,synth_cells,52255
ekf_engine_2.2,timed_endpoints,54516
ekf_engine_2.2,wire_length_um,1.10381e+06
ekf_engine_2.3,bench_batch_cycles,9764
ekf_engine_2.3,bench_status_cycles,5703
ekf_engine_2.3,cell_area_um2,10875.9
ekf_engine_2.3,core_area_um2,40575
ekf_engine_2.3,die_area_um2,97190.3
ekf_engine_2.3,excepted_endpoints,12
ekf_engine_2.3,exceptions,3
ekf_engine_2.3,hold_slack_ns,0.009367
ekf_engine_2.3,max_delays_ns,0.8
ekf_engine_2.3,period_ns,1
ekf_engine_2.3,power_mw,134.436
ekf_engine_2.3,setup_slack_ns,0.031051
ekf_engine_2.3,synth_cells,52221
ekf_engine_2.3,timed_endpoints,54516
ekf_engine_2.3,wire_length_um,1.10656e+06
ekf_engine_n48,bench_batch_cycles,3817
ekf_engine_n48,bench_status_cycles,2572
ekf_engine_n48,cell_area_um2,10138.6
ekf_engine_n48,core_area_um2,36227.7
ekf_engine_n48,die_area_um2,92816.7
ekf_engine_n48,excepted_endpoints,12
ekf_engine_n48,exceptions,3
ekf_engine_n48,hold_slack_ns,0.008981
ekf_engine_n48,max_delays_ns,0.8
ekf_engine_n48,period_ns,1
ekf_engine_n48,power_mw,133.381
ekf_engine_n48,setup_slack_ns,0.045911
ekf_engine_n48,synth_cells,48623
ekf_engine_n48,timed_endpoints,53528
ekf_engine_n48,wire_length_um,1.03705e+06
ekf_tile,cell_area_um2,3665
ekf_tile,core_area_um2,5473.04
ekf_tile,die_area_um2,5797.3
ekf_tile,excepted_endpoints,0
ekf_tile,exceptions,1
ekf_tile,hold_slack_ns,0.008521
ekf_tile,period_ns,1.111
ekf_tile,power_mw,6.8614
ekf_tile,setup_slack_ns,0.039043
ekf_tile,synth_cells,20337
ekf_tile,timed_endpoints,19154
ekf_tile,wire_length_um,120894
ekf_tile_1ghz,cell_area_um2,3631.72
ekf_tile_1ghz,core_area_um2,5473.04
ekf_tile_1ghz,die_area_um2,5797.3
ekf_tile_1ghz,excepted_endpoints,0
ekf_tile_1ghz,exceptions,1
ekf_tile_1ghz,hold_slack_ns,0.006127
ekf_tile_1ghz,period_ns,1
ekf_tile_1ghz,power_mw,7.78893
ekf_tile_1ghz,setup_slack_ns,0.048131
ekf_tile_1ghz,synth_cells,19928
ekf_tile_1ghz,timed_endpoints,19154
ekf_tile_1ghz,wire_length_um,126647
