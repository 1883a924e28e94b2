diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v	2026-12-23 02:29:49.632606802 +0000
+++ b/rtl/ahb_slave.v	2026-12-23 02:29:49.634857232 +0000
@@ -83,6 +83,11 @@
   wire       write_config = transfer & hwrite & word_access & config_index;
   wire       write_bist   = transfer & hwrite & word_access & (index == BIST_CTRL);
 
+  // flag sizes, offsets and writes that no register takes
+  wire       unmapped     = (haddr[11:8] != 4'd0) | (index[5:4] == 2'b11);
+  wire       writable     = config_index | (index == BIST_CTRL);
+  wire       bad_access   = transfer & ((hsize != 3'd2) | (haddr[1:0] != 2'b00) | unmapped | (hwrite & ~writable));
+
   // hold a read that meets the data phase of a write to the same register
   reg        write_q;
   reg  [3:0] write_index_q;
@@ -92,6 +97,7 @@
   reg        wait_q;
   reg        hreadyout_q;
   reg  [5:0] read_index_q;
+  reg        hresp_q;
 
   always_ff @(posedge hclk) begin
     if (hrst) begin
@@ -99,11 +105,13 @@
       bist_write_q <= 1'b0;
       wait_q       <= 1'b0;
       hreadyout_q  <= 1'b1;
+      hresp_q      <= 1'b0;
     end else begin
       write_q      <= write_config;
       bist_write_q <= write_bist;
       wait_q       <= hazard;
-      hreadyout_q  <= ~hazard;
+      hreadyout_q  <= ~(hazard | bad_access);
+      hresp_q      <= bad_access | (hresp_q & ~hreadyout_q);
     end
   end
 
@@ -293,7 +301,7 @@
 
   assign hreadyout    = hreadyout_q;
   assign hrdata       = hrdata_q;
-  assign hresp        = 1'b0;
+  assign hresp        = hresp_q;
 
   assign image_write  = write_q;
   assign rx_en        = rx_en_q;
