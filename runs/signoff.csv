name,figure,value
ll_port,bench_b2b_26_gbps,199.9
ll_port,bench_bank_66_gbps,200
ll_port,bench_bank_70_gbps,200
ll_port,bench_bank_74_gbps,200
ll_port,bench_bank_78_gbps,200
ll_port,bench_bank_82_gbps,200
ll_port,bench_bank_86_gbps,200
ll_port,bench_latency_idle_beats_max,0
ll_port,bench_latency_max_ns,11.44
ll_port,bench_lead_42_46_gbps,200
ll_port,bench_lead_42_70_gbps,200
ll_port,bench_port_gbps_min,200
ll_port,bench_rx_gbps_min,200
ll_port,bench_rx_stored_gbps_min,199.9
ll_port,bench_stream_26_gbps,200
ll_port,bench_stream_30_gbps,200
ll_port,bench_stream_34_gbps,126.4
ll_port,bench_stream_38_gbps,154.1
ll_port,bench_stream_42_gbps,184.7
ll_port,bench_stream_66_gbps,200
ll_port,bench_tx_gbps_min,200
ll_port,bench_window_end_ns,9615
ll_port,bench_window_start_ns,4615
ll_port,cell_area_um2,10863.3
ll_port,core_area_um2,19178.2
ll_port,die_area_um2,19986.4
ll_port,excepted_endpoints,28878
ll_port,exceptions,12
ll_port,hold_slack_ns,0.006116
ll_port,max_delays_ns,0.888
ll_port,period_ns,0.88888
ll_port,power_mw,26.6382
ll_port,setup_slack_ns,0.013791
ll_port,synth_cells,55357
ll_port,timed_endpoints,30712
ll_port,wire_length_um,504337
