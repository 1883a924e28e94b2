diff -ruN a/tests/unit/mbist_tb.v b/tests/unit/mbist_tb.v
--- a/tests/unit/mbist_tb.v	2026-12-24 04:17:31.672025607 +0000
+++ b/tests/unit/mbist_tb.v	2026-12-24 04:17:31.674369973 +0000
@@ -296,6 +296,60 @@
     if (bist_active !== 1'b0)
       fail("BIST restarted after reset");
 
+    // mbist_en rising while the start pin is already high starts nothing
+    $display("mbist_tb: mbist_en raised with mbist_start high");
+    mbist_en = 1'b0;
+    repeat (5) @(posedge clk);
+    #100;
+    ops = 0;
+    mbist_start = 1'b1;
+    repeat (5) @(posedge clk);
+    #100;
+    mbist_en = 1'b1;
+    repeat (20) @(posedge clk);
+    if (bist_active !== 1'b0 || ops != 0)
+      fail("mbist_en rising with mbist_start high started BIST");
+    #100;
+    mbist_start = 1'b0;
+    repeat (5) @(posedge clk);
+
+    // A reset with both pins held high must not start a pass when it ends.
+    // The next rising edge of the pin starts one.
+    $display("mbist_tb: reset with mbist_en and mbist_start held high");
+    @(posedge clk);
+    #100;
+    mbist_start = 1'b1;
+    cycles = 0;
+    while (mbist_done !== 1'b1 && cycles < 5000) begin
+      @(posedge clk);
+      #100;
+      cycles = cycles + 1;
+    end
+    if (mbist_done !== 1'b1)
+      fail("no pass from the held start pin");
+    repeat (10) @(posedge clk);
+    #100;
+    rst = 1'b1;
+    repeat (125) @(posedge clk);
+    #100;
+    rst = 1'b0;
+    ops = 0;
+    clears = 0;
+    cycles = 0;
+    started = 1'b0;
+    while (cycles < 3000) begin
+      @(posedge clk);
+      #100;
+      cycles = cycles + 1;
+      if (bist_active !== 1'b0 || mbist_done !== 1'b0)
+        started = 1'b1;
+    end
+    if (started || ops != 0 || clears != 0)
+      fail("reset with the start pin held high started a pass");
+    mbist_start = 1'b0;
+    repeat (5) @(posedge clk);
+    run_pass(1'b1, 18'd0);
+
     if (errors == 0)
       $display("mbist_tb: PASS");
     else
