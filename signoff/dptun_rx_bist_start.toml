# dptun_rx release 1.3 sign-off configuration: no BIST start from a core reset, a logic ECO on the 1.2 database
include = "signoff/dptun_rx.limits.toml"
design = "build/eco/bist_start/src/design.json"
patience = 4

# ECO folder, so that a trial database can be judged with -D flow=FOLDER
[vars]
flow = "build/eco/bist_start/flow"

# the resynthesized patched RTL and the ECO database
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The ECO starts from the 1.2 final database. The start pin's synchronizer
# and edge flop keep their cells, places and scan positions; only their D
# cones change.
[frozen]
start = "build/eco/sram_clock_gate/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_125269_", "_142597_", "_125270_", "_142598_", "_142599_"]
reason = "the reset gates ahead of the start pin's synchronizer and edge flop are removed with the buffers that fed only them"

# Size of the change, set from the patch: the D cones of five flops (an
# inverter on each synchronizer stage and one NAND on the edge flop, the
# reset mux found in the database), the five reset gates and the buffers
# that fed only them removed, no cell moved, and the nets on the changed
# pins with those that touch a pin on a gcell line (184 in the 1.2 ECO).
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Power on the workload stays within the 1.2 goals. Estimates on the kit's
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
files = ["build/eco/bist_start/src/model/dptun_ref.sv", "build/eco/bist_start/src/tb/dptun_rx_tb.sv", "eco/sram_clock_gate/gate_check.sv"]
inc = ["build/eco/bist_start/src/tb"]
plusargs = ["+test=resets", "+test=workload", "+test=bist"]
timescale = "1ns/1ps"

# Mutants are drawn in the changed controller and synchronizer and in the
# top above them. A kept module keeps the modules inside it too, so the
# memory wrappers keep their collars, register arrays and clock gates. Every
# other module is a released one, whose mutants an earlier configuration
# draws.
[[mutants.keep]]
module = "ahb_regs"
reason = "changed in release 1.1 and unchanged since, judged by the 1.1 configuration's mutants"

[[mutants.keep]]
module = "audio_unit"
reason = "unchanged since release 1.0, judged by the 1.0 configuration's mutants"

[[mutants.keep]]
module = "lane_ingress"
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
module = "sram_rf128x64"
reason = "changed in release 1.2 and unchanged since, judged by the 1.2 configuration's mutants"

[[mutants.keep]]
module = "sram_sp128x64"
reason = "changed in release 1.2 and unchanged since, judged by the 1.2 configuration's mutants"

[[mutants.keep]]
module = "sram_sp256x128"
reason = "changed in release 1.2 and unchanged since, judged by the 1.2 configuration's mutants"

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
