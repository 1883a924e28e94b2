diff -ruN a/rtl/mbist_ctrl.v b/rtl/mbist_ctrl.v
--- a/rtl/mbist_ctrl.v	2026-12-24 04:17:31.615142123 +0000
+++ b/rtl/mbist_ctrl.v	2026-12-24 04:17:31.616837482 +0000
@@ -30,12 +30,15 @@
   // here and two spare for a register on the fail return path.
   localparam [2:0] DRAIN_LAST = 3'd7;
 
-  // synchronize the pins and take the rising edge of the start pin
+  // Synchronize the pins and take the rising edge of the start pin. The
+  // synchronizer keeps following the pins through a reset and the edge flop
+  // resets to 1, so a start pin held high across a reset is no edge until it
+  // has been seen low.
   wire en_pin;
   wire start_pin;
   reg  start_pin_seen_q;
 
-  sync_2ff #(.WIDTH(2)) pin_sync (
+  sync_2ff #(.WIDTH(2), .RESET(0)) pin_sync (
     .clk (clk),
     .rst (rst),
     .d   ({mbist_en, mbist_start}),
@@ -44,7 +47,7 @@
 
   always_ff @(posedge clk) begin
     if (rst)
-      start_pin_seen_q <= 1'b0;
+      start_pin_seen_q <= 1'b1;
     else
       start_pin_seen_q <= start_pin;
   end
diff -ruN a/rtl/sync_2ff.v b/rtl/sync_2ff.v
--- a/rtl/sync_2ff.v	2026-12-24 04:17:31.607169253 +0000
+++ b/rtl/sync_2ff.v	2026-12-24 04:17:31.608934052 +0000
@@ -1,7 +1,8 @@
 // Two-flop synchronizer
 
 module sync_2ff #(
-  parameter WIDTH = 1
+  parameter WIDTH = 1,
+  parameter RESET = 1
 ) (
   input              clk,
   input              rst,
@@ -13,7 +14,7 @@
   reg [WIDTH-1:0] sync;
 
   always @(posedge clk) begin
-    if (rst) begin
+    if (RESET && rst) begin
       meta <= {WIDTH{1'b0}};
       sync <= {WIDTH{1'b0}};
     end else begin
