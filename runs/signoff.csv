name,figure,value
ekf_tile,bench_batch_cycles,9765
ekf_tile,cell_area_um2,3678.78
ekf_tile,core_area_um2,5473.04
ekf_tile,die_area_um2,5797.3
ekf_tile,excepted_endpoints,0
ekf_tile,exceptions,1
ekf_tile,hold_slack_ns,0.006386
ekf_tile,period_ns,1.111
ekf_tile,power_mw,4.47082
ekf_tile,setup_slack_ns,0.035733
ekf_tile,synth_cells,20234
ekf_tile,timed_endpoints,19154
ekf_tile,wire_length_um,118996
