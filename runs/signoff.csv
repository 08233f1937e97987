name,figure,value
rochlitz_ncm,bench_capture_cycles,778
rochlitz_ncm,bench_loop_cycles,46
rochlitz_ncm,bench_rssi_latency,7
rochlitz_ncm,cell_area_um2,15384.4
rochlitz_ncm,core_area_um2,35722.3
rochlitz_ncm,die_area_um2,37477.7
rochlitz_ncm,excepted_endpoints,316
rochlitz_ncm,exceptions,7
rochlitz_ncm,hold_slack_ns,0.004182
rochlitz_ncm,max_delays_ns,0.941
rochlitz_ncm,period_ns,0.941
rochlitz_ncm,power_mw,135.57
rochlitz_ncm,setup_slack_ns,0.023956
rochlitz_ncm,synth_cells,92336
rochlitz_ncm,timed_endpoints,74314
rochlitz_ncm,wire_length_um,710540
rochlitz_ncm_compact,bench_capture_cycles,778
rochlitz_ncm_compact,bench_loop_cycles,46
rochlitz_ncm_compact,bench_rssi_latency,7
rochlitz_ncm_compact,cell_area_um2,15341.8
rochlitz_ncm_compact,core_area_um2,32141.3
rochlitz_ncm_compact,die_area_um2,33709
rochlitz_ncm_compact,excepted_endpoints,316
rochlitz_ncm_compact,exceptions,7
rochlitz_ncm_compact,hold_slack_ns,0.011329
rochlitz_ncm_compact,max_delays_ns,0.941
rochlitz_ncm_compact,period_ns,0.941
rochlitz_ncm_compact,power_mw,135.82
rochlitz_ncm_compact,setup_slack_ns,0.037397
rochlitz_ncm_compact,synth_cells,92636
rochlitz_ncm_compact,timed_endpoints,74300
rochlitz_ncm_compact,wire_length_um,719226
rochlitz_ncm_eco,bench_capture_cycles,778
rochlitz_ncm_eco,bench_loop_cycles,46
rochlitz_ncm_eco,bench_rssi_latency,7
rochlitz_ncm_eco,cell_area_um2,15403.1
rochlitz_ncm_eco,core_area_um2,35722.3
rochlitz_ncm_eco,die_area_um2,37477.7
rochlitz_ncm_eco,excepted_endpoints,316
rochlitz_ncm_eco,exceptions,7
rochlitz_ncm_eco,hold_slack_ns,0.003976
rochlitz_ncm_eco,max_delays_ns,0.941
rochlitz_ncm_eco,period_ns,0.941
rochlitz_ncm_eco,power_mw,135.577
rochlitz_ncm_eco,setup_slack_ns,0.024219
rochlitz_ncm_eco,synth_cells,92629
rochlitz_ncm_eco,timed_endpoints,74318
rochlitz_ncm_eco,wire_length_um,719809
rochlitz_ncm_fast,bench_capture_cycles,778
rochlitz_ncm_fast,bench_loop_cycles,46
rochlitz_ncm_fast,bench_rssi_latency,7
rochlitz_ncm_fast,cell_area_um2,15878.3
rochlitz_ncm_fast,core_area_um2,35722.3
rochlitz_ncm_fast,die_area_um2,37477.7
rochlitz_ncm_fast,excepted_endpoints,316
rochlitz_ncm_fast,exceptions,7
rochlitz_ncm_fast,hold_slack_ns,0.009843
rochlitz_ncm_fast,max_delays_ns,0.833
rochlitz_ncm_fast,period_ns,0.833
rochlitz_ncm_fast,power_mw,154.06
rochlitz_ncm_fast,setup_slack_ns,0.029618
rochlitz_ncm_fast,synth_cells,93881
rochlitz_ncm_fast,timed_endpoints,74326
rochlitz_ncm_fast,wire_length_um,746841
rochlitz_ncm_metal,bench_capture_cycles,778
rochlitz_ncm_metal,bench_loop_cycles,46
rochlitz_ncm_metal,bench_rssi_latency,7
rochlitz_ncm_metal,cell_area_um2,15403.1
rochlitz_ncm_metal,core_area_um2,35722.3
rochlitz_ncm_metal,die_area_um2,37477.7
rochlitz_ncm_metal,excepted_endpoints,316
rochlitz_ncm_metal,exceptions,7
rochlitz_ncm_metal,hold_slack_ns,0.004306
rochlitz_ncm_metal,max_delays_ns,0.941
rochlitz_ncm_metal,period_ns,0.941
rochlitz_ncm_metal,power_mw,135.581
rochlitz_ncm_metal,setup_slack_ns,0.024244
rochlitz_ncm_metal,synth_cells,92636
rochlitz_ncm_metal,timed_endpoints,74320
rochlitz_ncm_metal,wire_length_um,721421
