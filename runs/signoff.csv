name,figure,value
pbuf,bench_aw_latency_cycles,5
pbuf,bench_rx_rate_pct,100
pbuf,bench_tx_rate_pct,100
pbuf,bench_w_lag_cycles,2
pbuf,bench_workload_end_ns,2341
pbuf,bench_workload_start_ns,455
pbuf,cell_area_um2,14424.9
pbuf,core_area_um2,53760.2
pbuf,die_area_um2,55772.5
pbuf,excepted_endpoints,144
pbuf,exceptions,8
pbuf,hold_slack_ns,0.012303
pbuf,max_delays_ns,10.943
pbuf,period_ns,0.943
pbuf,power_mw,118.302
pbuf,setup_slack_ns,0.062545
pbuf,synth_cells,57368
pbuf,timed_endpoints,90198
pbuf,wire_length_um,873645
