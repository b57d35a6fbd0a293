name,figure,value
dpd_branch,bench_branch_latency_spread_cycles,0
dpd_branch,bench_dac_underruns,0
dpd_branch,bench_dropped_samples,0
dpd_branch,bench_estimator_cycles_per_sample,9
dpd_branch,bench_fifo_read_after_write_min_cycles,6.91
dpd_branch,bench_fifo_read_before_write_min_cycles,7.71
dpd_branch,bench_fifo_run_end_read_after_write_min_cycles,6.14
dpd_branch,bench_fullload_from_ns,13943
dpd_branch,bench_fullload_to_ns,24943
dpd_branch,bench_uplink_from_ns,24945
dpd_branch,bench_uplink_to_ns,35943
dpd_branch,cell_area_um2,7351.05
dpd_branch,core_area_um2,11761.2
dpd_branch,die_area_um2,12257.9
dpd_branch,excepted_endpoints,338
dpd_branch,exceptions,18
dpd_branch,hold_slack_ns,0.007645
dpd_branch,max_delays_ns,1.2888
dpd_branch,period_ns,0.8888
dpd_branch,power_mw,22.0126
dpd_branch,setup_slack_ns,0.003299
dpd_branch,synth_cells,56630
dpd_branch,timed_endpoints,15589
dpd_branch,wire_length_um,226998
lemhi_dpd,bench_branch_latency_spread_cycles,0
lemhi_dpd,bench_dac_underruns,0
lemhi_dpd,bench_dropped_samples,0
lemhi_dpd,bench_estimator_cycles_per_sample,9
lemhi_dpd,bench_fifo_read_after_write_min_cycles,6.91
lemhi_dpd,bench_fifo_read_before_write_min_cycles,7.71
lemhi_dpd,bench_fifo_run_end_read_after_write_min_cycles,6.14
lemhi_dpd,bench_fullload_from_ns,13943
lemhi_dpd,bench_fullload_to_ns,24943
lemhi_dpd,bench_uplink_from_ns,24945
lemhi_dpd,bench_uplink_to_ns,35943
lemhi_dpd,cell_area_um2,4066.27
lemhi_dpd,core_area_um2,85767.1
lemhi_dpd,die_area_um2,88496.8
lemhi_dpd,excepted_endpoints,1952
lemhi_dpd,exceptions,24
lemhi_dpd,hold_slack_ns,0.003611
lemhi_dpd,max_delays_ns,1.4888
lemhi_dpd,period_ns,0.8888
lemhi_dpd,power_mw,153.703
lemhi_dpd,setup_slack_ns,0.020778
lemhi_dpd,synth_cells,27026
lemhi_dpd,timed_endpoints,13389
lemhi_dpd,wire_length_um,366028
