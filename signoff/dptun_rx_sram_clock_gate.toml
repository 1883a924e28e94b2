# dptun_rx release 1.2 sign-off configuration: clock gates on the macro clock pins, a power ECO on the 1.1 database
include = "signoff/dptun_rx.limits.toml"
design = "build/eco/sram_clock_gate/src/design.json"
patience = 4

# ECO folder, so that a trial database can be judged with -D flow=FOLDER
[vars]
flow = "build/eco/sram_clock_gate/flow"

# the resynthesized patched RTL and the ECO database
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The ECO starts from the 1.1 final database. Every 1.1 cell keeps its place,
# its pins and its clock, except the macros, whose clocks now come through
# the gates, the macro clock buffers that the gates replace, and the gates.
[frozen]
start = "build/eco/ahb_error/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_jitter_mem_s0_a.u_macro",
    "u_jitter_mem_s0_b.u_macro",
    "u_jitter_mem_s1_a.u_macro",
    "u_jitter_mem_s1_b.u_macro",
    "u_jitter_mem_s2_a.u_macro",
    "u_jitter_mem_s2_b.u_macro",
    "u_jitter_mem_s3_a.u_macro",
    "u_jitter_mem_s3_b.u_macro",
    "u_reorder_mem_l0_hi.u_macro",
    "u_reorder_mem_l0_lo.u_macro",
    "u_reorder_mem_l1_hi.u_macro",
    "u_reorder_mem_l1_lo.u_macro",
    "u_reorder_mem_l2_hi.u_macro",
    "u_reorder_mem_l2_lo.u_macro",
    "u_sdp_store_s0.u_macro",
    "u_sdp_store_s1.u_macro",
    "u_sdp_store_s2.u_macro",
    "u_sdp_store_s3.u_macro",
    "clkbuf_macro_u_jitter_mem_s0_a_u_macro",
    "clkbuf_macro_u_jitter_mem_s0_b_u_macro",
    "clkbuf_macro_u_jitter_mem_s1_a_u_macro",
    "clkbuf_macro_u_jitter_mem_s1_b_u_macro",
    "clkbuf_macro_u_jitter_mem_s2_a_u_macro",
    "clkbuf_macro_u_jitter_mem_s2_b_u_macro",
    "clkbuf_macro_u_jitter_mem_s3_a_u_macro",
    "clkbuf_macro_u_jitter_mem_s3_b_u_macro",
    "clkbuf_macro_u_reorder_mem_l0_hi_u_macro",
    "clkbuf_macro_u_reorder_mem_l0_lo_u_macro",
    "clkbuf_macro_u_reorder_mem_l1_hi_u_macro",
    "clkbuf_macro_u_reorder_mem_l1_lo_u_macro",
    "clkbuf_macro_u_reorder_mem_l2_hi_u_macro",
    "clkbuf_macro_u_reorder_mem_l2_lo_u_macro",
    "clkbuf_macro_u_sdp_store_s0_u_macro",
    "clkbuf_macro_u_sdp_store_s1_u_macro",
    "clkbuf_macro_u_sdp_store_s2_u_macro",
    "clkbuf_macro_u_sdp_store_s3_u_macro",
    "u_jitter_mem_s0_a.u_clk_gate.u_icg",
    "u_jitter_mem_s0_b.u_clk_gate.u_icg",
    "u_jitter_mem_s1_a.u_clk_gate.u_icg",
    "u_jitter_mem_s1_b.u_clk_gate.u_icg",
    "u_jitter_mem_s2_a.u_clk_gate.u_icg",
    "u_jitter_mem_s2_b.u_clk_gate.u_icg",
    "u_jitter_mem_s3_a.u_clk_gate.u_icg",
    "u_jitter_mem_s3_b.u_clk_gate.u_icg",
    "u_reorder_mem_l0_hi.u_wclk_gate.u_icg",
    "u_reorder_mem_l0_hi.u_rclk_gate.u_icg",
    "u_reorder_mem_l0_lo.u_wclk_gate.u_icg",
    "u_reorder_mem_l0_lo.u_rclk_gate.u_icg",
    "u_reorder_mem_l1_hi.u_wclk_gate.u_icg",
    "u_reorder_mem_l1_hi.u_rclk_gate.u_icg",
    "u_reorder_mem_l1_lo.u_wclk_gate.u_icg",
    "u_reorder_mem_l1_lo.u_rclk_gate.u_icg",
    "u_reorder_mem_l2_hi.u_wclk_gate.u_icg",
    "u_reorder_mem_l2_hi.u_rclk_gate.u_icg",
    "u_reorder_mem_l2_lo.u_wclk_gate.u_icg",
    "u_reorder_mem_l2_lo.u_rclk_gate.u_icg",
    "u_sdp_store_s0.u_clk_gate.u_icg",
    "u_sdp_store_s1.u_clk_gate.u_icg",
    "u_sdp_store_s2.u_clk_gate.u_icg",
    "u_sdp_store_s3.u_clk_gate.u_icg",
]
reason = "each macro's clock buffer (clkbuf_macro_*) is removed, and a clock gate a macro clock pin stands in its place on the buffer's input net, enabled by the wrapper's registered enable, so the 18 macros are clocked through the new gates"

