name,figure,value
dptun_rx,bench_bist_cycles,2571
dptun_rx,bench_egress_peak_bits_per_cycle,128
dptun_rx,bench_first_bytes_latency_cycles,10
dptun_rx,bench_lane_bits_per_cycle,96
dptun_rx,cell_area_um2,16726.2
dptun_rx,core_area_um2,50128.1
dptun_rx,die_area_um2,52121.3
dptun_rx,excepted_endpoints,9145
dptun_rx,exceptions,17
dptun_rx,hold_slack_ns,0.005083
dptun_rx,max_delays_ns,12.6
dptun_rx,period_ns,0.8
dptun_rx,power_mw,156.283
dptun_rx,setup_slack_ns,0.016105
dptun_rx,synth_cells,86156
dptun_rx,timed_endpoints,143211
dptun_rx,wire_length_um,695849
dptun_rx_ahb_error,bench_bist_cycles,2571
dptun_rx_ahb_error,bench_egress_peak_bits_per_cycle,128
dptun_rx_ahb_error,bench_first_bytes_latency_cycles,10
dptun_rx_ahb_error,bench_lane_bits_per_cycle,96
dptun_rx_ahb_error,cell_area_um2,16729.7
dptun_rx_ahb_error,core_area_um2,50128.1
dptun_rx_ahb_error,die_area_um2,52121.3
dptun_rx_ahb_error,excepted_endpoints,9145
dptun_rx_ahb_error,exceptions,17
dptun_rx_ahb_error,hold_slack_ns,0.005074
dptun_rx_ahb_error,max_delays_ns,12.6
dptun_rx_ahb_error,period_ns,0.8
dptun_rx_ahb_error,power_mw,156.284
dptun_rx_ahb_error,setup_slack_ns,0.017933
dptun_rx_ahb_error,synth_cells,86478
dptun_rx_ahb_error,timed_endpoints,143220
dptun_rx_ahb_error,wire_length_um,696037
dptun_rx_sram_clock_gate,bench_bist_cycles,2571
dptun_rx_sram_clock_gate,bench_egress_peak_bits_per_cycle,128
dptun_rx_sram_clock_gate,bench_first_bytes_latency_cycles,10
dptun_rx_sram_clock_gate,bench_lane_bits_per_cycle,96
dptun_rx_sram_clock_gate,cell_area_um2,16736.5
dptun_rx_sram_clock_gate,core_area_um2,50128.1
dptun_rx_sram_clock_gate,die_area_um2,52121.3
dptun_rx_sram_clock_gate,excepted_endpoints,9145
dptun_rx_sram_clock_gate,exceptions,17
dptun_rx_sram_clock_gate,hold_slack_ns,0.005078
dptun_rx_sram_clock_gate,max_delays_ns,12.6
dptun_rx_sram_clock_gate,period_ns,0.8
dptun_rx_sram_clock_gate,power_mw,81.6703
dptun_rx_sram_clock_gate,setup_slack_ns,0.017193
dptun_rx_sram_clock_gate,synth_cells,86564
dptun_rx_sram_clock_gate,timed_endpoints,143292
dptun_rx_sram_clock_gate,wire_length_um,696515
dptun_rx_bist_start,bench_bist_cycles,2571
dptun_rx_bist_start,bench_egress_peak_bits_per_cycle,128
dptun_rx_bist_start,bench_first_bytes_latency_cycles,10
dptun_rx_bist_start,bench_lane_bits_per_cycle,96
dptun_rx_bist_start,cell_area_um2,16736.3
dptun_rx_bist_start,core_area_um2,50128.1
dptun_rx_bist_start,die_area_um2,52121.3
dptun_rx_bist_start,excepted_endpoints,9139
dptun_rx_bist_start,exceptions,17
dptun_rx_bist_start,hold_slack_ns,0.005078
dptun_rx_bist_start,max_delays_ns,12.6
dptun_rx_bist_start,period_ns,0.8
dptun_rx_bist_start,power_mw,81.6702
dptun_rx_bist_start,setup_slack_ns,0.014961
dptun_rx_bist_start,synth_cells,86580
dptun_rx_bist_start,timed_endpoints,143290
dptun_rx_bist_start,wire_length_um,696529
