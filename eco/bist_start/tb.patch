diff -ruN a/tb/dptun_rx_bist_reset.svh b/tb/dptun_rx_bist_reset.svh
--- a/tb/dptun_rx_bist_reset.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/dptun_rx_bist_reset.svh	2026-12-24 04:30:45.555915386 +0000
@@ -0,0 +1,84 @@
+  // BIST across a core reset
+
+  // A core reset must start no pass when it ends, neither with mbist_en and
+  // mbist_start held high across it nor after a BIST_CTRL start. The next
+  // rising edge of mbist_start starts one.
+  task test_bist_reset(bit expect_fail);
+    longint start;
+    int     reset_cycles;
+    reset_cycles = $ceil(100.0 / core_period);
+
+    note("core reset with mbist_en and mbist_start held high");
+    bist_started = 1;
+    mbist_en = 1'b1;
+    -> pins_changed;
+    core_cycles(16);
+    mbist_done_seen = 0;
+    @(posedge clk_core);
+    #(core_period * 0.29);
+    mbist_start = 1'b1;
+    -> pins_changed;
+    start = core_cycle + 1;
+    while (!mbist_done_seen && core_cycle - start < 6000) @(posedge clk_core);
+    if (!mbist_done_seen) error("mbist_done never rose with mbist_start held high");
+    core_cycles(20);
+    core_reset_pulse(reset_cycles);
+    expect_bist_quiet("after a core reset with mbist_start held high");
+    wait_image("after the core reset with mbist_start held high");
+
+    // lower the pin, then a rising edge
+    note("first rising edge of mbist_start after the core reset");
+    mbist_start = 1'b0;
+    -> pins_changed;
+    core_cycles(8);
+    bist_started = 1;
+    mbist_done_seen = 0;
+    @(posedge clk_core);
+    #(core_period * 0.29);
+    mbist_start = 1'b1;
+    -> pins_changed;
+    start = core_cycle + 1;
+    core_cycles(8);
+    mbist_start = 1'b0;
+    -> pins_changed;
+    while (!mbist_done_seen && core_cycle - start < 6000) @(posedge clk_core);
+    // The BIST chapter puts done 2,569 cycles after the start pulse, and
+    // the pin's synchronizer adds 2.
+    if (!mbist_done_seen) error("no pass from the first rising edge of mbist_start after the core reset");
+    else if (mbist_done_cycle - start != 2571) begin
+      error($sformatf("pass from the first rising edge of mbist_start after the core reset took %0d cycles, 2571 expected", mbist_done_cycle - start));
+    end
+    core_cycles(4);
+    if (mbist_fail !== expect_fail) error($sformatf("mbist_fail %b after the pass", mbist_fail));
+    mbist_en = 1'b0;
+    -> pins_changed;
+
+    // the same after a start from the register
+    note("core reset after a BIST_CTRL start");
+    bist_started = 1;
+    mbist_done_seen = 0;
+    ahb_write(REG_BIST_CTRL, 1);
+    start = core_cycle;
+    while (!mbist_done_seen && core_cycle - start < 8000) @(posedge clk_core);
+    if (!mbist_done_seen) error("mbist_done never rose after the BIST_CTRL write");
+    core_cycles(20);
+    core_reset_pulse(reset_cycles);
+    expect_bist_quiet("after a core reset that follows a BIST_CTRL start");
+    wait_image("after the core reset that follows a BIST_CTRL start");
+  endtask
+
+  // no pass may start after a core reset, which clears the results
+  task expect_bist_quiet(string what);
+    bit [31:0] status;
+    note($sformatf("no BIST pass for 3000 cycles %s", what));
+    for (int c = 0; c < 3000; c++) begin
+      @(negedge clk_core);
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+        error($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles into the watch, a pass ran", what, mbist_done, mbist_fail, c));
+        break;
+      end
+    end
+    hclk_cycles(80);
+    ahb_read(REG_BIST_STATUS, status);
+    if (status[2:0] !== 3'b000) error($sformatf("BIST_STATUS %h %s", status, what));
+  endtask
diff -ruN a/tb/dptun_rx_tb.sv b/tb/dptun_rx_tb.sv
--- a/tb/dptun_rx_tb.sv	2026-12-24 04:30:45.531726518 +0000
+++ b/tb/dptun_rx_tb.sv	2026-12-24 04:30:45.534154371 +0000
@@ -268,6 +268,7 @@
     `include "dptun_rx_monitor.svh"
     `include "dptun_rx_ahb.svh"
     `include "dptun_rx_ahb_error.svh"
+    `include "dptun_rx_bist_reset.svh"
     `include "dptun_rx_traffic.svh"
     `include "dptun_rx_check.svh"
     `include "dptun_rx_tests.svh"
diff -ruN a/tb/dptun_rx_tests.svh b/tb/dptun_rx_tests.svh
--- a/tb/dptun_rx_tests.svh	2026-12-24 04:30:45.543778317 +0000
+++ b/tb/dptun_rx_tests.svh	2026-12-24 04:30:45.547169676 +0000
@@ -1839,6 +1839,7 @@
     wait_audio_drain(2000);
     jitter_every_address();
     bist_single_start(expect_fail);
+    test_bist_reset(expect_fail);
   endtask
 
   // One BIST_CTRL write must start one pass. The BIST toggle is left at 1, so hresetn alone