# Size of the change, set from the plan (doc/plan.rst, release 1.2): the 24
# gates and a few repair buffers on the enable and test nets, the 18 buffers,
# no cell moved, and the nets on the new cells with those that touch a pin
# on a gcell line (173 in the 1.1 ECO).
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350

# Power on the workload, from the plan's count of accesses: 156.3 mW in 1.1
# less 74.2 mW of macro clock pins (80.7 mW at every edge, 6.5 mW at the
# access edges) and the removed buffers (0.55 mW with their loads), plus
# the gates' own; the macros from 122.1 to 47.8 mW. Estimates on the kit's
# typical-only SRAM views.
[[goal]]
figure = "power_mw"
max = 83.0

[[goal]]
figure = "macro_power_mw"
max = 48.5

# macros: kit views, project models with the LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# The gate checks of eco/sram_clock_gate/gate_check.sv, bound into the macro
# models, run with the held testbench unchanged: every edge at a macro clock
# pin comes with that port's enable, and no macro clock pin has an edge from
# the second clk_core edge of a core reset on (outside test_mode and scan_en).
# They observe what a macro's clock pins see, which the held bench can see
# only through the data that the macros return.
[[extra_bench]]
top = "dptun_rx_tb"
files = ["build/eco/sram_clock_gate/src/model/dptun_ref.sv", "build/eco/sram_clock_gate/src/tb/dptun_rx_tb.sv", "eco/sram_clock_gate/gate_check.sv"]
inc = ["build/eco/sram_clock_gate/src/tb"]
plusargs = ["+test=resets", "+test=workload", "+test=bist"]
timescale = "1ns/1ps"

# Mutants are drawn in the three changed memory wrappers and in the top
# above them. A kept module keeps the modules inside it too. Every other
# module is the released one, whose mutants the 1.0 and 1.1 configurations
# draw.
[[mutants.keep]]
module = "ahb_regs"
reason = "changed in release 1.1 and unchanged since, judged by the 1.1 configuration's mutants"

[[mutants.keep]]
module = "audio_unit"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "clk_gate"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "lane_ingress"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "mbist_collar"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "mbist_ctrl"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "mbist_pipe"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "reg_slice"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "reorder_merge"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "sdp_reassembly"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "sram_sp_regs"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "strip_align"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# outline fixed at RTL freeze: core 182.736 x 274.320 um, die 187.056 x 278.640 um
[[goal]]
figure = "core_area_um2"
min = 50127.6
max = 50128.7

[[goal]]
figure = "die_area_um2"
min = 52120.8
max = 52121.8

# fabric driver and load on every port, as in the SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.5

# scan and BIST status ports, half the period
[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_done", "mbist_fail"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# shift mode keeps the functional port budgets at the 10 ns tester period
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["strm_*"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["aud0_*", "aud1_*", "aud2_*", "aud3_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["sdp_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_done", "mbist_fail"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched after placement"

# lockup latches between the hclk and clk_core parts of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the scan data for half a cycle where a chain passes from one clock domain to the other"

# AHB-Lite pins that a register slave does not need (doc/interface.rst, AHB port)
[[allow]]
what = "unread_input"
names = ["hburst*", "hprot*", "htrans[0]"]
reason = "the register slave takes every burst beat as a single transfer and checks no protection; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which get an OKAY without effect"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_sync.stage", "u_crst_hclk_sync.stage"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_core_sync.stage"]
reason = "the register bank's reset reaches the core only through a two-flop release synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist.pin_sync.meta"]
reason = "the BIST start pin is asynchronous; a two-flop synchronizer on clk_core takes it, and the controller acts on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.image_link.req_q", "u_regs.image_link.ack_q", "u_regs.status_link.req_q", "u_regs.status_link.ack_q", "u_regs.slave.bist_toggle_q"]
reason = "request and acknowledge levels of the two four-phase handshakes, and the BIST start toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.image_link.hold_q", "u_regs.image_link.hold_rx_en_q"]
to = ["u_regs.image_link.image_q", "u_regs.image_link.rx_en_q"]
reason = "the configuration image is held on hclk while the request is out and captured on clk_core only under the clock gate and enable that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_link.snap_q"]
to = ["u_regs.status_link.copy_q"]
reason = "the status snapshot is held on clk_core while the request is out and copied on hclk only under the clock gate that the synchronized request opens"

[power]
mode = "func"
