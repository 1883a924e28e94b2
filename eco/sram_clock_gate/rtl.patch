--- a/rtl/dptun_rx.v
+++ b/rtl/dptun_rx.v
@@ -290,7 +290,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[0])
+    .bist_fail   (bist_fail[0]),
+    .test_en     (test_en)
   );
 
   sram_rf128x64 u_reorder_mem_l0_hi (
@@ -309,7 +310,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[1])
+    .bist_fail   (bist_fail[1]),
+    .test_en     (test_en)
   );
 
   lane_ingress #(
@@ -360,7 +362,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[2])
+    .bist_fail   (bist_fail[2]),
+    .test_en     (test_en)
   );
 
   sram_rf128x64 u_reorder_mem_l1_hi (
@@ -379,7 +382,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[3])
+    .bist_fail   (bist_fail[3]),
+    .test_en     (test_en)
   );
 
   lane_ingress #(
@@ -430,7 +434,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[4])
+    .bist_fail   (bist_fail[4]),
+    .test_en     (test_en)
   );
 
   sram_rf128x64 u_reorder_mem_l2_hi (
@@ -449,7 +454,8 @@
     .bist_cmp    (reorder_bist_cmp),
     .bist_data   (reorder_bist_data),
     .bist_addr   (reorder_bist_addr),
-    .bist_fail   (bist_fail[5])
+    .bist_fail   (bist_fail[5]),
+    .test_en     (test_en)
   );
 
   // reorder merge
@@ -638,7 +644,8 @@
     .bist_cmp    (sdp_bist_cmp),
     .bist_data   (sdp_bist_data),
     .bist_addr   (sdp_bist_addr),
-    .bist_fail   (bist_fail[14])
+    .bist_fail   (bist_fail[14]),
+    .test_en     (test_en)
   );
 
   sram_sp128x64 u_sdp_store_s1 (
@@ -656,7 +663,8 @@
     .bist_cmp    (sdp_bist_cmp),
     .bist_data   (sdp_bist_data),
     .bist_addr   (sdp_bist_addr),
-    .bist_fail   (bist_fail[15])
+    .bist_fail   (bist_fail[15]),
+    .test_en     (test_en)
   );
 
   sram_sp128x64 u_sdp_store_s2 (
@@ -674,7 +682,8 @@
     .bist_cmp    (sdp_bist_cmp),
     .bist_data   (sdp_bist_data),
     .bist_addr   (sdp_bist_addr),
-    .bist_fail   (bist_fail[16])
+    .bist_fail   (bist_fail[16]),
+    .test_en     (test_en)
   );
 
   sram_sp128x64 u_sdp_store_s3 (
@@ -692,7 +701,8 @@
     .bist_cmp    (sdp_bist_cmp),
     .bist_data   (sdp_bist_data),
     .bist_addr   (sdp_bist_addr),
-    .bist_fail   (bist_fail[17])
+    .bist_fail   (bist_fail[17]),
+    .test_en     (test_en)
   );
 
   reg_slice #(
@@ -774,7 +784,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[6])
+    .bist_fail   (bist_fail[6]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s0_b (
@@ -792,7 +803,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[7])
+    .bist_fail   (bist_fail[7]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s1_a (
@@ -810,7 +822,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[8])
+    .bist_fail   (bist_fail[8]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s1_b (
@@ -828,7 +841,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[9])
+    .bist_fail   (bist_fail[9]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s2_a (
@@ -846,7 +860,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[10])
+    .bist_fail   (bist_fail[10]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s2_b (
@@ -864,7 +879,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[11])
+    .bist_fail   (bist_fail[11]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s3_a (
@@ -882,7 +898,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[12])
+    .bist_fail   (bist_fail[12]),
+    .test_en     (test_en)
   );
 
   sram_sp256x128 u_jitter_mem_s3_b (
@@ -900,7 +917,8 @@
     .bist_cmp    (jitter_bist_cmp),
     .bist_data   (jitter_bist_data),
     .bist_addr   (jitter_bist_addr),
-    .bist_fail   (bist_fail[13])
+    .bist_fail   (bist_fail[13]),
+    .test_en     (test_en)
   );
 
   // audio egress 0: two slices back to the west edge, then the port register
--- a/rtl/sram_rf128x64.v
+++ b/rtl/sram_rf128x64.v
@@ -16,7 +16,8 @@
   input         bist_cmp,
   input         bist_data,
   input  [7:0]  bist_addr,
-  output        bist_fail
+  output        bist_fail,
+  input         test_en
 );
 
   wire        m_we;
@@ -88,13 +89,31 @@
     end
   end
 
+  // gate each macro clock pin by its registered enable
+  wire wclk_gated;
+  wire rclk_gated;
+
+  clk_gate u_wclk_gate (
+    .clk     (clk),
+    .en      (we_q),
+    .test_en (test_en),
+    .gclk    (wclk_gated)
+  );
+
+  clk_gate u_rclk_gate (
+    .clk     (clk),
+    .en      (re_q),
+    .test_en (test_en),
+    .gclk    (rclk_gated)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (wclk_gated),
     .wen_in    (we_q),
     .waddr_in  (waddr_q),
     .wdata_in  (wdata_q),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (rclk_gated),
     .ren_in    (re_q),
     .raddr_in  (raddr_q),
     .rdata_out (rd_out)
--- a/rtl/sram_sp128x64.v
+++ b/rtl/sram_sp128x64.v
@@ -15,7 +15,8 @@
   input          bist_cmp,
   input          bist_data,
   input  [7:0]   bist_addr,
-  output         bist_fail
+  output         bist_fail,
+  input          test_en
 );
 
   wire         mem_ce;
@@ -50,8 +51,18 @@
     .mem_rdata   (mem_rdata)
   );
 
-  fakeram7_128x64 u_macro (
+  // gate the macro clock by the registered enable
+  wire clk_gated;
+
+  clk_gate u_clk_gate (
     .clk     (clk),
+    .en      (mem_ce),
+    .test_en (test_en),
+    .gclk    (clk_gated)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk     (clk_gated),
     .ce_in   (mem_ce),
     .we_in   (mem_we),
     .addr_in (mem_addr),
--- a/rtl/sram_sp256x128.v
+++ b/rtl/sram_sp256x128.v
@@ -15,7 +15,8 @@
   input          bist_cmp,
   input          bist_data,
   input  [7:0]   bist_addr,
-  output         bist_fail
+  output         bist_fail,
+  input          test_en
 );
 
   wire         mem_ce;
@@ -50,8 +51,18 @@
     .mem_rdata   (mem_rdata)
   );
 
-  fakeram_256x128 u_macro (
+  // gate the macro clock by the registered enable
+  wire clk_gated;
+
+  clk_gate u_clk_gate (
     .clk     (clk),
+    .en      (mem_ce),
+    .test_en (test_en),
+    .gclk    (clk_gated)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk     (clk_gated),
     .ce_in   (mem_ce),
     .we_in   (mem_we),
     .addr_in (mem_addr),
