diff -ruN a/tb/dptun_rx_ahb.svh b/tb/dptun_rx_ahb.svh
--- a/tb/dptun_rx_ahb.svh	2026-12-23 02:17:14.000000000 +0000
+++ b/tb/dptun_rx_ahb.svh	2026-12-23 03:10:03.230755432 +0000
@@ -26,6 +26,7 @@
     op.size = 3'd2;
     op.burst = 3'd0;
     op.wdata = data;
+    op.cancel = 0;
     return op;
   endfunction
 
@@ -60,9 +61,11 @@
     stuck = 0;
     ahb_rdata.delete();
     ahb_waits.delete();
+    ahb_resp.delete();
     for (int i = 0; i < n; i++) begin
       ahb_rdata.push_back(32'h0);
       ahb_waits.push_back(0);
+      ahb_resp.push_back(0);
     end
     if (!aligned) begin
       @(posedge hclk);
@@ -80,6 +83,7 @@
         if (data_index >= 0 && ahb_active(ahb_ops[data_index]) && !ahb_ops[data_index].write) begin
           ahb_rdata[data_index] = ahb_rdata_sampled;
         end
+        if (data_index >= 0) ahb_resp[data_index] = ahb_error_sampled;
         data_index = address_index;
         if (data_index >= 0 && ahb_active(ahb_ops[data_index]) && ahb_ops[data_index].write) begin
           hwdata = ahb_ops[data_index].wdata;
@@ -99,6 +103,7 @@
       end else begin
         stuck++;
         if (data_index >= 0) ahb_waits[data_index]++;
+        if (ahb_error_sampled) cancel_after_error(address_index);
         if (stuck > 16) begin
           error("AHB transfer stuck with hreadyout low");
           break;
@@ -107,14 +112,19 @@
     end
     ahb_transfers += n;
 
-    // wait states: one only for a read of the register written in the data phase before
+    // wait states: one only for a read of the register written in the data phase before, and the
+    // first cycle of an ERROR
     if (ahb_check_waits) begin
       for (int i = 0; i < n; i++) begin
         int expected_waits;
         expected_waits = -1;
-        if (!ahb_active(ahb_ops[i]) || ahb_ops[i].write) begin
+        if (!ahb_active(ahb_ops[i])) begin
           expected_waits = 0;
-        end else if (i == 0 || !ahb_active(ahb_ops[i-1]) || !ahb_ops[i-1].write) begin
+        end else if (ahb_op_errs(ahb_ops[i])) begin
+          expected_waits = 1;
+        end else if (ahb_ops[i].write) begin
+          expected_waits = 0;
+        end else if (i == 0 || !ahb_active(ahb_ops[i-1]) || !ahb_ops[i-1].write || ahb_op_errs(ahb_ops[i-1])) begin
           expected_waits = 0;
         end else if (ahb_ops[i-1].addr[11:2] != ahb_ops[i].addr[11:2]) begin
           expected_waits = 0;
diff -ruN a/tb/dptun_rx_ahb_error.svh b/tb/dptun_rx_ahb_error.svh
--- a/tb/dptun_rx_ahb_error.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/dptun_rx_ahb_error.svh	2026-12-23 03:10:03.230627542 +0000
@@ -0,0 +1,619 @@
+// AHB ERROR response
+
+  bit        ahb_error_sampled;
+  bit        ahb_resp[$];
+  int        ahb_error_count;
+
+  // transfer in its data phase, as the bus monitor follows it
+  bit        resp_active;
+  bit        resp_error;
+  bit        resp_read;
+  bit [11:0] resp_addr;
+  int        resp_cycle;
+
+  // responses that the next run_checked must see
+  bit        expected_resp[$];
+
+  localparam bit [11:0] UNMAPPED_BASE = 12'h0C0;
+
+  function bit read_only_register(bit [11:0] addr);
+    return addr == REG_ID || addr == REG_CFG_STATUS || addr == REG_BIST_STATUS || addr == REG_BIST_RESULT
+           || (addr >= REG_LANE && addr < UNMAPPED_BASE);
+  endfunction
+
+  // unmapped or unaligned offsets, sizes other than a word and writes to read-only registers
+  function bit ahb_error_due(bit write, bit [11:0] addr, bit [2:0] size);
+    if (size != 3'd2 || addr[1:0] != 2'b00 || addr >= UNMAPPED_BASE) return 1;
+    return write && read_only_register(addr);
+  endfunction
+
+  function string transfer_name(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function string response_name(bit error_response);
+    if (error_response) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  function bit ahb_op_errs(ahb_op_t op);
+    return ahb_active(op) && ahb_error_due(op.write, op.addr, op.size);
+  endfunction
+
+  // check hreadyout, hresp and the read data of an ERROR in every hclk cycle
+  function void check_ahb_response();
+    string what;
+    if (!monitor_on || hclk_reset_active) begin
+      resp_active = 0;
+      return;
+    end
+    what = $sformatf("AHB %s of %h", transfer_name(!resp_read), resp_addr);
+    if (!resp_active) begin
+      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+        error($sformatf("hreadyout %b hresp %b with no transfer in its data phase, zero-wait OKAY expected", hreadyout, hresp));
+      end
+    end else if (resp_error) begin
+      if (resp_cycle == 0 && (hreadyout !== 1'b0 || hresp !== 1'b1)) begin
+        error($sformatf("%s: hreadyout %b hresp %b in the first data-phase cycle, ERROR expected", what, hreadyout, hresp));
+      end else if (resp_cycle == 1 && (hreadyout !== 1'b1 || hresp !== 1'b1)) begin
+        error($sformatf("%s: hreadyout %b hresp %b in the second ERROR cycle", what, hreadyout, hresp));
+      end else if (resp_cycle > 1) begin
+        error($sformatf("%s: ERROR longer than two cycles", what));
+      end
+      if (hreadyout === 1'b1 && resp_read && hrdata !== 32'h0) error($sformatf("%s: ERROR returns %h, 0 expected", what, hrdata));
+    end else if (hresp !== 1'b0) begin
+      error($sformatf("%s: hresp %b, OKAY expected", what, hresp));
+    end
+    if (resp_active && hreadyout === 1'b1 && hresp === 1'b1) ahb_error_count++;
+    resp_cycle++;
+
+    // take the address phase at an edge with hready high
+    if (hready === 1'b1) begin
+      resp_active = pin_hsel === 1'b1 && pin_htrans[1] === 1'b1;
+      resp_error = resp_active && ahb_error_due(pin_hwrite, pin_haddr, pin_hsize);
+      resp_read = !pin_hwrite;
+      resp_addr = pin_haddr;
+      resp_cycle = 0;
+    end
+  endfunction
+
+  // the master may turn the transfer waiting behind an ERROR into IDLE in its first cycle
+  function void cancel_after_error(int index);
+    if (index < 0 || !ahb_ops[index].cancel || ahb_ops[index].trans == HTRANS_IDLE) return;
+    ahb_ops[index].trans = HTRANS_IDLE;
+    htrans = HTRANS_IDLE;
+  endfunction
+
+  function ahb_op_t sized_op(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] data = 32'hFFFF_FFFF);
+    ahb_op_t op;
+    op = ahb_op(write, addr, data);
+    op.size = size;
+    return op;
+  endfunction
+
+  function ahb_op_t cancelled(ahb_op_t op);
+    op.cancel = 1;
+    return op;
+  endfunction
+
+  function void push_transfer(ahb_op_t op, bit error_expected);
+    ahb_ops.push_back(op);
+    expected_resp.push_back(error_expected);
+  endfunction
+
+  // poll CFG_STATUS behind erroring writes: the image stays loaded and nothing is pending
+  function void push_status_polls(int count = 6);
+    repeat (count) push_transfer(ahb_op(0, REG_CFG_STATUS, 0), 0);
+  endfunction
+
+  // keep the lanes loaded for a few hundred core cycles ahead
+  function void keep_traffic();
+    while (lane_tail(earliest_lane()) < lane_next_edge + 400) begin
+      lane_idle(earliest_lane(), random.range(2, 24));
+      send_in_order(video_packet(random.range(0, 3), random.range(8, 160)));
+    end
+  endfunction
+
+  // run the queued transfers in mid-traffic and compare each response
+  task run_checked(string what, bit aligned = 0);
+    ahb_op_t ran[$];
+    ran = ahb_ops;
+    if (!aligned) keep_traffic();
+    ahb_run(aligned);
+    if (!aligned && lanes_empty()) error($sformatf("%s: lane traffic ran out during the transfers", what));
+    foreach (expected_resp[i]) begin
+      bit [31:0] status;
+      if (ahb_resp[i] != expected_resp[i]) begin
+        error($sformatf("%s: %s of %h size %0d htrans %0d got %s, %s expected", what, transfer_name(ran[i].write),
+                        ran[i].addr, ran[i].size, ran[i].trans, response_name(ahb_resp[i]), response_name(expected_resp[i])));
+      end
+      if (expected_resp[i] && !ran[i].write && ahb_rdata[i] !== 0) begin
+        error($sformatf("%s: erroring read of %h returns %h", what, ran[i].addr, ahb_rdata[i]));
+      end
+      status = ahb_rdata[i];
+      if (ahb_active(ran[i]) && !ran[i].write && ran[i].addr == REG_CFG_STATUS && ran[i].size == 2 && status !== 32'h1) begin
+        error($sformatf("%s: CFG_STATUS reads %h, an image transfer followed", what, status));
+      end
+    end
+    expected_resp.delete();
+  endtask
+
+  // value that a legal read must return, -1 where the bench does not know it
+  function longint known_value(bit [11:0] addr);
+    if (shadow.exists(addr)) return shadow[addr];
+    if (addr == REG_ID) return ID_VALUE;
+    if (addr == REG_BIST_CTRL) return 0;
+    if (addr == REG_CFG_STATUS) return 1;
+    return -1;
+  endfunction
+
+  // every configuration register as written, and no BIST pass started
+  task expect_nothing_changed(string what);
+    bit [31:0] status;
+    keep_traffic();
+    check_shadow(what);
+    hclk_cycles(80);
+    ahb_read(REG_BIST_STATUS, status);
+    if (status !== 32'h0) error($sformatf("%s: BIST_STATUS %h, no pass was started", what, status));
+    if (mbist_done !== 1'b0) error($sformatf("%s: mbist_done high", what));
+  endtask
+
+  // every word from 0x0C0 to 0xFFC, written and read back to back
+  task error_unmapped();
+    int count;
+    int offsets[$];
+    phase_begin("ERROR at unmapped offsets");
+    count = ahb_error_count;
+    for (int base = UNMAPPED_BASE; base < 'h1000; base += 'h40) begin
+      for (int a = base; a < base + 'h40; a += 4) begin
+        push_transfer(ahb_op(1, 12'(a), random.next()), 1);
+        push_transfer(ahb_op(0, 12'(a), 0), 1);
+      end
+      push_status_polls();
+      run_checked("unmapped offsets");
+    end
+
+    // sub-word and unaligned accesses in the unmapped space
+    offsets = '{'h0C1, 'h0C2, 'h0FF, 'h101, 'h802, 'hFFF};
+    foreach (offsets[i]) begin
+      bit [11:0] addr;
+      addr = 12'(offsets[i]);
+      push_transfer(sized_op(1, addr, 3'd0), 1);
+      push_transfer(sized_op(0, addr, 3'd0), 1);
+      push_transfer(sized_op(1, addr, 3'd2), 1);
+      push_transfer(sized_op(0, addr, 3'd2), 1);
+    end
+    push_status_polls();
+    run_checked("unaligned unmapped offsets");
+    note($sformatf("%0d ERROR responses at unmapped offsets", ahb_error_count - count));
+    expect_nothing_changed("after unmapped accesses");
+    phase_end();
+  endtask
+
+  // every mapped word at its unaligned offsets and at every size other than a word
+  task error_unaligned_and_sizes();
+    int count;
+    phase_begin("ERROR at unaligned offsets and other sizes");
+    count = ahb_error_count;
+    for (int word = 0; word < UNMAPPED_BASE; word += 4) begin
+      bit [31:0] data;
+      longint    value;
+      value = known_value(12'(word));
+      data = value >= 0 ? ~32'(value) : random.next();
+      if (word == REG_BIST_CTRL) data = 32'hFFFF_FFFF;
+      for (int offset = 1; offset < 4; offset++) begin
+        push_transfer(sized_op(1, 12'(word + offset), 3'd2, data), 1);
+        push_transfer(sized_op(0, 12'(word + offset), 3'd2), 1);
+      end
+      for (int size = 0; size < 8; size++) begin
+        if (size == 2) continue;
+        push_transfer(sized_op(1, 12'(word), 3'(size), data), 1);
+        push_transfer(sized_op(0, 12'(word), 3'(size)), 1);
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        push_transfer(sized_op(1, 12'(word + offset), 3'd0, data), 1);
+        push_transfer(sized_op(0, 12'(word + offset), 3'd0), 1);
+      end
+      push_transfer(sized_op(1, 12'(word + 2), 3'd1, data), 1);
+      push_transfer(sized_op(0, 12'(word + 2), 3'd1), 1);
+
+      // a legal read right behind: the erroring writes left the register alone
+      push_transfer(ahb_op(0, 12'(word), 0), 0);
+      run_checked($sformatf("unaligned and sized accesses of %h", word));
+      if (value >= 0 && ahb_rdata[ahb_rdata.size() - 1] !== 32'(value)) begin
+        error($sformatf("register %h reads %h after erroring accesses, %h expected", word, ahb_rdata[ahb_rdata.size() - 1], value));
+      end
+      if (word == REG_DPLL_GAIN || word == UNMAPPED_BASE - 4) begin
+        push_status_polls();
+        run_checked("CFG_STATUS after erroring writes");
+      end
+    end
+    note($sformatf("%0d ERROR responses to unaligned and sized accesses", ahb_error_count - count));
+    expect_nothing_changed("after unaligned and sized accesses");
+    phase_end();
+  endtask
+
+  // word writes to every read-only register, singly and as an INCR burst
+  task error_read_only();
+    int        count;
+    bit [31:0] id;
+    phase_begin("ERROR on writes to read-only registers");
+    count = ahb_error_count;
+    for (int word = 0; word < UNMAPPED_BASE; word += 4) begin
+      if (!read_only_register(12'(word))) continue;
+      push_transfer(ahb_op(1, 12'(word), 32'hFFFF_FFFF), 1);
+      push_transfer(ahb_op(1, 12'(word), 32'h0), 1);
+      push_transfer(ahb_op(0, 12'(word), 0), 0);
+      if (word % 32 == 28) begin
+        push_status_polls();
+        run_checked("writes to read-only registers");
+      end
+    end
+
+    // burst from FREQ_INIT3 over CFG_STATUS, then through the counters
+    begin
+      ahb_op_t op;
+      op = ahb_op(1, REG_FREQ_INIT + 12, shadow[REG_FREQ_INIT + 12]);
+      op.burst = 3'd1;
+      push_transfer(op, 0);
+      op = ahb_op(1, REG_CFG_STATUS, 32'h0);
+      op.trans = HTRANS_SEQ;
+      op.burst = 3'd1;
+      push_transfer(op, 1);
+      op.addr = REG_BIST_CTRL;
+      op.wdata = 32'h0;
+      push_transfer(op, 0);
+      for (int a = REG_BIST_STATUS; a < UNMAPPED_BASE; a += 4) begin
+        op.addr = 12'(a);
+        op.wdata = random.next();
+        push_transfer(op, 1);
+      end
+    end
+    run_checked("INCR write burst over the read-only registers");
+    hclk_cycles(12);
+    push_status_polls(2);
+    push_transfer(ahb_op(0, REG_ID, 0), 0);
+    run_checked("ID after writes");
+    id = ahb_rdata[2];
+    if (id !== ID_VALUE) error($sformatf("ID reads %h after writes", id));
+    note($sformatf("%0d ERROR responses to writes of read-only registers", ahb_error_count - count));
+    expect_nothing_changed("after writes to read-only registers");
+    phase_end();
+  endtask
+
+  // ERROR followed by a transfer that the master keeps or cancels
+  task error_next_transfer();
+    bit [31:0] value;
+    bit [31:0] old;
+    phase_begin("ERROR and the transfer behind it");
+
+    // kept: a legal read, a legal write and another erroring transfer
+    push_transfer(ahb_op(0, 12'h100, 0), 1);
+    push_transfer(ahb_op(0, REG_HOPID, 0), 0);
+    push_transfer(ahb_op(1, REG_ID, 32'h0), 1);
+    value = random.next();
+    push_transfer(ahb_op(1, REG_FREQ_INIT, value), 0);
+    push_transfer(ahb_op(0, REG_FREQ_INIT, 0), 0);
+    push_transfer(sized_op(1, REG_HOPID, 3'd0, 32'hFF), 1);
+    push_transfer(ahb_op(0, UNMAPPED_BASE, 0), 1);
+    push_transfer(ahb_op(1, 12'hFFC, 32'h0), 1);
+    push_transfer(ahb_op(0, REG_HOPID + 1, 0), 1);
+    push_transfer(ahb_op(0, REG_HOPID, 0), 0);
+    run_checked("ERROR with the next transfer kept");
+    shadow[REG_FREQ_INIT] = value;
+    if (ahb_rdata[1] !== shadow[REG_HOPID]) error($sformatf("read kept behind an ERROR returns %h", ahb_rdata[1]));
+    if (ahb_rdata[4] !== value) error($sformatf("write kept behind an ERROR: FREQ_INIT0 reads %h, %h written", ahb_rdata[4], value));
+    if (ahb_rdata[9] !== shadow[REG_HOPID]) error($sformatf("HOPID reads %h after back-to-back ERRORs", ahb_rdata[9]));
+    wait_image();
+
+    // cancelled: a legal write, a legal read, an erroring transfer and a BIST start
+    old = shadow[REG_FREQ_INIT + 4];
+    push_transfer(sized_op(1, REG_STREAM_EN, 3'd1, 32'h0), 1);
+    push_transfer(cancelled(ahb_op(1, REG_FREQ_INIT + 4, ~old)), 0);
+    push_transfer(ahb_op(0, REG_FREQ_INIT + 4, 0), 0);
+    push_transfer(ahb_op(0, 12'hFFC, 0), 1);
+    push_transfer(cancelled(ahb_op(0, REG_HOPID, 0)), 0);
+    push_transfer(ahb_op(1, REG_CFG_STATUS, 32'h2), 1);
+    push_transfer(cancelled(ahb_op(1, UNMAPPED_BASE, 32'h0)), 0);
+    push_transfer(ahb_op(0, REG_CFG_STATUS, 0), 0);
+    push_transfer(sized_op(1, REG_CTRL, 3'd0, 32'h0), 1);
+    push_transfer(ahb_op(0, 12'h0C8, 0), 1);
+    push_transfer(cancelled(ahb_op(1, REG_BIST_CTRL, 32'h1)), 0);
+    push_status_polls();
+    run_checked("ERROR with the next transfer cancelled");
+    if (ahb_rdata[2] !== old) error($sformatf("cancelled write reached FREQ_INIT1: reads %h, %h expected", ahb_rdata[2], old));
+
+    // kept and cancelled behind the second of two ERRORs
+    push_transfer(ahb_op(1, REG_AUD_LEVEL, 32'h0), 1);
+    push_transfer(sized_op(1, REG_FREQ_INIT + 4, 3'd1, ~old), 1);
+    push_transfer(cancelled(ahb_op(1, REG_FREQ_INIT + 4, ~old)), 0);
+    push_transfer(ahb_op(0, REG_FREQ_INIT + 4, 0), 0);
+    push_status_polls();
+    run_checked("two ERRORs, then a cancelled write");
+    if (ahb_rdata[3] !== old) error($sformatf("FREQ_INIT1 reads %h after a cancelled write, %h expected", ahb_rdata[3], old));
+    expect_nothing_changed("after cancelled transfers");
+    phase_end();
+  endtask
+
+  // ERROR beside the read-after-write wait state
+  task error_wait_state();
+    phase_begin("ERROR beside the read-after-write wait state");
+
+    // erroring transfers right behind the waited read
+    for (int k = 0; k < 4; k++) begin
+      bit [31:0] value;
+      bit [11:0] target;
+      target = 12'(REG_FREQ_INIT + 4 * k);
+      value = random.next();
+      push_transfer(ahb_op(1, target, value), 0);
+      push_transfer(ahb_op(0, target, 0), 0);
+      case (k)
+        0: push_transfer(ahb_op(0, 12'h0C4, 0), 1);
+        1: push_transfer(sized_op(1, target, 3'd0, ~value), 1);
+        2: push_transfer(ahb_op(1, REG_ID, 32'h0), 1);
+        default: push_transfer(sized_op(0, target, 3'd1), 1);
+      endcase
+      push_transfer(ahb_op(0, target, 0), 0);
+      run_checked("ERROR behind the waited read");
+      shadow[target] = value;
+      if (ahb_rdata[1] !== value || ahb_rdata[3] !== value) begin
+        error($sformatf("%h written %h reads %h in the wait state and %h after the ERROR", target, value, ahb_rdata[1], ahb_rdata[3]));
+      end
+    end
+
+    // a legal write, then an erroring read of the same register: no wait state ahead of the ERROR
+    foreach (shadow[a]) begin
+      bit [11:0] target;
+      target = 12'(a);
+      push_transfer(ahb_op(1, target, shadow[a]), 0);
+      push_transfer(sized_op(0, target, 3'd0), 1);
+      push_transfer(ahb_op(1, target, shadow[a]), 0);
+      push_transfer(sized_op(0, target + 2, 3'd1), 1);
+      push_transfer(ahb_op(1, target, shadow[a]), 0);
+      push_transfer(ahb_op(0, target + 1, 0), 1);
+      push_transfer(ahb_op(1, target, shadow[a]), 0);
+      push_transfer(sized_op(0, target, 3'd3), 1);
+      push_transfer(ahb_op(0, target, 0), 0);
+      run_checked($sformatf("legal write and erroring read of %h", target));
+      if (ahb_rdata[8] !== shadow[a]) error($sformatf("register %h reads %h, %h expected", target, ahb_rdata[8], shadow[a]));
+    end
+
+    // an erroring write, then a legal read of the same register: the old value
+    wait_image();
+    foreach (shadow[a]) begin
+      bit [11:0] target;
+      target = 12'(a);
+      push_transfer(sized_op(1, target, 3'd0, ~shadow[a]), 1);
+      push_transfer(ahb_op(0, target, 0), 0);
+      push_transfer(ahb_op(1, target + 3, ~shadow[a]), 1);
+      push_transfer(ahb_op(0, target, 0), 0);
+      push_status_polls(2);
+      run_checked($sformatf("erroring write and legal read of %h", target));
+      if (ahb_rdata[1] !== shadow[a] || ahb_rdata[3] !== shadow[a]) begin
+        error($sformatf("register %h reads %h and %h after erroring writes, %h expected", target, ahb_rdata[1], ahb_rdata[3], shadow[a]));
+      end
+    end
+    expect_nothing_changed("after ERRORs beside wait states");
+    phase_end();
+  endtask
+
+  // BIST_CTRL reads, IDLE and BUSY anywhere, hsel low
+  task error_okay_cases();
+    ahb_op_t op;
+    int      offsets[$];
+    phase_begin("OKAY for BIST_CTRL reads, IDLE, BUSY and hsel low");
+
+    // BIST_CTRL reads 0 with OKAY, also right behind a write of 0 and an erroring write of 1
+    push_transfer(ahb_op(0, REG_BIST_CTRL, 0), 0);
+    push_transfer(ahb_op(0, REG_BIST_CTRL, 0), 0);
+    push_transfer(ahb_op(1, REG_BIST_CTRL, 32'h0), 0);
+    push_transfer(ahb_op(0, REG_BIST_CTRL, 0), 0);
+    push_transfer(sized_op(1, REG_BIST_CTRL, 3'd0, 32'h1), 1);
+    push_transfer(ahb_op(0, REG_BIST_CTRL, 0), 0);
+    push_transfer(sized_op(0, REG_BIST_CTRL, 3'd1), 1);
+    push_transfer(ahb_op(0, REG_BIST_CTRL, 0), 0);
+    run_checked("BIST_CTRL reads");
+    foreach (ahb_rdata[i]) begin
+      if (ahb_rdata[i] !== 32'h0) error($sformatf("BIST_CTRL read %0d returns %h", i, ahb_rdata[i]));
+    end
+
+    // IDLE with every kind of address, selected and between transfers
+    push_transfer(ahb_op(0, UNMAPPED_BASE, 0), 1);
+    offsets = '{'h0C0, 'hFFF, 'h009, 'h000, 'h008, 'h034, 'h040};
+    foreach (offsets[i]) begin
+      op = sized_op(1, 12'(offsets[i]), 3'(i % 4), 32'hFFFF_FFFF);
+      op.trans = HTRANS_IDLE;
+      push_transfer(op, 0);
+      op.write = 0;
+      push_transfer(op, 0);
+    end
+    push_transfer(ahb_op(0, REG_HOPID, 0), 0);
+    push_status_polls(2);
+    run_checked("IDLE at any address");
+
+    // BUSY inside INCR bursts that run into the unmapped space
+    for (int write = 0; write < 2; write++) begin
+      for (int a = UNMAPPED_BASE - 8; a < UNMAPPED_BASE + 8; a += 4) begin
+        bit erroring;
+        erroring = a >= UNMAPPED_BASE || write == 1;
+        op = ahb_op(write, 12'(a), 32'h0);
+        op.burst = 3'd1;
+        op.trans = a == UNMAPPED_BASE - 8 ? HTRANS_NONSEQ : HTRANS_SEQ;
+        push_transfer(op, erroring);
+        op = sized_op(write, 12'(a + 5), 3'(a % 8), 32'hFFFF_FFFF);
+        op.burst = 3'd1;
+        op.trans = HTRANS_BUSY;
+        push_transfer(op, 0);
+      end
+    end
+    op = ahb_op(1, REG_HOPID, 32'hFF);
+    op.burst = 3'd1;
+    op.trans = HTRANS_BUSY;
+    push_transfer(op, 0);
+    push_status_polls(2);
+    run_checked("BUSY at any address");
+
+    // hsel low: no response of this slave and no effect
+    offsets = '{'h0C0, 'hFFC, 'h00A, 'h000, 'h008, 'h004, 'h034};
+    foreach (offsets[i]) begin
+      op = sized_op(1, 12'(offsets[i]), 3'(i % 3), 32'h0);
+      op.sel = 0;
+      push_transfer(op, 0);
+      op.write = 0;
+      op.trans = HTRANS_SEQ;
+      push_transfer(op, 0);
+    end
+    push_status_polls(2);
+    run_checked("hsel low");
+    expect_nothing_changed("after IDLE, BUSY and unselected transfers");
+    phase_end();
+  endtask
+
+  // random register traffic with erroring, cancelled, IDLE and unselected transfers
+  task error_random_mix(int runs);
+    int okay_targets[$];
+    int count;
+    phase_begin("random transfers with ERROR");
+    count = ahb_error_count;
+    okay_targets = '{REG_ID, REG_BIST_CTRL};
+    foreach (shadow[a]) okay_targets.push_back(a);
+    for (int run = 0; run < runs; run++) begin
+      bit [31:0] value[int];
+      longint    expected[$];
+      bit        previous_error;
+      int        length;
+      foreach (shadow[a]) value[a] = shadow[a];
+      length = random.range(3, 10);
+      previous_error = 0;
+      for (int i = 0; i < length; i++) begin
+        ahb_op_t   op;
+        bit [11:0] target;
+        bit [31:0] data;
+        bit        erroring;
+        int        kind;
+        target = 12'(okay_targets[random.range(0, okay_targets.size() - 1)]);
+        data = random.next();
+        erroring = 0;
+        kind = random.range(0, 9);
+        case (kind)
+          0, 1: op = ahb_op(0, target, 0);
+          2: begin
+            // only audio settings take new values, since the lanes carry traffic meanwhile
+            if (target >= REG_AUD_START && target <= REG_FREQ_INIT + 12) begin
+              op = ahb_op(1, target, data);
+            end else if (target == REG_ID) begin
+              op = ahb_op(1, target, data);
+              erroring = 1;
+            end else begin
+              op = ahb_op(1, target, target == REG_BIST_CTRL ? 32'h0 : value[target]);
+            end
+          end
+          3: op = ahb_op(random.chance(50), 12'(random.range(UNMAPPED_BASE, 'hFFF)) & 12'hFFC, data);
+          4: op = ahb_op(random.chance(50), target | 12'(random.range(1, 3)), data);
+          5: op = sized_op(random.chance(50), target, random.chance(50) ? 3'(random.range(0, 1)) : 3'(random.range(3, 7)), data);
+          6: op = ahb_op(1, 12'(REG_LANE + 4 * random.range(0, 31)), data);
+          7: begin
+            op = sized_op(random.chance(50), 12'(random.next()), 3'(random.next()), data);
+            op.trans = HTRANS_IDLE;
+          end
+          default: begin
+            op = sized_op(random.chance(50), 12'(random.next()), 3'(random.next()), data);
+            op.sel = 0;
+          end
+        endcase
+        if (kind >= 3 && kind <= 6) erroring = 1;
+        if (previous_error && random.chance(40)) op.cancel = 1;
+        if (op.cancel && previous_error) begin
+          push_transfer(op, 0);
+          expected.push_back(-1);
+          previous_error = 0;
+          continue;
+        end
+        push_transfer(op, erroring);
+        if (erroring) begin
+          expected.push_back(op.write ? -1 : 0);
+        end else if (op.sel && op.trans == HTRANS_NONSEQ && op.write) begin
+          if (value.exists(op.addr)) value[op.addr] = op.wdata & register_mask(op.addr);
+          expected.push_back(-1);
+        end else if (op.sel && op.trans == HTRANS_NONSEQ) begin
+          expected.push_back(value.exists(op.addr) ? value[op.addr] : known_value(op.addr));
+        end else begin
+          expected.push_back(-1);
+        end
+        previous_error = erroring;
+      end
+      run_checked($sformatf("random run %0d", run));
+      foreach (expected[i]) begin
+        if (expected[i] >= 0 && ahb_rdata[i] !== 32'(expected[i])) begin
+          error($sformatf("random run %0d: read %0d returns %h, %h expected", run, i, ahb_rdata[i], 32'(expected[i])));
+        end
+      end
+      foreach (value[a]) shadow[a] = value[a];
+    end
+    note($sformatf("%0d random runs done, %0d ERROR responses", runs, ahb_error_count - count));
+    expect_nothing_changed("after random transfers");
+    phase_end();
+  endtask
+
+  // register phases of test ahb
+  task test_ahb_error();
+    wait_image();
+    error_unmapped();
+    error_unaligned_and_sizes();
+    error_read_only();
+    error_next_transfer();
+    error_wait_state();
+    error_okay_cases();
+    error_random_mix(40);
+  endtask
+
+  // hresetn in mid-traffic, and an erroring transfer in the first hclk cycle after it rises
+  task error_after_hresetn(string name, bit cancel_next);
+    word_list trimmed[LANES];
+    int       lost_words[LANES];
+    int       slack[LANES];
+    bit       delivered[int];
+    longint   reset_cycle;
+    phase_begin(name);
+    reset_traffic(200, 0);
+    core_cycles(600);
+    reset_cycle = core_cycle;
+    hclk_reset_assert();
+    hclk_cycles(5);
+    @(posedge hclk);
+    #(hclk_drive);
+    hresetn = 1'b1;
+    -> pins_changed;
+    hclk_reset_active = 1'b0;
+    if (cancel_next) begin
+      push_transfer(ahb_op(0, 12'h100, 0), 1);
+      push_transfer(cancelled(ahb_op(1, REG_HOPID, 32'h5A)), 0);
+      push_transfer(ahb_op(1, REG_ID, 32'h0), 1);
+      push_transfer(ahb_op(0, REG_HOPID, 0), 0);
+    end else begin
+      push_transfer(sized_op(1, REG_HOPID, 3'd0, 32'h5A), 1);
+      push_transfer(ahb_op(0, 12'hFFC, 0), 1);
+      push_transfer(ahb_op(0, REG_HOPID, 0), 0);
+    end
+    push_transfer(ahb_op(0, REG_STREAM_EN, 0), 0);
+    run_checked(name, 1);
+    if (ahb_rdata[ahb_rdata.size() - 2] !== 32'h0) error($sformatf("%s: HOPID reads %h", name, ahb_rdata[ahb_rdata.size() - 2]));
+    if (ahb_rdata[ahb_rdata.size() - 1] !== 32'hF) error($sformatf("%s: STREAM_EN reads %h", name, ahb_rdata[ahb_rdata.size() - 1]));
+    wait_open_seen();
+    wait_quiet();
+    index_sent();
+    identify_delivered(delivered);
+    trim_lost(phase_start_cycle, phase_start_cycle, delivered, 0, reset_cycle - 4, open_seen_cycle, trimmed, lost_words);
+    for (int l = 0; l < LANES; l++) slack[l] = 2;
+    check_resync(trimmed, lost_words, slack);
+  endtask
+
+  // reset phases of test resets
+  task test_resets_error();
+    set_hop(8'h00);
+    wait_image();
+    error_after_hresetn("ERROR first after hresetn, next kept", 0);
+    error_after_hresetn("ERROR first after hresetn, next cancelled", 1);
+    expect_nothing_changed("after ERRORs at hresetn");
+  endtask
diff -ruN a/tb/dptun_rx_monitor.svh b/tb/dptun_rx_monitor.svh
--- a/tb/dptun_rx_monitor.svh	2026-12-23 02:17:14.000000000 +0000
+++ b/tb/dptun_rx_monitor.svh	2026-12-23 03:10:03.230137653 +0000
@@ -208,11 +208,12 @@
 
   function void sample_hclk();
     ahb_ready_sampled = hreadyout === 1'b1;
+    ahb_error_sampled = hresp === 1'b1;
     ahb_rdata_sampled = hrdata;
     if (monitor_on && !hclk_reset_active) begin
-      if (hresp !== 1'b0) error($sformatf("hresp %b", hresp));
       if (hreadyout !== 1'b1 && hreadyout !== 1'b0) error("hreadyout unknown");
     end
+    check_ahb_response();
   endfunction
 
   task init_monitors();
diff -ruN a/tb/dptun_rx_tb.sv b/tb/dptun_rx_tb.sv
--- a/tb/dptun_rx_tb.sv	2026-12-23 02:17:14.000000000 +0000
+++ b/tb/dptun_rx_tb.sv	2026-12-23 03:10:03.230396980 +0000
@@ -221,6 +221,7 @@
     bit [2:0]  size;
     bit [2:0]  burst;
     bit [31:0] wdata;
+    bit        cancel;
   } ahb_op_t;
 
   // counters as read on AHB
@@ -266,6 +267,7 @@
     `include "dptun_rx_drive.svh"
     `include "dptun_rx_monitor.svh"
     `include "dptun_rx_ahb.svh"
+    `include "dptun_rx_ahb_error.svh"
     `include "dptun_rx_traffic.svh"
     `include "dptun_rx_check.svh"
     `include "dptun_rx_tests.svh"
diff -ruN a/tb/dptun_rx_tests.svh b/tb/dptun_rx_tests.svh
--- a/tb/dptun_rx_tests.svh	2026-12-23 02:17:14.000000000 +0000
+++ b/tb/dptun_rx_tests.svh	2026-12-23 03:10:03.230460619 +0000
@@ -933,6 +933,7 @@
     phase_begin("traffic after test_mode");
     reset_traffic(40, 0);
     phase_end();
+    test_resets_error();
   endtask
 
   // good packets of one hop and a few of another, on every stream
@@ -1698,6 +1699,7 @@
     expect_register(REG_AUD_FREQ + 20, 32'h0, "AUD2_FREQ_HI");
     config_write(REG_FREQ_INIT + 8, 32'h0);
     wait_image();
+    test_ahb_error();
   endtask
 
   task check_shadow(string what);
