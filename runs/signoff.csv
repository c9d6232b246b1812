name,figure,value
mse_frame,bench_extra_stall_cycles,0
mse_frame,bench_latency_max_cycles,31
mse_frame,bench_throughput_permille,1000
mse_frame,bench_workload_end_ns,15626
mse_frame,bench_workload_start_ns,9238
mse_frame,cell_area_um2,7682.7
mse_frame,core_area_um2,14869.7
mse_frame,die_area_um2,15430.1
mse_frame,excepted_endpoints,0
mse_frame,exceptions,2
mse_frame,hold_slack_ns,0.007456
mse_frame,period_ns,0.853333
mse_frame,power_mw,41.2668
mse_frame,setup_slack_ns,0.011681
mse_frame,synth_cells,47539
mse_frame,timed_endpoints,37574
mse_frame,wire_length_um,551350
mse_lane,bench_extra_stall_cycles,0
mse_lane,bench_latency_max_cycles,31
mse_lane,bench_throughput_permille,1000
mse_lane,bench_workload_end_ns,15626
mse_lane,bench_workload_start_ns,9238
mse_lane,cell_area_um2,5009.28
mse_lane,core_area_um2,7022.84
mse_lane,die_area_um2,7492.49
mse_lane,excepted_endpoints,0
mse_lane,exceptions,2
mse_lane,hold_slack_ns,0.005011
mse_lane,period_ns,0.853333
mse_lane,power_mw,8.88
mse_lane,setup_slack_ns,0.001075
mse_lane,synth_cells,30365
mse_lane,timed_endpoints,20724
mse_lane,wire_length_um,248833
mse_tx,bench_extra_stall_cycles,0
mse_tx,bench_latency_max_cycles,31
mse_tx,bench_throughput_permille,1000
mse_tx,bench_workload_end_ns,15626
mse_tx,bench_workload_start_ns,9238
mse_tx,cell_area_um2,1572.34
mse_tx,core_area_um2,104603
mse_tx,die_area_um2,118336
mse_tx,excepted_endpoints,362
mse_tx,exceptions,16
mse_tx,hold_slack_ns,0.007052
mse_tx,max_delays_ns,0.853333
mse_tx,period_ns,0.853333
mse_tx,power_mw,103.053
mse_tx,setup_slack_ns,0.018297
mse_tx,synth_cells,5510
mse_tx,timed_endpoints,21596
mse_tx,wire_length_um,404349
