name,figure,value
nr3d,bench_backtoback_pixels_per_kilocycle,967
nr3d,bench_cascade_writes_checked,67584
nr3d,bench_cycles,26007
nr3d,bench_input_stall_cycles,0
nr3d,bench_latency_cycles,19
nr3d,bench_output_gap_cycles,0
nr3d,cell_area_um2,592853
nr3d,core_area_um2,2.57339e+06
nr3d,die_area_um2,2.72368e+06
nr3d,excepted_endpoints,1786
nr3d,exceptions,20
nr3d,hold_slack_ns,0.041409
nr3d,max_delays_ns,34.26
nr3d,period_ns,9.26
nr3d,power_mw,64.4583
nr3d,setup_slack_ns,1.06473
nr3d,synth_cells,31007
nr3d,timed_endpoints,21340
nr3d,wire_length_um,2.00825e+06
nr3d_compact,bench_backtoback_pixels_per_kilocycle,967
nr3d_compact,bench_bypass_input_stall_cycles,0
nr3d_compact,bench_bypass_latency_cycles,19
nr3d_compact,bench_bypass_output_gap_cycles,0
nr3d_compact,bench_cascade_writes_checked,67584
nr3d_compact,bench_cycles,26007
nr3d_compact,bench_input_stall_cycles,0
nr3d_compact,bench_latency_cycles,19
nr3d_compact,bench_output_gap_cycles,0
nr3d_compact,cell_area_um2,601791
nr3d_compact,core_area_um2,2.0439e+06
nr3d_compact,die_area_um2,2.17887e+06
nr3d_compact,excepted_endpoints,1794
nr3d_compact,exceptions,20
nr3d_compact,hold_slack_ns,0.064581
nr3d_compact,max_delays_ns,34.26
nr3d_compact,period_ns,9.26
nr3d_compact,power_mw,65.0327
nr3d_compact,setup_slack_ns,1.075
nr3d_compact,synth_cells,32450
nr3d_compact,timed_endpoints,21356
nr3d_compact,wire_length_um,2.03001e+06
nr3d_eco1,bench_backtoback_pixels_per_kilocycle,967
nr3d_eco1,bench_bypass_input_stall_cycles,0
nr3d_eco1,bench_bypass_latency_cycles,19
nr3d_eco1,bench_bypass_output_gap_cycles,0
nr3d_eco1,bench_cascade_writes_checked,67584
nr3d_eco1,bench_cycles,26007
nr3d_eco1,bench_input_stall_cycles,0
nr3d_eco1,bench_latency_cycles,19
nr3d_eco1,bench_output_gap_cycles,0
nr3d_eco1,cell_area_um2,593452
nr3d_eco1,core_area_um2,2.57339e+06
nr3d_eco1,die_area_um2,2.72368e+06
nr3d_eco1,excepted_endpoints,1798
nr3d_eco1,exceptions,20
nr3d_eco1,hold_slack_ns,0.041409
nr3d_eco1,max_delays_ns,34.26
nr3d_eco1,period_ns,9.26
nr3d_eco1,power_mw,64.471
nr3d_eco1,setup_slack_ns,1.06473
nr3d_eco1,synth_cells,32450
nr3d_eco1,timed_endpoints,21358
nr3d_eco1,wire_length_um,2.01127e+06
nr3d_eco2,bench_backtoback_pixels_per_kilocycle,967
nr3d_eco2,bench_bypass_input_stall_cycles,0
nr3d_eco2,bench_bypass_latency_cycles,19
nr3d_eco2,bench_bypass_output_gap_cycles,0
nr3d_eco2,bench_cycles,26007
nr3d_eco2,bench_input_stall_cycles,0
nr3d_eco2,bench_latency_cycles,19
nr3d_eco2,bench_output_gap_cycles,0
nr3d_eco2,bench_row_store_writes_checked,20480
nr3d_eco2,cell_area_um2,600162
nr3d_eco2,core_area_um2,2.0439e+06
nr3d_eco2,die_area_um2,2.17887e+06
nr3d_eco2,excepted_endpoints,1806
nr3d_eco2,exceptions,20
nr3d_eco2,hold_slack_ns,0.046951
nr3d_eco2,max_delays_ns,34.26
nr3d_eco2,period_ns,9.26
nr3d_eco2,power_mw,52.5986
nr3d_eco2,setup_slack_ns,1.07588
nr3d_eco2,synth_cells,31494
nr3d_eco2,timed_endpoints,21436
nr3d_eco2,wire_length_um,2.08493e+06
nr3d_fast,bench_backtoback_pixels_per_kilocycle,967
nr3d_fast,bench_bypass_input_stall_cycles,0
nr3d_fast,bench_bypass_latency_cycles,19
nr3d_fast,bench_bypass_output_gap_cycles,0
nr3d_fast,bench_cycles,26029
nr3d_fast,bench_input_stall_cycles,0
nr3d_fast,bench_latency_cycles,19
nr3d_fast,bench_output_gap_cycles,0
nr3d_fast,bench_row_store_writes_checked,20480
nr3d_fast,cell_area_um2,602502
nr3d_fast,core_area_um2,2.57339e+06
nr3d_fast,die_area_um2,2.72368e+06
nr3d_fast,excepted_endpoints,2218
nr3d_fast,exceptions,22
nr3d_fast,hold_slack_ns,0.054175
nr3d_fast,max_delays_ns,41.667
nr3d_fast,multicycles,3
nr3d_fast,period_ns,7.407
nr3d_fast,power_mw,63.0025
nr3d_fast,setup_slack_ns,0.920908
nr3d_fast,synth_cells,31271
nr3d_fast,timed_endpoints,21664
nr3d_fast,wire_length_um,2.04686e+06
nr3d_lowpower,bench_backtoback_pixels_per_kilocycle,967
nr3d_lowpower,bench_bypass_input_stall_cycles,0
nr3d_lowpower,bench_bypass_latency_cycles,19
nr3d_lowpower,bench_bypass_output_gap_cycles,0
nr3d_lowpower,bench_cycles,26007
nr3d_lowpower,bench_input_stall_cycles,0
nr3d_lowpower,bench_latency_cycles,19
nr3d_lowpower,bench_output_gap_cycles,0
nr3d_lowpower,bench_row_store_writes_checked,20480
nr3d_lowpower,cell_area_um2,600162
nr3d_lowpower,core_area_um2,2.0439e+06
nr3d_lowpower,die_area_um2,2.17887e+06
nr3d_lowpower,excepted_endpoints,1806
nr3d_lowpower,exceptions,20
nr3d_lowpower,hold_slack_ns,0.046951
nr3d_lowpower,max_delays_ns,34.26
nr3d_lowpower,period_ns,9.26
nr3d_lowpower,power_mw,52.5977
nr3d_lowpower,setup_slack_ns,1.07588
nr3d_lowpower,synth_cells,31311
nr3d_lowpower,timed_endpoints,21436
nr3d_lowpower,wire_length_um,2.08065e+06
nr3d_wide,bench_backtoback_pixels_per_kilocycle,665
nr3d_wide,bench_bypass_input_stall_cycles,0
nr3d_wide,bench_bypass_latency_cycles,19
nr3d_wide,bench_bypass_output_gap_cycles,0
nr3d_wide,bench_cycles,138459
nr3d_wide,bench_input_stall_cycles,0
nr3d_wide,bench_latency_cycles,19
nr3d_wide,bench_output_gap_cycles,0
nr3d_wide,bench_row_store_writes_checked,51200
nr3d_wide,bench_workload_pixels_per_kilocycle,888
nr3d_wide,cell_area_um2,651252
nr3d_wide,core_area_um2,4.00688e+06
nr3d_wide,die_area_um2,4.19408e+06
nr3d_wide,excepted_endpoints,2674
nr3d_wide,exceptions,22
nr3d_wide,hold_slack_ns,0.041296
nr3d_wide,max_delays_ns,41.667
nr3d_wide,multicycles,3
nr3d_wide,period_ns,7.407
nr3d_wide,power_mw,56.8296
nr3d_wide,setup_slack_ns,0.845434
nr3d_wide,synth_cells,31908
nr3d_wide,timed_endpoints,24384
nr3d_wide,wire_length_um,2.98032e+06
