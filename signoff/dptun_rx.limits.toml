# dptun_rx: the specification's limits
kind = "block"
kit = "asap7"

# planned size first about 50,000 cells, corrected to about 80,000 after trial synthesis;
# the size check allows 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# power of each active macro, counted for static IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west edge
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["strm_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["aud0_*", "aud1_*", "aud2_*", "aud3_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["sdp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# north edge, AHB-Lite on hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# throughput, latency and BIST length, from the bench's FIGURE lines
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 96.0

[[goal]]
figure = "bench_egress_peak_bits_per_cycle"
min = 128.0

[[goal]]
figure = "bench_first_bytes_latency_cycles"
max = 16

[[goal]]
figure = "bench_bist_cycles"
max = 3999

# outline fixed at RTL freeze: die 187.056 x 278.640 um (core 182.736 x 274.320 um at 53% utilization)
[[goal]]
figure = "die_area_um2"
min = 52120.8
max = 52121.8
