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
lemhi_dpd,bench_branch_latency_spread_cycles,0.98
lemhi_dpd,bench_dac_underruns,0
lemhi_dpd,bench_dropped_samples,0
lemhi_dpd,bench_estimator_cycles_per_sample,9
lemhi_dpd,bench_fullload_from_ns,8097
lemhi_dpd,bench_fullload_to_ns,15934
lemhi_dpd,bench_uplink_from_ns,18231
lemhi_dpd,bench_uplink_to_ns,22888
lemhi_dpd,cell_area_um2,4387.05
lemhi_dpd,core_area_um2,85536.9
lemhi_dpd,die_area_um2,88264.2
lemhi_dpd,excepted_endpoints,1388
lemhi_dpd,exceptions,18
lemhi_dpd,hold_slack_ns,0.003103
lemhi_dpd,max_delays_ns,0.8888
lemhi_dpd,period_ns,0.8888
lemhi_dpd,power_mw,159.049
lemhi_dpd,setup_slack_ns,0.02002
lemhi_dpd,synth_cells,29361
lemhi_dpd,timed_endpoints,12494
lemhi_dpd,wire_length_um,369435
