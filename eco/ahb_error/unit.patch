--- a/tests/unit/regs_tb.v
+++ b/tests/unit/regs_tb.v
@@ -211,6 +211,7 @@
   localparam OP_READ  = 1;
   localparam OP_WRITE = 2;
   localparam OP_OTHER = 3;
+  localparam OP_BUSY  = 4;
 
   integer    op_count = 0;
   integer    op_kind     [0:511];
@@ -219,6 +220,9 @@
   reg [2:0]  op_size     [0:511];
   reg        op_seq      [0:511];
   reg        op_check    [0:511];
+  reg        op_write    [0:511];
+  reg        op_error    [0:511];
+  reg        op_cancel   [0:511];
   reg [31:0] op_expect   [0:511];
   integer    op_exp_wait [0:511];
   reg [31:0] op_rdata    [0:511];
@@ -229,6 +233,16 @@
     mapped_word = (size == 3'd2) & (addr[1:0] == 2'b00) & (addr[11:8] == 4'd0);
   endfunction
 
+  // transfers that get ERROR from release 1.1
+  function error_access(input [11:0] addr, input [2:0] size, input write);
+    integer index;
+    begin
+      index = addr[7:2];
+      error_access = !mapped_word(addr, size) || index >= 48 ||
+                     (write && !((index >= 1 && index <= 11) || index == 13));
+    end
+  endfunction
+
   task add_op(input integer kind, input [11:0] addr, input [31:0] data, input [2:0] size);
     begin
       op_kind[op_count]     = kind;
@@ -237,13 +251,33 @@
       op_size[op_count]     = size;
       op_seq[op_count]      = $random;
       op_check[op_count]    = 1'b0;
+      op_write[op_count]    = (kind == OP_WRITE);
+      op_error[op_count]    = (kind == OP_READ || kind == OP_WRITE) && error_access(addr, size, kind == OP_WRITE);
+      op_cancel[op_count]   = 1'b0;
       op_expect[op_count]   = 32'd0;
-      op_exp_wait[op_count] = 0;
+      op_exp_wait[op_count] = op_error[op_count] ? 1 : 0;
       op_waits[op_count]    = 0;
       op_count = op_count + 1;
     end
   endtask
 
+  // queue an IDLE or BUSY transfer with any address, size and direction
+  task add_quiet(input integer kind, input [11:0] addr, input [2:0] size, input write);
+    begin
+      add_op(kind, addr, 32'd0, size);
+      op_write[op_count-1] = write;
+    end
+  endtask
+
+  // Queue a transfer that the master drops to IDLE if the transfer before it
+  // gets ERROR. A write queued here does not touch the shadow.
+  task add_cancelled(input integer kind, input [11:0] addr, input [31:0] data, input [2:0] size);
+    begin
+      add_op(kind, addr, data, size);
+      op_cancel[op_count-1] = 1'b1;
+    end
+  endtask
+
   // queue a write and update the shadow
   task add_write(input [11:0] addr, input [31:0] data, input [2:0] size);
     integer index;
@@ -268,7 +302,7 @@
       else
         op_expect[op_count-1] = 32'd0;
       prev = op_count - 2;
-      if (prev >= 0 && op_kind[prev] == OP_WRITE && mapped_word(addr, size) &&
+      if (prev >= 0 && op_kind[prev] == OP_WRITE && !op_cancel[prev] && mapped_word(addr, size) &&
           mapped_word(op_addr[prev], op_size[prev]) && op_addr[prev] == addr && index >= 1 && index <= 11)
         op_exp_wait[op_count-1] = 1;
     end
@@ -287,7 +321,7 @@
       if (a < op_count) begin
         haddr  = op_addr[a];
         hsize  = op_size[a];
-        hwrite = (op_kind[a] == OP_WRITE);
+        hwrite = op_write[a];
         hburst = $random;
         hprot  = $random;
         case (op_kind[a])
@@ -295,6 +329,10 @@
             hsel   = 1'b1;
             htrans = 2'b00;
           end
+          OP_BUSY: begin
+            hsel   = 1'b1;
+            htrans = 2'b01;
+          end
           OP_OTHER: begin
             hsel   = 1'b0;
             htrans = 2'b10;
@@ -313,30 +351,72 @@
     end
   endtask
 
+  // ERROR responses and cancelled transfers so far
+  integer error_responses = 0;
+  integer cancelled       = 0;
+
   // Run the queue with address and data phases overlapped. The call must
   // start 200 ps after an hclk edge; it returns at the same point.
   task run_ops;
     integer a;
     integer d;
     integer n;
+    integer image_writes;
+    integer expect_writes;
+    reg [31:0] last_hrdata;
     begin
       a = 0;
       d = -1;
+      last_hrdata = hrdata;
+      image_writes = 0;
       drive_address(a);
       while (a < op_count || d >= 0) begin
         @(posedge hclk);
-        if (hresp !== 1'b0)
-          fail("hresp not OKAY");
+
+        // check the response of the transfer in its data phase
+        if (d >= 0 && op_error[d]) begin
+          if (hresp !== 1'b1) begin
+            errors = errors + 1;
+            $display("regs_tb: ERROR at %0t ps: transfer %0d at %03h size %0d got OKAY, expected ERROR", $time, d, op_addr[d], op_size[d]);
+          end
+          if (!op_write[d] && hrdata !== 32'd0) begin
+            errors = errors + 1;
+            $display("regs_tb: ERROR at %0t ps: erroring read %0d at %03h drove hrdata %08h", $time, d, op_addr[d], hrdata);
+          end
+          if (op_write[d] && hrdata !== last_hrdata) begin
+            errors = errors + 1;
+            $display("regs_tb: ERROR at %0t ps: erroring write %0d at %03h changed hrdata to %08h", $time, d, op_addr[d], hrdata);
+          end
+        end else if (hresp !== 1'b0) begin
+          errors = errors + 1;
+          $display("regs_tb: ERROR at %0t ps: hresp not OKAY (transfer %0d)", $time, d);
+        end
+        if (dut.image_write === 1'b1)
+          image_writes = image_writes + 1;
+        last_hrdata = hrdata;
+
         if (hreadyout) begin
           if (d >= 0) begin
             op_rdata[d] = hrdata;
             op_time[d]  = $time;
+            if (hresp === 1'b1)
+              error_responses = error_responses + 1;
           end
           d = (a < op_count) ? a : -1;
           if (a < op_count)
             a = a + 1;
         end else if (d >= 0) begin
           op_waits[d] = op_waits[d] + 1;
+
+          // drop the waiting transfer to IDLE in the second ERROR cycle
+          if (hresp === 1'b1 && a < op_count && op_cancel[a]) begin
+            op_kind[a]     = OP_IDLE;
+            op_write[a]    = 1'b0;
+            op_error[a]    = 1'b0;
+            op_check[a]    = 1'b0;
+            op_exp_wait[a] = 0;
+            cancelled = cancelled + 1;
+          end
         end
         #200;
         drive_address(a);
@@ -345,6 +425,8 @@
         else
           hwdata = $random;
       end
+
+      expect_writes = 0;
       for (n = 0; n < op_count; n = n + 1) begin
         if (op_kind[n] == OP_READ && op_check[n] && op_rdata[n] !== op_expect[n]) begin
           errors = errors + 1;
@@ -354,6 +436,12 @@
           errors = errors + 1;
           $display("regs_tb: ERROR transfer %0d at %03h had %0d wait states, expected %0d", n, op_addr[n], op_waits[n], op_exp_wait[n]);
         end
+        if (op_kind[n] == OP_WRITE && !op_error[n] && op_addr[n][7:2] >= 1 && op_addr[n][7:2] <= 11)
+          expect_writes = expect_writes + 1;
+      end
+      if (image_writes != expect_writes) begin
+        errors = errors + 1;
+        $display("regs_tb: ERROR %0d image writes, expected %0d", image_writes, expect_writes);
       end
     end
   endtask
@@ -446,10 +534,18 @@
       bist_pulses = bist_pulses + 1;
   end
 
-  // hreadyout must be high once an hclk edge has seen hresetn low
+  // Check the bus outputs only after an hclk edge has sampled hresetn low,
+  // because an ERROR response may still run in the cycle it is asserted.
+  reg hresetn_sampled = 1'b1;
+
+  always @(posedge hclk)
+    hresetn_sampled <= hresetn;
+
   always @(negedge hclk) begin
-    if (!hresetn && hreadyout !== 1'b1)
+    if (!hresetn_sampled && hreadyout !== 1'b1)
       fail("hreadyout low in reset");
+    if (!hresetn_sampled && hresp !== 1'b0)
+      fail("hresp not OKAY in reset");
   end
 
   // expected counts, index as in the register map
@@ -629,6 +725,8 @@
   integer  n;
   integer  falls_before;
   integer  pulses_before;
+  integer  responses_before;
+  integer  cancelled_before;
   integer  discard_expect;
   reg      counting_discard = 1'b0;
   reg [7:0] hop_trace [0:63];
@@ -745,7 +843,91 @@
     add_read(A_ID, 3'd3);
     add_write(A_CFG_STAT, 32'hFFFF_FFFF, 3'd2);
     add_read_expect(A_BIST_CTRL, 32'd0);
+
+    // write the other read-only groups, and BIST_CTRL at other sizes
+    add_write(A_BIST_STAT, 32'hFFFF_FFFF, 3'd2);
+    add_write(A_BIST_RES, 32'hFFFF_FFFF, 3'd2);
+    add_write(12'h040, 32'hFFFF_FFFF, 3'd2);
+    add_write(A_LATE, 32'hFFFF_FFFF, 3'd2);
+    add_write(12'h0BC, 32'hFFFF_FFFF, 3'd2);
+    add_write(A_BIST_CTRL, 32'h0000_0001, 3'd0);
+    add_write(A_BIST_CTRL + 2, 32'h0001_0001, 3'd1);
+    add_write(12'hFFC, 32'h0000_0001, 3'd2);
+    add_write(A_GAP, 32'h0000_0001, 3'd5);
+    add_read(A_GAP + 3, 3'd2);
+
+    // IDLE, BUSY and unselected transfers with illegal attributes
+    add_quiet(OP_IDLE, 12'h0C1, 3'd0, 1'b1);
+    add_quiet(OP_BUSY, A_ID, 3'd2, 1'b1);
+    add_quiet(OP_BUSY, 12'h803, 3'd3, 1'b0);
+    add_op(OP_OTHER, 12'h0C0, 32'd0, 3'd0);
+
+    // cancel the next transfer after some errors and keep it after others
+    add_write(A_ID, 32'h0, 3'd2);
+    add_cancelled(OP_WRITE, A_HOPID, 32'h0000_0099, 3'd2);
+    add_write(12'h0C0, 32'h0, 3'd2);
+    add_cancelled(OP_WRITE, A_BIST_CTRL, 32'h0000_0001, 3'd2);
+    add_read(12'h0C0, 3'd1);
+    add_cancelled(OP_READ, A_HOPID, 32'd0, 3'd2);
+    add_write(A_CFG_STAT, 32'h0, 3'd2);
+    add_cancelled(OP_WRITE, A_ID, 32'h0, 3'd0);
+    add_read(A_HOPID, 3'd2);
+    add_read_expect(A_CFG_STAT, 32'd1);
+    add_write(A_ID, 32'h0, 3'd2);
+
+    hop_changes   = 0;
+    pulses_before = bist_pulses;
+    responses_before = error_responses;
+    cancelled_before = cancelled;
+    run_ops;
+    hclk_cycles(10);
+    align_hclk;
+    if (hop_changes != 0)
+      fail("hop_id changed after erroring or cancelled writes");
+    if (bist_pulses != pulses_before)
+      fail("BIST start from an erroring or cancelled write");
+    clear_ops;
+    add_read_all;
+    add_read_expect(A_CFG_STAT, 32'd1);
     run_ops;
+    $display("regs_tb: %0d ERROR responses, %0d next transfers cancelled",
+             error_responses - responses_before, cancelled - cancelled_before);
+
+    // ERROR beside legal writes and the read-after-write wait state
+    $display("regs_tb: ERROR beside writes and the read-after-write wait state");
+    responses_before = error_responses;
+    cancelled_before = cancelled;
+    clear_ops;
+    add_write(A_HOPID, 32'h0000_0011, 3'd2);
+    add_read(A_HOPID, 3'd0);
+    add_read(A_HOPID, 3'd2);
+    add_write(A_ID, 32'h0, 3'd2);
+    add_write(A_HOPID, 32'h0000_0022, 3'd2);
+    add_read(A_HOPID, 3'd2);
+    add_write(A_CFG_STAT, 32'h0, 3'd2);
+    add_read(A_HOPID, 3'd2);
+    add_write(A_GAP, 32'h0000_0033, 3'd0);
+    add_read(A_GAP, 3'd1);
+    add_write(12'h0C4, 32'h0, 3'd2);
+    add_read(12'hF00, 3'd2);
+    add_cancelled(OP_WRITE, A_GAP, 32'h0000_0044, 3'd2);
+    add_read(A_GAP, 3'd2);
+    add_write(A_GAP, 32'h0000_0055, 3'd1);
+    add_write(A_GAP, 32'h0000_0066, 3'd2);
+    add_read(A_GAP, 3'd2);
+    add_write(A_FREQ0, 32'h1234_5678, 3'd2);
+    add_write(A_FREQ0, 32'h0000_FFFF, 3'd1);
+    add_read(A_FREQ0, 3'd2);
+    add_write(A_SKEW, 32'h0000_0999, 3'd2);
+    add_read(A_SKEW + 2, 3'd1);
+    add_write(A_SKEW, 32'h0000_0AAA, 3'd2);
+    add_read(A_SKEW, 3'd2);
+    add_read_all;
+    run_ops;
+    wait_loaded;
+    check_image;
+    $display("regs_tb: %0d ERROR responses, %0d next transfers cancelled",
+             error_responses - responses_before, cancelled - cancelled_before);
 
     // coalesced image updates
     $display("regs_tb: coalesced image updates");
@@ -890,15 +1072,34 @@
     add_write(A_SKEW, 32'h0000_1234, 3'd2);
     add_write(A_FREQ0 + 12, 32'h7777_7777, 3'd2);
     run_ops;
-    hclk_cycles(1);
+
+    // assert hresetn in the first cycle of an ERROR response
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize  = 3'd2;
+    haddr  = A_ID;
+    @(posedge hclk);
     #200;
+    hsel   = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
     hresetn = 1'b0;
     shadow_reset;
-    hclk_cycles(3);
+    @(posedge hclk);
+    if (hreadyout !== 1'b0 || hresp !== 1'b1)
+      fail("no ERROR response when hresetn fell");
+    #200;
+    if (hreadyout !== 1'b1 || hresp !== 1'b0)
+      fail("ERROR response not ended by hresetn");
+    hclk_cycles(2);
     #200;
     if (cfg_open !== 1'b0)
       fail("cfg_open high in hresetn");
+
+    // start with an erroring write in the first cycle after hresetn
     clear_ops;
+    add_write(A_HOPID, 32'h0000_00EE, 3'd0);
     add_read_all;
     add_read(A_CFG_STAT + 12'h000, 3'd3);
     hresetn = 1'b1;
