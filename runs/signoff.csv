name,figure,value
pbuf,bench_aw_latency_cycles,5
pbuf,bench_bank_pair0_busy_pct,100
pbuf,bench_bank_pair0_busy_run_pct,66.1
pbuf,bench_bank_pair0_host_fill_pct,25
pbuf,bench_bank_pair0_host_read_pct,25
pbuf,bench_bank_pair0_link_read_pct,25
pbuf,bench_bank_pair0_link_write_pct,25
pbuf,bench_bank_pair1_busy_pct,100
pbuf,bench_bank_pair1_busy_run_pct,66.1
pbuf,bench_bank_pair1_host_fill_pct,25
pbuf,bench_bank_pair1_host_read_pct,25
pbuf,bench_bank_pair1_link_read_pct,25
pbuf,bench_bank_pair1_link_write_pct,25
pbuf,bench_bank_pair2_busy_pct,100
pbuf,bench_bank_pair2_busy_run_pct,66.1
pbuf,bench_bank_pair2_host_fill_pct,25
pbuf,bench_bank_pair2_host_read_pct,25
pbuf,bench_bank_pair2_link_read_pct,25
pbuf,bench_bank_pair2_link_write_pct,25
pbuf,bench_bank_pair3_busy_pct,100
pbuf,bench_bank_pair3_busy_run_pct,66.1
pbuf,bench_bank_pair3_host_fill_pct,25
pbuf,bench_bank_pair3_host_read_pct,25
pbuf,bench_bank_pair3_link_read_pct,25
pbuf,bench_bank_pair3_link_write_pct,25
pbuf,bench_rx_rate_pct,100
pbuf,bench_table_read_pct,50
pbuf,bench_table_read_run_pct,33.05
pbuf,bench_tx_rate_cap96_pct,61.54
pbuf,bench_tx_rate_capped_128_pct,100
pbuf,bench_tx_rate_capped_4096_pct,100
pbuf,bench_tx_rate_capped_pct,100
pbuf,bench_tx_rate_pct,100
pbuf,bench_w_lag_cycles,2
pbuf,bench_workload_end_ns,2341
pbuf,bench_workload_start_ns,455
pbuf,cell_area_um2,14639.3
pbuf,core_area_um2,53760.2
pbuf,die_area_um2,55772.5
pbuf,excepted_endpoints,144
pbuf,exceptions,8
pbuf,hold_slack_ns,0.01122
pbuf,max_delays_ns,10.943
pbuf,period_ns,0.943
pbuf,power_mw,128.5
pbuf,setup_slack_ns,0.046036
pbuf,synth_cells,57368
pbuf,timed_endpoints,90198
pbuf,wire_length_um,876026
pbuf_eco1,bench_aw_latency_cycles,5
pbuf_eco1,bench_bank_pair0_busy_pct,100
pbuf_eco1,bench_bank_pair0_busy_run_pct,66.1
pbuf_eco1,bench_bank_pair0_host_fill_pct,25
pbuf_eco1,bench_bank_pair0_host_read_pct,25
pbuf_eco1,bench_bank_pair0_link_read_pct,25
pbuf_eco1,bench_bank_pair0_link_write_pct,25
pbuf_eco1,bench_bank_pair1_busy_pct,100
pbuf_eco1,bench_bank_pair1_busy_run_pct,66.1
pbuf_eco1,bench_bank_pair1_host_fill_pct,25
pbuf_eco1,bench_bank_pair1_host_read_pct,25
pbuf_eco1,bench_bank_pair1_link_read_pct,25
pbuf_eco1,bench_bank_pair1_link_write_pct,25
pbuf_eco1,bench_bank_pair2_busy_pct,100
pbuf_eco1,bench_bank_pair2_busy_run_pct,66.1
pbuf_eco1,bench_bank_pair2_host_fill_pct,25
pbuf_eco1,bench_bank_pair2_host_read_pct,25
pbuf_eco1,bench_bank_pair2_link_read_pct,25
pbuf_eco1,bench_bank_pair2_link_write_pct,25
pbuf_eco1,bench_bank_pair3_busy_pct,100
pbuf_eco1,bench_bank_pair3_busy_run_pct,66.1
pbuf_eco1,bench_bank_pair3_host_fill_pct,25
pbuf_eco1,bench_bank_pair3_host_read_pct,25
pbuf_eco1,bench_bank_pair3_link_read_pct,25
pbuf_eco1,bench_bank_pair3_link_write_pct,25
pbuf_eco1,bench_rx_rate_pct,100
pbuf_eco1,bench_table_read_pct,50
pbuf_eco1,bench_table_read_run_pct,33.05
pbuf_eco1,bench_tx_rate_cap96_pct,61.54
pbuf_eco1,bench_tx_rate_capped_128_pct,100
pbuf_eco1,bench_tx_rate_capped_4096_pct,100
pbuf_eco1,bench_tx_rate_capped_pct,100
pbuf_eco1,bench_tx_rate_pct,100
pbuf_eco1,bench_w_lag_cycles,2
pbuf_eco1,bench_workload_end_ns,2341
pbuf_eco1,bench_workload_start_ns,455
pbuf_eco1,cell_area_um2,14828.1
pbuf_eco1,core_area_um2,53760.2
pbuf_eco1,die_area_um2,55772.5
pbuf_eco1,excepted_endpoints,144
pbuf_eco1,exceptions,8
pbuf_eco1,hold_slack_ns,0.011315
pbuf_eco1,max_delays_ns,10.943
pbuf_eco1,period_ns,0.943
pbuf_eco1,power_mw,129.23
pbuf_eco1,setup_slack_ns,0.040825
pbuf_eco1,synth_cells,58031
pbuf_eco1,timed_endpoints,90254
pbuf_eco1,wire_length_um,916112
pbuf_eco2,bench_aw_latency_cycles,5
pbuf_eco2,bench_bank_pair0_busy_pct,100
pbuf_eco2,bench_bank_pair0_busy_run_pct,66.1
pbuf_eco2,bench_bank_pair0_host_fill_pct,25
pbuf_eco2,bench_bank_pair0_host_read_pct,25
pbuf_eco2,bench_bank_pair0_link_read_pct,25
pbuf_eco2,bench_bank_pair0_link_write_pct,25
pbuf_eco2,bench_bank_pair1_busy_pct,100
pbuf_eco2,bench_bank_pair1_busy_run_pct,66.1
pbuf_eco2,bench_bank_pair1_host_fill_pct,25
pbuf_eco2,bench_bank_pair1_host_read_pct,25
pbuf_eco2,bench_bank_pair1_link_read_pct,25
pbuf_eco2,bench_bank_pair1_link_write_pct,25
pbuf_eco2,bench_bank_pair2_busy_pct,100
pbuf_eco2,bench_bank_pair2_busy_run_pct,66.1
pbuf_eco2,bench_bank_pair2_host_fill_pct,25
pbuf_eco2,bench_bank_pair2_host_read_pct,25
pbuf_eco2,bench_bank_pair2_link_read_pct,25
pbuf_eco2,bench_bank_pair2_link_write_pct,25
pbuf_eco2,bench_bank_pair3_busy_pct,100
pbuf_eco2,bench_bank_pair3_busy_run_pct,66.1
pbuf_eco2,bench_bank_pair3_host_fill_pct,25
pbuf_eco2,bench_bank_pair3_host_read_pct,25
pbuf_eco2,bench_bank_pair3_link_read_pct,25
pbuf_eco2,bench_bank_pair3_link_write_pct,25
pbuf_eco2,bench_rx_rate_pct,100
pbuf_eco2,bench_table_read_pct,50
pbuf_eco2,bench_table_read_run_pct,33.05
pbuf_eco2,bench_tx_rate_cap96_pct,61.54
pbuf_eco2,bench_tx_rate_capped_128_pct,100
pbuf_eco2,bench_tx_rate_capped_4096_pct,100
pbuf_eco2,bench_tx_rate_capped_pct,100
pbuf_eco2,bench_tx_rate_pct,100
pbuf_eco2,bench_w_lag_cycles,2
pbuf_eco2,bench_workload_end_ns,2341
pbuf_eco2,bench_workload_start_ns,455
pbuf_eco2,cell_area_um2,14829.6
pbuf_eco2,core_area_um2,53760.2
pbuf_eco2,die_area_um2,55772.5
pbuf_eco2,excepted_endpoints,144
pbuf_eco2,exceptions,8
pbuf_eco2,hold_slack_ns,0.011319
pbuf_eco2,max_delays_ns,10.943
pbuf_eco2,period_ns,0.943
pbuf_eco2,power_mw,129.237
pbuf_eco2,setup_slack_ns,0.040846
pbuf_eco2,synth_cells,57925
pbuf_eco2,timed_endpoints,90258
pbuf_eco2,wire_length_um,916314
pbuf_eco3,bench_ack_gap_max_cycles,132
pbuf_eco3,bench_ack_interval_cycles,132
pbuf_eco3,bench_aw_latency_cycles,5
pbuf_eco3,bench_aw_latency_tx_burst_cycles,4
pbuf_eco3,bench_bank_pair0_busy_pct,100
pbuf_eco3,bench_bank_pair0_busy_run_pct,66.09
pbuf_eco3,bench_bank_pair0_host_fill_pct,25
pbuf_eco3,bench_bank_pair0_host_read_pct,25
pbuf_eco3,bench_bank_pair0_link_read_pct,25
pbuf_eco3,bench_bank_pair0_link_write_pct,25
pbuf_eco3,bench_bank_pair1_busy_pct,100
pbuf_eco3,bench_bank_pair1_busy_run_pct,66.09
pbuf_eco3,bench_bank_pair1_host_fill_pct,25
pbuf_eco3,bench_bank_pair1_host_read_pct,25
pbuf_eco3,bench_bank_pair1_link_read_pct,25
pbuf_eco3,bench_bank_pair1_link_write_pct,25
pbuf_eco3,bench_bank_pair2_busy_pct,100
pbuf_eco3,bench_bank_pair2_busy_run_pct,66.09
pbuf_eco3,bench_bank_pair2_host_fill_pct,25
pbuf_eco3,bench_bank_pair2_host_read_pct,25
pbuf_eco3,bench_bank_pair2_link_read_pct,25
pbuf_eco3,bench_bank_pair2_link_write_pct,25
pbuf_eco3,bench_bank_pair3_busy_pct,100
pbuf_eco3,bench_bank_pair3_busy_run_pct,66.09
pbuf_eco3,bench_bank_pair3_host_fill_pct,25
pbuf_eco3,bench_bank_pair3_host_read_pct,25
pbuf_eco3,bench_bank_pair3_link_read_pct,25
pbuf_eco3,bench_bank_pair3_link_write_pct,25
pbuf_eco3,bench_rx_rate_pct,100
pbuf_eco3,bench_rx_rate_table_load_pct,0.76
pbuf_eco3,bench_table_read_pct,50
pbuf_eco3,bench_table_read_run_pct,33.04
pbuf_eco3,bench_tx_rate_cap96_pct,61.54
pbuf_eco3,bench_tx_rate_capped_128_pct,100
pbuf_eco3,bench_tx_rate_capped_4096_pct,100
pbuf_eco3,bench_tx_rate_capped_pct,100
pbuf_eco3,bench_tx_rate_long_short_pct,100
pbuf_eco3,bench_tx_rate_pct,100
pbuf_eco3,bench_tx_rate_random_sizes_pct,99.97
pbuf_eco3,bench_tx_rate_table_load_pct,96.97
pbuf_eco3,bench_w_lag_cycles,2
pbuf_eco3,bench_workload_end_ns,2343.8
pbuf_eco3,bench_workload_start_ns,457.8
pbuf_eco3,cell_area_um2,16018.3
pbuf_eco3,core_area_um2,53760.2
pbuf_eco3,die_area_um2,55772.5
pbuf_eco3,excepted_endpoints,160
pbuf_eco3,exceptions,8
pbuf_eco3,hold_slack_ns,0.013459
pbuf_eco3,max_delays_ns,10.943
pbuf_eco3,period_ns,0.943
pbuf_eco3,power_mw,129.747
pbuf_eco3,setup_slack_ns,0.048837
pbuf_eco3,synth_cells,60279
pbuf_eco3,timed_endpoints,95950
pbuf_eco3,wire_length_um,923209
pbuf_hs,bench_aw_latency_cycles,5
pbuf_hs,bench_bank_pair0_busy_pct,100
pbuf_hs,bench_bank_pair0_busy_run_pct,66.11
pbuf_hs,bench_bank_pair0_host_fill_pct,25
pbuf_hs,bench_bank_pair0_host_read_pct,25
pbuf_hs,bench_bank_pair0_link_read_pct,25
pbuf_hs,bench_bank_pair0_link_write_pct,25
pbuf_hs,bench_bank_pair1_busy_pct,100
pbuf_hs,bench_bank_pair1_busy_run_pct,66.11
pbuf_hs,bench_bank_pair1_host_fill_pct,25
pbuf_hs,bench_bank_pair1_host_read_pct,25
pbuf_hs,bench_bank_pair1_link_read_pct,25
pbuf_hs,bench_bank_pair1_link_write_pct,25
pbuf_hs,bench_bank_pair2_busy_pct,100
pbuf_hs,bench_bank_pair2_busy_run_pct,66.11
pbuf_hs,bench_bank_pair2_host_fill_pct,25
pbuf_hs,bench_bank_pair2_host_read_pct,25
pbuf_hs,bench_bank_pair2_link_read_pct,25
pbuf_hs,bench_bank_pair2_link_write_pct,25
pbuf_hs,bench_bank_pair3_busy_pct,100
pbuf_hs,bench_bank_pair3_busy_run_pct,66.11
pbuf_hs,bench_bank_pair3_host_fill_pct,25
pbuf_hs,bench_bank_pair3_host_read_pct,25
pbuf_hs,bench_bank_pair3_link_read_pct,25
pbuf_hs,bench_bank_pair3_link_write_pct,25
pbuf_hs,bench_rx_rate_pct,100
pbuf_hs,bench_table_read_pct,50
pbuf_hs,bench_table_read_run_pct,33.06
pbuf_hs,bench_tx_rate_cap96_pct,61.54
pbuf_hs,bench_tx_rate_capped_128_pct,100
pbuf_hs,bench_tx_rate_capped_4096_pct,100
pbuf_hs,bench_tx_rate_capped_pct,100
pbuf_hs,bench_tx_rate_pct,100
pbuf_hs,bench_w_lag_cycles,2
pbuf_hs,bench_workload_end_ns,2160.6
pbuf_hs,bench_workload_start_ns,420.6
pbuf_hs,cell_area_um2,14954
pbuf_hs,core_area_um2,53760.2
pbuf_hs,die_area_um2,55772.5
pbuf_hs,excepted_endpoints,144
pbuf_hs,exceptions,8
pbuf_hs,hold_slack_ns,0.007838
pbuf_hs,max_delays_ns,12.12
pbuf_hs,period_ns,0.87
pbuf_hs,power_mw,140.864
pbuf_hs,setup_slack_ns,0.082071
pbuf_hs,synth_cells,58511
pbuf_hs,timed_endpoints,91704
pbuf_hs,wire_length_um,911932
pbuf_hs_eco3,bench_aw_latency_cycles,5
pbuf_hs_eco3,bench_aw_latency_tx_burst_cycles,4
pbuf_hs_eco3,bench_bank_pair0_busy_pct,100
pbuf_hs_eco3,bench_bank_pair0_busy_run_pct,66.04
pbuf_hs_eco3,bench_bank_pair0_host_fill_pct,25
pbuf_hs_eco3,bench_bank_pair0_host_read_pct,25
pbuf_hs_eco3,bench_bank_pair0_link_read_pct,25
pbuf_hs_eco3,bench_bank_pair0_link_write_pct,25
pbuf_hs_eco3,bench_bank_pair1_busy_pct,100
pbuf_hs_eco3,bench_bank_pair1_busy_run_pct,66.04
pbuf_hs_eco3,bench_bank_pair1_host_fill_pct,25
pbuf_hs_eco3,bench_bank_pair1_host_read_pct,25
pbuf_hs_eco3,bench_bank_pair1_link_read_pct,25
pbuf_hs_eco3,bench_bank_pair1_link_write_pct,25
pbuf_hs_eco3,bench_bank_pair2_busy_pct,100
pbuf_hs_eco3,bench_bank_pair2_busy_run_pct,66.04
pbuf_hs_eco3,bench_bank_pair2_host_fill_pct,25
pbuf_hs_eco3,bench_bank_pair2_host_read_pct,25
pbuf_hs_eco3,bench_bank_pair2_link_read_pct,25
pbuf_hs_eco3,bench_bank_pair2_link_write_pct,25
pbuf_hs_eco3,bench_bank_pair3_busy_pct,100
pbuf_hs_eco3,bench_bank_pair3_busy_run_pct,66.04
pbuf_hs_eco3,bench_bank_pair3_host_fill_pct,25
pbuf_hs_eco3,bench_bank_pair3_host_read_pct,25
pbuf_hs_eco3,bench_bank_pair3_link_read_pct,25
pbuf_hs_eco3,bench_bank_pair3_link_write_pct,25
pbuf_hs_eco3,bench_rx_rate_pct,100
pbuf_hs_eco3,bench_table_read_pct,50
pbuf_hs_eco3,bench_table_read_run_pct,33.02
pbuf_hs_eco3,bench_tx_rate_cap96_pct,61.54
pbuf_hs_eco3,bench_tx_rate_capped_128_pct,100
pbuf_hs_eco3,bench_tx_rate_capped_4096_pct,100
pbuf_hs_eco3,bench_tx_rate_capped_pct,100
pbuf_hs_eco3,bench_tx_rate_long_short_pct,100
pbuf_hs_eco3,bench_tx_rate_pct,100
pbuf_hs_eco3,bench_tx_rate_random_sizes_pct,99.9
pbuf_hs_eco3,bench_w_lag_cycles,2
pbuf_hs_eco3,bench_workload_end_ns,2163.3
pbuf_hs_eco3,bench_workload_start_ns,423.3
pbuf_hs_eco3,cell_area_um2,15872.7
pbuf_hs_eco3,core_area_um2,53760.2
pbuf_hs_eco3,die_area_um2,55772.5
pbuf_hs_eco3,excepted_endpoints,160
pbuf_hs_eco3,exceptions,8
pbuf_hs_eco3,hold_slack_ns,0.011655
pbuf_hs_eco3,max_delays_ns,12.12
pbuf_hs_eco3,period_ns,0.87
pbuf_hs_eco3,power_mw,141.756
pbuf_hs_eco3,setup_slack_ns,0.063274
pbuf_hs_eco3,synth_cells,60845
pbuf_hs_eco3,timed_endpoints,98740
pbuf_hs_eco3,wire_length_um,904151
pbuf_spare,bench_ack_gap_max_cycles,132
pbuf_spare,bench_ack_interval_cycles,132
pbuf_spare,bench_aw_latency_cycles,5
pbuf_spare,bench_bank_pair0_busy_pct,100
pbuf_spare,bench_bank_pair0_busy_run_pct,66.1
pbuf_spare,bench_bank_pair0_host_fill_pct,25
pbuf_spare,bench_bank_pair0_host_read_pct,25
pbuf_spare,bench_bank_pair0_link_read_pct,25
pbuf_spare,bench_bank_pair0_link_write_pct,25
pbuf_spare,bench_bank_pair1_busy_pct,100
pbuf_spare,bench_bank_pair1_busy_run_pct,66.1
pbuf_spare,bench_bank_pair1_host_fill_pct,25
pbuf_spare,bench_bank_pair1_host_read_pct,25
pbuf_spare,bench_bank_pair1_link_read_pct,25
pbuf_spare,bench_bank_pair1_link_write_pct,25
pbuf_spare,bench_bank_pair2_busy_pct,100
pbuf_spare,bench_bank_pair2_busy_run_pct,66.1
pbuf_spare,bench_bank_pair2_host_fill_pct,25
pbuf_spare,bench_bank_pair2_host_read_pct,25
pbuf_spare,bench_bank_pair2_link_read_pct,25
pbuf_spare,bench_bank_pair2_link_write_pct,25
pbuf_spare,bench_bank_pair3_busy_pct,100
pbuf_spare,bench_bank_pair3_busy_run_pct,66.1
pbuf_spare,bench_bank_pair3_host_fill_pct,25
pbuf_spare,bench_bank_pair3_host_read_pct,25
pbuf_spare,bench_bank_pair3_link_read_pct,25
pbuf_spare,bench_bank_pair3_link_write_pct,25
pbuf_spare,bench_rx_rate_pct,100
pbuf_spare,bench_rx_rate_table_load_pct,0.76
pbuf_spare,bench_table_read_pct,50
pbuf_spare,bench_table_read_run_pct,33.05
pbuf_spare,bench_tx_rate_cap96_pct,61.54
pbuf_spare,bench_tx_rate_capped_128_pct,100
pbuf_spare,bench_tx_rate_capped_4096_pct,100
pbuf_spare,bench_tx_rate_capped_pct,100
pbuf_spare,bench_tx_rate_pct,100
pbuf_spare,bench_tx_rate_table_load_pct,96.97
pbuf_spare,bench_w_lag_cycles,2
pbuf_spare,bench_workload_end_ns,2341
pbuf_spare,bench_workload_start_ns,455
pbuf_spare,cell_area_um2,15034.5
pbuf_spare,core_area_um2,53760.2
pbuf_spare,die_area_um2,55772.5
pbuf_spare,excepted_endpoints,144
pbuf_spare,exceptions,8
pbuf_spare,hold_slack_ns,0.011326
pbuf_spare,max_delays_ns,10.943
pbuf_spare,period_ns,0.943
pbuf_spare,power_mw,129.243
pbuf_spare,setup_slack_ns,0.04089
pbuf_spare,synth_cells,57925
pbuf_spare,timed_endpoints,90258
pbuf_spare,wire_length_um,917692
pbuf_spare_trial,bench_aw_latency_cycles,5
pbuf_spare_trial,bench_bank_pair0_busy_pct,100
pbuf_spare_trial,bench_bank_pair0_busy_run_pct,66.1
pbuf_spare_trial,bench_bank_pair0_host_fill_pct,25
pbuf_spare_trial,bench_bank_pair0_host_read_pct,25
pbuf_spare_trial,bench_bank_pair0_link_read_pct,25
pbuf_spare_trial,bench_bank_pair0_link_write_pct,25
pbuf_spare_trial,bench_bank_pair1_busy_pct,100
pbuf_spare_trial,bench_bank_pair1_busy_run_pct,66.1
pbuf_spare_trial,bench_bank_pair1_host_fill_pct,25
pbuf_spare_trial,bench_bank_pair1_host_read_pct,25
pbuf_spare_trial,bench_bank_pair1_link_read_pct,25
pbuf_spare_trial,bench_bank_pair1_link_write_pct,25
pbuf_spare_trial,bench_bank_pair2_busy_pct,100
pbuf_spare_trial,bench_bank_pair2_busy_run_pct,66.1
pbuf_spare_trial,bench_bank_pair2_host_fill_pct,25
pbuf_spare_trial,bench_bank_pair2_host_read_pct,25
pbuf_spare_trial,bench_bank_pair2_link_read_pct,25
pbuf_spare_trial,bench_bank_pair2_link_write_pct,25
pbuf_spare_trial,bench_bank_pair3_busy_pct,100
pbuf_spare_trial,bench_bank_pair3_busy_run_pct,66.1
pbuf_spare_trial,bench_bank_pair3_host_fill_pct,25
pbuf_spare_trial,bench_bank_pair3_host_read_pct,25
pbuf_spare_trial,bench_bank_pair3_link_read_pct,25
pbuf_spare_trial,bench_bank_pair3_link_write_pct,25
pbuf_spare_trial,bench_rx_rate_pct,100
pbuf_spare_trial,bench_table_read_pct,50
pbuf_spare_trial,bench_table_read_run_pct,33.05
pbuf_spare_trial,bench_tx_rate_cap96_pct,61.54
pbuf_spare_trial,bench_tx_rate_capped_128_pct,100
pbuf_spare_trial,bench_tx_rate_capped_4096_pct,100
pbuf_spare_trial,bench_tx_rate_capped_pct,100
pbuf_spare_trial,bench_tx_rate_pct,100
pbuf_spare_trial,bench_w_lag_cycles,2
pbuf_spare_trial,bench_workload_end_ns,2341
pbuf_spare_trial,bench_workload_start_ns,455
pbuf_spare_trial,cell_area_um2,15033
pbuf_spare_trial,core_area_um2,53760.2
pbuf_spare_trial,die_area_um2,55772.5
pbuf_spare_trial,excepted_endpoints,144
pbuf_spare_trial,exceptions,8
pbuf_spare_trial,hold_slack_ns,0.011313
pbuf_spare_trial,max_delays_ns,10.943
pbuf_spare_trial,period_ns,0.943
pbuf_spare_trial,power_mw,129.247
pbuf_spare_trial,setup_slack_ns,0.039975
pbuf_spare_trial,synth_cells,57925
pbuf_spare_trial,timed_endpoints,90258
pbuf_spare_trial,wire_length_um,918003
pbuf_t32,bench_aw_latency_cycles,5
pbuf_t32,bench_bank_pair0_busy_pct,100
pbuf_t32,bench_bank_pair0_busy_run_pct,74.22
pbuf_t32,bench_bank_pair0_host_fill_pct,25
pbuf_t32,bench_bank_pair0_host_read_pct,25
pbuf_t32,bench_bank_pair0_link_read_pct,25
pbuf_t32,bench_bank_pair0_link_write_pct,25
pbuf_t32,bench_bank_pair1_busy_pct,100
pbuf_t32,bench_bank_pair1_busy_run_pct,74.22
pbuf_t32,bench_bank_pair1_host_fill_pct,25
pbuf_t32,bench_bank_pair1_host_read_pct,25
pbuf_t32,bench_bank_pair1_link_read_pct,25
pbuf_t32,bench_bank_pair1_link_write_pct,25
pbuf_t32,bench_bank_pair2_busy_pct,100
pbuf_t32,bench_bank_pair2_busy_run_pct,74.22
pbuf_t32,bench_bank_pair2_host_fill_pct,25
pbuf_t32,bench_bank_pair2_host_read_pct,25
pbuf_t32,bench_bank_pair2_link_read_pct,25
pbuf_t32,bench_bank_pair2_link_write_pct,25
pbuf_t32,bench_bank_pair3_busy_pct,100
pbuf_t32,bench_bank_pair3_busy_run_pct,74.22
pbuf_t32,bench_bank_pair3_host_fill_pct,25
pbuf_t32,bench_bank_pair3_host_read_pct,25
pbuf_t32,bench_bank_pair3_link_read_pct,25
pbuf_t32,bench_bank_pair3_link_write_pct,25
pbuf_t32,bench_round_trip_cycles,120
pbuf_t32,bench_rx_rate_long_pct,64
pbuf_t32,bench_rx_rate_pct,100
pbuf_t32,bench_table_read_pct,50
pbuf_t32,bench_table_read_run_pct,37.11
pbuf_t32,bench_tx_rate_cap111_128_pct,50.47
pbuf_t32,bench_tx_rate_cap96_128_pct,94.81
pbuf_t32,bench_tx_rate_cap96_pct,47.06
pbuf_t32,bench_tx_rate_capped_128_pct,100
pbuf_t32,bench_tx_rate_capped_4096_pct,100
pbuf_t32,bench_tx_rate_capped_pct,100
pbuf_t32,bench_tx_rate_long_pct,64
pbuf_t32,bench_tx_rate_pct,100
pbuf_t32,bench_w_lag_cycles,2
pbuf_t32,bench_workload_end_ns,2522.1
pbuf_t32,bench_workload_start_ns,636.1
pbuf_t32,cell_area_um2,15573.1
pbuf_t32,core_area_um2,55520.5
pbuf_t32,die_area_um2,57525.7
pbuf_t32,excepted_endpoints,144
pbuf_t32,exceptions,8
pbuf_t32,hold_slack_ns,0.012888
pbuf_t32,max_delays_ns,10.943
pbuf_t32,period_ns,0.943
pbuf_t32,power_mw,130.047
pbuf_t32,setup_slack_ns,0.042208
pbuf_t32,synth_cells,60969
pbuf_t32,timed_endpoints,95938
pbuf_t32,wire_length_um,888010
pbuf_t32_eco3,bench_aw_latency_cycles,5
pbuf_t32_eco3,bench_aw_latency_tx_burst_cycles,4
pbuf_t32_eco3,bench_bank_pair0_busy_pct,100
pbuf_t32_eco3,bench_bank_pair0_busy_run_pct,74.17
pbuf_t32_eco3,bench_bank_pair0_host_fill_pct,25
pbuf_t32_eco3,bench_bank_pair0_host_read_pct,25
pbuf_t32_eco3,bench_bank_pair0_link_read_pct,25
pbuf_t32_eco3,bench_bank_pair0_link_write_pct,25
pbuf_t32_eco3,bench_bank_pair1_busy_pct,100
pbuf_t32_eco3,bench_bank_pair1_busy_run_pct,74.17
pbuf_t32_eco3,bench_bank_pair1_host_fill_pct,25
pbuf_t32_eco3,bench_bank_pair1_host_read_pct,25
pbuf_t32_eco3,bench_bank_pair1_link_read_pct,25
pbuf_t32_eco3,bench_bank_pair1_link_write_pct,25
pbuf_t32_eco3,bench_bank_pair2_busy_pct,100
pbuf_t32_eco3,bench_bank_pair2_busy_run_pct,74.17
pbuf_t32_eco3,bench_bank_pair2_host_fill_pct,25
pbuf_t32_eco3,bench_bank_pair2_host_read_pct,25
pbuf_t32_eco3,bench_bank_pair2_link_read_pct,25
pbuf_t32_eco3,bench_bank_pair2_link_write_pct,25
pbuf_t32_eco3,bench_bank_pair3_busy_pct,100
pbuf_t32_eco3,bench_bank_pair3_busy_run_pct,74.17
pbuf_t32_eco3,bench_bank_pair3_host_fill_pct,25
pbuf_t32_eco3,bench_bank_pair3_host_read_pct,25
pbuf_t32_eco3,bench_bank_pair3_link_read_pct,25
pbuf_t32_eco3,bench_bank_pair3_link_write_pct,25
pbuf_t32_eco3,bench_round_trip_cycles,120
pbuf_t32_eco3,bench_rx_rate_long_pct,64
pbuf_t32_eco3,bench_rx_rate_pct,100
pbuf_t32_eco3,bench_table_read_pct,50
pbuf_t32_eco3,bench_table_read_run_pct,37.09
pbuf_t32_eco3,bench_tx_rate_cap111_128_pct,50.47
pbuf_t32_eco3,bench_tx_rate_cap96_128_pct,94.81
pbuf_t32_eco3,bench_tx_rate_cap96_pct,47.06
pbuf_t32_eco3,bench_tx_rate_capped_128_pct,100
pbuf_t32_eco3,bench_tx_rate_capped_4096_pct,100
pbuf_t32_eco3,bench_tx_rate_capped_pct,100
pbuf_t32_eco3,bench_tx_rate_long_pct,64
pbuf_t32_eco3,bench_tx_rate_long_short_pct,100
pbuf_t32_eco3,bench_tx_rate_pct,100
pbuf_t32_eco3,bench_tx_rate_random_sizes_pct,99.8
pbuf_t32_eco3,bench_w_lag_cycles,2
pbuf_t32_eco3,bench_workload_end_ns,2524.9
pbuf_t32_eco3,bench_workload_start_ns,638.9
pbuf_t32_eco3,cell_area_um2,17861
pbuf_t32_eco3,core_area_um2,55520.5
pbuf_t32_eco3,die_area_um2,57525.7
pbuf_t32_eco3,excepted_endpoints,160
pbuf_t32_eco3,exceptions,8
pbuf_t32_eco3,hold_slack_ns,0.012735
pbuf_t32_eco3,max_delays_ns,10.943
pbuf_t32_eco3,period_ns,0.943
pbuf_t32_eco3,power_mw,133.861
pbuf_t32_eco3,setup_slack_ns,0.037863
pbuf_t32_eco3,synth_cells,66449
pbuf_t32_eco3,timed_endpoints,109594
pbuf_t32_eco3,wire_length_um,967993
pbuf_t32_eco4,bench_aw_latency_cycles,5
pbuf_t32_eco4,bench_aw_latency_tx_burst_cycles,4
pbuf_t32_eco4,bench_bank_pair0_busy_pct,100
pbuf_t32_eco4,bench_bank_pair0_busy_run_pct,74.17
pbuf_t32_eco4,bench_bank_pair0_host_fill_pct,25
pbuf_t32_eco4,bench_bank_pair0_host_read_pct,25
pbuf_t32_eco4,bench_bank_pair0_link_read_pct,25
pbuf_t32_eco4,bench_bank_pair0_link_write_pct,25
pbuf_t32_eco4,bench_bank_pair1_busy_pct,100
pbuf_t32_eco4,bench_bank_pair1_busy_run_pct,74.17
pbuf_t32_eco4,bench_bank_pair1_host_fill_pct,25
pbuf_t32_eco4,bench_bank_pair1_host_read_pct,25
pbuf_t32_eco4,bench_bank_pair1_link_read_pct,25
pbuf_t32_eco4,bench_bank_pair1_link_write_pct,25
pbuf_t32_eco4,bench_bank_pair2_busy_pct,100
pbuf_t32_eco4,bench_bank_pair2_busy_run_pct,74.17
pbuf_t32_eco4,bench_bank_pair2_host_fill_pct,25
pbuf_t32_eco4,bench_bank_pair2_host_read_pct,25
pbuf_t32_eco4,bench_bank_pair2_link_read_pct,25
pbuf_t32_eco4,bench_bank_pair2_link_write_pct,25
pbuf_t32_eco4,bench_bank_pair3_busy_pct,100
pbuf_t32_eco4,bench_bank_pair3_busy_run_pct,74.17
pbuf_t32_eco4,bench_bank_pair3_host_fill_pct,25
pbuf_t32_eco4,bench_bank_pair3_host_read_pct,25
pbuf_t32_eco4,bench_bank_pair3_link_read_pct,25
pbuf_t32_eco4,bench_bank_pair3_link_write_pct,25
pbuf_t32_eco4,bench_round_trip_cycles,120
pbuf_t32_eco4,bench_rx_rate_long_pct,64
pbuf_t32_eco4,bench_rx_rate_pct,100
pbuf_t32_eco4,bench_table_read_pct,50
pbuf_t32_eco4,bench_table_read_run_pct,37.09
pbuf_t32_eco4,bench_tx_rate_4k_short_far_pct,100
pbuf_t32_eco4,bench_tx_rate_4k_short_pct,100
pbuf_t32_eco4,bench_tx_rate_cap111_128_pct,50.47
pbuf_t32_eco4,bench_tx_rate_cap96_128_pct,94.81
pbuf_t32_eco4,bench_tx_rate_cap96_pct,47.06
pbuf_t32_eco4,bench_tx_rate_capped_128_pct,100
pbuf_t32_eco4,bench_tx_rate_capped_4096_pct,100
pbuf_t32_eco4,bench_tx_rate_capped_pct,100
pbuf_t32_eco4,bench_tx_rate_long_pct,64
pbuf_t32_eco4,bench_tx_rate_long_short_pct,100
pbuf_t32_eco4,bench_tx_rate_pct,100
pbuf_t32_eco4,bench_tx_rate_random_sizes_pct,99.8
pbuf_t32_eco4,bench_w_lag_cycles,2
pbuf_t32_eco4,bench_workload_end_ns,2524.9
pbuf_t32_eco4,bench_workload_start_ns,638.9
pbuf_t32_eco4,cell_area_um2,17913.6
pbuf_t32_eco4,core_area_um2,55520.5
pbuf_t32_eco4,die_area_um2,57525.7
pbuf_t32_eco4,excepted_endpoints,160
pbuf_t32_eco4,exceptions,8
pbuf_t32_eco4,hold_slack_ns,0.009613
pbuf_t32_eco4,max_delays_ns,10.943
pbuf_t32_eco4,period_ns,0.943
pbuf_t32_eco4,power_mw,134.582
pbuf_t32_eco4,setup_slack_ns,0.056878
pbuf_t32_eco4,synth_cells,66623
pbuf_t32_eco4,timed_endpoints,109970
pbuf_t32_eco4,wire_length_um,973178
pbuf_hs_eco4,bench_aw_latency_cycles,5
pbuf_hs_eco4,bench_aw_latency_tx_burst_cycles,4
pbuf_hs_eco4,bench_bank_pair0_busy_pct,100
pbuf_hs_eco4,bench_bank_pair0_busy_run_pct,66.04
pbuf_hs_eco4,bench_bank_pair0_host_fill_pct,25
pbuf_hs_eco4,bench_bank_pair0_host_read_pct,25
pbuf_hs_eco4,bench_bank_pair0_link_read_pct,25
pbuf_hs_eco4,bench_bank_pair0_link_write_pct,25
pbuf_hs_eco4,bench_bank_pair1_busy_pct,100
pbuf_hs_eco4,bench_bank_pair1_busy_run_pct,66.04
pbuf_hs_eco4,bench_bank_pair1_host_fill_pct,25
pbuf_hs_eco4,bench_bank_pair1_host_read_pct,25
pbuf_hs_eco4,bench_bank_pair1_link_read_pct,25
pbuf_hs_eco4,bench_bank_pair1_link_write_pct,25
pbuf_hs_eco4,bench_bank_pair2_busy_pct,100
pbuf_hs_eco4,bench_bank_pair2_busy_run_pct,66.04
pbuf_hs_eco4,bench_bank_pair2_host_fill_pct,25
pbuf_hs_eco4,bench_bank_pair2_host_read_pct,25
pbuf_hs_eco4,bench_bank_pair2_link_read_pct,25
pbuf_hs_eco4,bench_bank_pair2_link_write_pct,25
pbuf_hs_eco4,bench_bank_pair3_busy_pct,100
pbuf_hs_eco4,bench_bank_pair3_busy_run_pct,66.04
pbuf_hs_eco4,bench_bank_pair3_host_fill_pct,25
pbuf_hs_eco4,bench_bank_pair3_host_read_pct,25
pbuf_hs_eco4,bench_bank_pair3_link_read_pct,25
pbuf_hs_eco4,bench_bank_pair3_link_write_pct,25
pbuf_hs_eco4,bench_rx_rate_pct,100
pbuf_hs_eco4,bench_table_read_pct,50
pbuf_hs_eco4,bench_table_read_run_pct,33.02
pbuf_hs_eco4,bench_tx_rate_4k_short_far_pct,100
pbuf_hs_eco4,bench_tx_rate_4k_short_pct,100
pbuf_hs_eco4,bench_tx_rate_cap96_pct,61.54
pbuf_hs_eco4,bench_tx_rate_capped_128_pct,100
pbuf_hs_eco4,bench_tx_rate_capped_4096_pct,100
pbuf_hs_eco4,bench_tx_rate_capped_pct,100
pbuf_hs_eco4,bench_tx_rate_long_short_pct,100
pbuf_hs_eco4,bench_tx_rate_pct,100
pbuf_hs_eco4,bench_tx_rate_random_sizes_pct,99.9
pbuf_hs_eco4,bench_w_lag_cycles,2
pbuf_hs_eco4,bench_workload_end_ns,2163.3
pbuf_hs_eco4,bench_workload_start_ns,423.3
pbuf_hs_eco4,cell_area_um2,16059.4
pbuf_hs_eco4,core_area_um2,53760.2
pbuf_hs_eco4,die_area_um2,55772.5
pbuf_hs_eco4,excepted_endpoints,160
pbuf_hs_eco4,exceptions,8
pbuf_hs_eco4,hold_slack_ns,0.012154
pbuf_hs_eco4,max_delays_ns,12.12
pbuf_hs_eco4,period_ns,0.87
pbuf_hs_eco4,power_mw,144.776
pbuf_hs_eco4,setup_slack_ns,0.045335
pbuf_hs_eco4,synth_cells,61384
pbuf_hs_eco4,timed_endpoints,99292
pbuf_hs_eco4,wire_length_um,955048
pbuf_eco4,bench_ack_gap_max_cycles,132
pbuf_eco4,bench_ack_interval_cycles,132
pbuf_eco4,bench_aw_latency_cycles,5
pbuf_eco4,bench_aw_latency_tx_burst_cycles,4
pbuf_eco4,bench_bank_pair0_busy_pct,100
pbuf_eco4,bench_bank_pair0_busy_run_pct,66.09
pbuf_eco4,bench_bank_pair0_host_fill_pct,25
pbuf_eco4,bench_bank_pair0_host_read_pct,25
pbuf_eco4,bench_bank_pair0_link_read_pct,25
pbuf_eco4,bench_bank_pair0_link_write_pct,25
pbuf_eco4,bench_bank_pair1_busy_pct,100
pbuf_eco4,bench_bank_pair1_busy_run_pct,66.09
pbuf_eco4,bench_bank_pair1_host_fill_pct,25
pbuf_eco4,bench_bank_pair1_host_read_pct,25
pbuf_eco4,bench_bank_pair1_link_read_pct,25
pbuf_eco4,bench_bank_pair1_link_write_pct,25
pbuf_eco4,bench_bank_pair2_busy_pct,100
pbuf_eco4,bench_bank_pair2_busy_run_pct,66.09
pbuf_eco4,bench_bank_pair2_host_fill_pct,25
pbuf_eco4,bench_bank_pair2_host_read_pct,25
pbuf_eco4,bench_bank_pair2_link_read_pct,25
pbuf_eco4,bench_bank_pair2_link_write_pct,25
pbuf_eco4,bench_bank_pair3_busy_pct,100
pbuf_eco4,bench_bank_pair3_busy_run_pct,66.09
pbuf_eco4,bench_bank_pair3_host_fill_pct,25
pbuf_eco4,bench_bank_pair3_host_read_pct,25
pbuf_eco4,bench_bank_pair3_link_read_pct,25
pbuf_eco4,bench_bank_pair3_link_write_pct,25
pbuf_eco4,bench_rx_rate_pct,100
pbuf_eco4,bench_rx_rate_table_load_pct,0.76
pbuf_eco4,bench_table_read_pct,50
pbuf_eco4,bench_table_read_run_pct,33.04
pbuf_eco4,bench_tx_rate_4k_short_far_pct,100
pbuf_eco4,bench_tx_rate_4k_short_pct,100
pbuf_eco4,bench_tx_rate_cap96_pct,61.54
pbuf_eco4,bench_tx_rate_capped_128_pct,100
pbuf_eco4,bench_tx_rate_capped_4096_pct,100
pbuf_eco4,bench_tx_rate_capped_pct,100
pbuf_eco4,bench_tx_rate_long_short_pct,100
pbuf_eco4,bench_tx_rate_pct,100
pbuf_eco4,bench_tx_rate_random_sizes_pct,99.97
pbuf_eco4,bench_tx_rate_table_load_pct,96.97
pbuf_eco4,bench_w_lag_cycles,2
pbuf_eco4,bench_workload_end_ns,2343.8
pbuf_eco4,bench_workload_start_ns,457.8
pbuf_eco4,cell_area_um2,16120.8
pbuf_eco4,core_area_um2,53760.2
pbuf_eco4,die_area_um2,55772.5
pbuf_eco4,excepted_endpoints,160
pbuf_eco4,exceptions,8
pbuf_eco4,hold_slack_ns,0.013206
pbuf_eco4,max_delays_ns,10.943
pbuf_eco4,period_ns,0.943
pbuf_eco4,power_mw,131.586
pbuf_eco4,setup_slack_ns,0.040535
pbuf_eco4,synth_cells,60493
pbuf_eco4,timed_endpoints,98074
pbuf_eco4,wire_length_um,946892
