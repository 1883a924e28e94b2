name,figure,value
dptun_rx,bench_bist_cycles,2571
dptun_rx,bench_egress_peak_bits_per_cycle,128
dptun_rx,bench_first_bytes_latency_cycles,10
dptun_rx,bench_lane_bits_per_cycle,96
dptun_rx,cell_area_um2,16860
dptun_rx,core_area_um2,50128.1
dptun_rx,die_area_um2,52121.3
dptun_rx,excepted_endpoints,9117
dptun_rx,exceptions,17
dptun_rx,hold_slack_ns,0.002312
dptun_rx,max_delays_ns,12.6
dptun_rx,period_ns,0.8
dptun_rx,power_mw,156.228
dptun_rx,setup_slack_ns,0.007984
dptun_rx,synth_cells,85744
dptun_rx,timed_endpoints,142401
dptun_rx,wire_length_um,695461
