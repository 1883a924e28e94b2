--- a/tests/unit/reorder_tb.v
+++ b/tests/unit/reorder_tb.v
@@ -102,7 +102,8 @@
         .bist_cmp    (1'b0),
         .bist_data   (1'b0),
         .bist_addr   (8'd0),
-        .bist_fail   ()
+        .bist_fail   (),
+        .test_en     (1'b0)
       );
 
       sram_rf128x64 u_hi (
@@ -121,7 +122,8 @@
         .bist_cmp    (1'b0),
         .bist_data   (1'b0),
         .bist_addr   (8'd0),
-        .bist_fail   ()
+        .bist_fail   (),
+        .test_en     (1'b0)
       );
     end
   endgenerate
