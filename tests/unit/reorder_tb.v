// Reorder unit testbench

`timescale 1ns/1ps

module reorder_tb;

  localparam LN    = 4096;   // lane words per test and lane
  localparam MAXP  = 1024;   // packets per test
  localparam DEPTH = 40;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // configuration
  reg        cfg_open       = 1'b1;
  reg [7:0]  cfg_hop_id     = 8'h5a;
  reg [3:0]  cfg_stream_en  = 4'hf;
  reg [7:0]  cfg_gap_limit  = 8'd16;
  reg [15:0] cfg_skew_tmo   = 16'd256;

  // lane ports
  reg  [2:0]   l_valid = 3'd0;
  reg  [2:0]   l_sop   = 3'd0;
  reg  [2:0]   l_eop   = 3'd0;
  reg  [95:0]  l_data  = 96'd0;

  wire [2:0]   mem_we;
  wire [20:0]  mem_waddr;
  wire [383:0] mem_wdata;
  wire [23:0]  wr_ptr;
  wire [23:0]  rd_ptr;
  wire [2:0]   head_valid;
  wire [83:0]  head_desc;
  wire [2:0]   next_valid;
  wire [83:0]  next_desc;
  wire [2:0]   head_pop;
  wire [2:0]   ev_hdr_err;
  wire [2:0]   ev_drop;
  wire [2:0]   ev_discard;
  wire [2:0]   ev_trunc;
  wire [2:0]   ev_overlen;
  wire [2:0]   mem_re;
  wire [20:0]  mem_raddr;
  wire [383:0] mem_rdata;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_lane
      lane_ingress #(
        .LANE       (g),
        .DESC_DEPTH (DEPTH)
      ) u_lane (
        .clk           (clk),
        .rst           (rst),
        .test_en       (1'b0),
        .in_valid      (l_valid[g]),
        .in_sop        (l_sop[g]),
        .in_eop        (l_eop[g]),
        .in_data       (l_data[32*g +: 32]),
        .cfg_open      (cfg_open),
        .cfg_hop_id    (cfg_hop_id),
        .cfg_stream_en (cfg_stream_en),
        .cfg_gap_limit (cfg_gap_limit),
        .mem_we        (mem_we[g]),
        .mem_waddr     (mem_waddr[7*g +: 7]),
        .mem_wdata     (mem_wdata[128*g +: 128]),
        .wr_ptr        (wr_ptr[8*g +: 8]),
        .rd_ptr        (rd_ptr[8*g +: 8]),
        .head_valid    (head_valid[g]),
        .head_desc     (head_desc[28*g +: 28]),
        .next_valid    (next_valid[g]),
        .next_desc     (next_desc[28*g +: 28]),
        .head_pop      (head_pop[g]),
        .ev_hdr_err    (ev_hdr_err[g]),
        .ev_drop       (ev_drop[g]),
        .ev_discard    (ev_discard[g]),
        .ev_trunc      (ev_trunc[g]),
        .ev_overlen    (ev_overlen[g])
      );

      sram_rf128x64 u_lo (
        .clk         (clk),
        .rst         (rst),
        .we          (mem_we[g]),
        .waddr       (mem_waddr[7*g +: 7]),
        .wdata       (mem_wdata[128*g +: 64]),
        .re          (mem_re[g]),
        .raddr       (mem_raddr[7*g +: 7]),
        .rdata       (mem_rdata[128*g +: 64]),
        .bist_active (1'b0),
        .bist_clear  (1'b0),
        .bist_req    (1'b0),
        .bist_we     (1'b0),
        .bist_cmp    (1'b0),
        .bist_data   (1'b0),
        .bist_addr   (8'd0),
        .bist_fail   ()
      );

      sram_rf128x64 u_hi (
        .clk         (clk),
        .rst         (rst),
        .we          (mem_we[g]),
        .waddr       (mem_waddr[7*g +: 7]),
        .wdata       (mem_wdata[128*g + 64 +: 64]),
        .re          (mem_re[g]),
        .raddr       (mem_raddr[7*g +: 7]),
        .rdata       (mem_rdata[128*g + 64 +: 64]),
        .bist_active (1'b0),
        .bist_clear  (1'b0),
        .bist_req    (1'b0),
        .bist_we     (1'b0),
        .bist_cmp    (1'b0),
        .bist_data   (1'b0),
        .bist_addr   (8'd0),
        .bist_fail   ()
      );
    end
  endgenerate

  wire         out_valid;
  reg          out_ready = 1'b1;
  wire [127:0] out_data;
  wire         out_sop;
  wire         out_eop;
  wire [1:0]   out_type;
  wire [1:0]   out_stream;
  wire [7:0]   out_len;
  wire         out_err;
  wire         ev_late;
  wire         ev_skip;
  wire [7:0]   skip_count;

  reorder_merge #(
    .DESC_DEPTH (DEPTH)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .cfg_skew_timeout (cfg_skew_tmo),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .next_valid       (next_valid),
    .next_desc        (next_desc),
    .wr_ptr           (wr_ptr),
    .head_pop         (head_pop),
    .rd_ptr           (rd_ptr),
    .mem_re           (mem_re),
    .mem_raddr        (mem_raddr),
    .mem_rdata        (mem_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_type         (out_type),
    .out_stream       (out_stream),
    .out_len          (out_len),
    .out_err          (out_err),
    .out_ready        (out_ready),
    .ev_late          (ev_late),
    .ev_skip          (ev_skip),
    .skip_count       (skip_count)
  );

  // packet table of the current test
  reg [7:0]  p_seq    [0:MAXP-1];
  reg [1:0]  p_type   [0:MAXP-1];
  reg [1:0]  p_stream [0:MAXP-1];
  reg [7:0]  p_len    [0:MAXP-1];
  integer    p_sent   [0:MAXP-1];
  reg        p_trunc  [0:MAXP-1];
  integer    p_port16 [0:MAXP-1];
  integer    p_out    [0:MAXP-1];
  integer    npkt;

  // expected delivery order
  integer exp_ids [0:MAXP-1];
  integer exp_wr;
  integer exp_rd;

  // lane word streams, one entry per cycle: {valid, sop, eop, data}
  reg [34:0] st_mem [0:3*LN-1];
  integer    st_len [0:2];
  integer    st_pos;
  reg        playing = 1'b0;
  integer    play_start;

  integer errors = 0;
  integer test_errors;
  integer tests_run = 0;
  integer tests_failed = 0;

  task fail(input [8*64-1:0] what);
    begin
      if (test_errors < 10)
        $display("FAIL cycle %0d: %0s", cycle, what);
      test_errors = test_errors + 1;
    end
  endtask

  function [7:0] crc8(input [23:0] bits);
    reg [7:0] c;
    integer n;
    begin
      c = 8'h00;
      for (n = 23; n >= 0; n = n - 1)
        c = {c[6:0], 1'b0} ^ ((c[7] ^ bits[n]) ? 8'h07 : 8'h00);
      crc8 = c;
    end
  endfunction

  function [7:0] pat(input integer id, input integer i);
    pat = (id * 37 + i * 11 + 5) & 8'hff;
  endfunction

  // stream building
  task put(input integer l, input v, input s, input e, input [31:0] d);
    begin
      if (st_len[l] >= LN) begin
        $display("FAIL: lane %0d stream overflow", l);
        $finish;
      end
      st_mem[l*LN + st_len[l]] = {v, s, e, d};
      st_len[l] = st_len[l] + 1;
    end
  endtask

  task idle(input integer l, input integer n);
    integer k;
    begin
      for (k = 0; k < n; k = k + 1)
        put(l, 1'b0, 1'b0, 1'b0, 32'd0);
    end
  endtask

  task pad_to(input integer l, input integer c);
    begin
      while (st_len[l] < c)
        put(l, 1'b0, 1'b0, 1'b0, 32'd0);
    end
  endtask

  function integer newpkt(input [7:0] seq, input [1:0] ptype, input [1:0] stream, input [7:0] len);
    begin
      p_seq[npkt]    = seq;
      p_type[npkt]   = ptype;
      p_stream[npkt] = stream;
      p_len[npkt]    = len;
      p_sent[npkt]   = len;
      p_trunc[npkt]  = 1'b0;
      p_port16[npkt] = -1;
      p_out[npkt]    = -1;
      newpkt = npkt;
      npkt = npkt + 1;
    end
  endfunction

  task expect_pkt(input integer id);
    begin
      exp_ids[exp_wr] = id;
      exp_wr = exp_wr + 1;
    end
  endtask

  // header fault codes for send
  localparam F_NONE = 0, F_HEC = 1, F_HOP = 2, F_PDF = 3, F_RES0 = 4, F_RES1 = 5;

  // Send packet id on lane l. words: payload lane words to send, or -1 for all.
  // tail: 0 eop on the last word sent, 1 no eop (the caller closes it), n > 1 that
  // many extra words past the length, the last with eop.
  task send(input integer l, input integer id, input integer words, input integer tail, input integer fault);
    reg [31:0] w0;
    reg [31:0] w1;
    reg [31:0] d;
    integer lw;
    integer nw;
    integer k;
    integer b;
    begin
      w0 = {cfg_hop_id, p_len[id], 4'h1, 4'h0, 8'h00};
      if (fault == F_HOP)
        w0[31:24] = cfg_hop_id ^ 8'h01;
      if (fault == F_PDF)
        w0[15:12] = 4'h2;
      if (fault == F_RES0)
        w0[11:8] = 4'h4;
      w0[7:0] = crc8(w0[31:8]);
      if (fault == F_HEC)
        w0[7:0] = w0[7:0] ^ 8'h10;
      w1 = {p_seq[id], p_type[id], p_stream[id], 20'd0};
      if (fault == F_RES1)
        w1[3] = 1'b1;
      lw = (p_len[id] + 3) / 4;
      nw = (words < 0) ? lw : words;
      if (nw < lw) begin
        p_sent[id]  = 4 * nw;
        p_trunc[id] = 1'b1;
      end
      put(l, 1'b1, 1'b1, 1'b0, w0);
      put(l, 1'b1, 1'b0, (nw == 0) & (tail == 0), w1);
      for (k = 0; k < nw; k = k + 1) begin
        for (b = 0; b < 4; b = b + 1)
          d[8*b +: 8] = pat(id, 4*k + b);
        if (k == 3 || (k == nw - 1 && nw < 4))
          p_port16[id] = st_len[l];
        put(l, 1'b1, 1'b0, (k == nw - 1) & (tail == 0), d);
      end
      for (k = 0; k < tail - 1; k = k + 1)
        put(l, 1'b1, 1'b0, k == tail - 2, 32'hdead0000 | k);
    end
  endtask

  // playback, driven away from the sampling edge
  integer open_at = -1;

  always @(negedge clk) begin
    if (playing && open_at >= 0 && st_pos == open_at)
      cfg_open <= 1'b1;
    if (playing) begin
      for (int l = 0; l < 3; l = l + 1) begin
        if (st_pos < st_len[l]) begin
          {l_valid[l], l_sop[l], l_eop[l], l_data[32*l +: 32]} <= st_mem[l*LN + st_pos];
        end else begin
          l_valid[l] <= 1'b0;
          l_sop[l]   <= 1'b0;
          l_eop[l]   <= 1'b0;
        end
      end
      st_pos <= st_pos + 1;
    end else begin
      l_valid <= 3'd0;
      l_sop   <= 3'd0;
      l_eop   <= 3'd0;
    end
  end

  // egress ready patterns: 0 always, 1 random, 2 random with long stalls,
  // 3 low until ready_at cycles into the test
  integer    ready_mode = 0;
  integer    ready_at = 0;
  reg [15:0] lfsr = 16'hace1;
  integer    stall_left = 0;

  always @(negedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (ready_mode == 0)
      out_ready <= 1'b1;
    else if (ready_mode == 3)
      out_ready <= (cycle - play_start >= ready_at);
    else if (ready_mode == 1)
      out_ready <= lfsr[0] | lfsr[3];
    else begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        out_ready  <= 1'b0;
      end else if (lfsr[7:0] == 8'h3c) begin
        stall_left <= 40 + lfsr[12:8];
        out_ready  <= 1'b0;
      end else
        out_ready <= lfsr[1] | lfsr[2];
    end
  end

  // counters from the event pulses
  integer c_hdr [0:2];
  integer c_drop [0:2];
  integer c_disc [0:2];
  integer c_trunc [0:2];
  integer c_ovl [0:2];
  integer c_late;
  integer c_skip;
  integer c_words;

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 3; l = l + 1) begin
        c_hdr[l]   = c_hdr[l] + ev_hdr_err[l];
        c_drop[l]  = c_drop[l] + ev_drop[l];
        c_disc[l]  = c_disc[l] + ev_discard[l];
        c_trunc[l] = c_trunc[l] + ev_trunc[l];
        c_ovl[l]   = c_ovl[l] + ev_overlen[l];
      end
      c_late = c_late + ev_late;
      if (ev_skip)
        c_skip = c_skip + skip_count;
    end
  end

  // idle output cycles between the first and the last expected word after release
  integer gap_count = 0;
  integer gap_watch = 0;

  always @(posedge clk) begin
    if (gap_watch && !rst && out_ready && exp_rd > 0 && exp_rd < exp_wr && !out_valid)
      gap_count = gap_count + 1;
  end

  // port cycle of the latency word
  integer lat_id = -1;
  integer lat_lane = 0;
  integer lat_port = -1;

  always @(posedge clk) begin
    if (playing && lat_id >= 0 && st_pos - 1 == p_port16[lat_id] && l_valid[lat_lane])
      lat_port = cycle;
  end

  // output checker; in match mode the packet is found by its first byte
  integer match_mode = 0;
  integer rec_ids [0:15];
  integer n_rec = 0;
  integer cur_id = -1;
  integer wcnt;
  reg [7:0] ebyte;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (out_sop && exp_rd < exp_wr && p_out[exp_ids[exp_rd]] < 0 && cur_id < 0)
        p_out[exp_ids[exp_rd]] = cycle;
    end
    if (!rst && out_valid && out_ready) begin
      c_words = c_words + 1;
      if (out_sop) begin
        if (cur_id >= 0)
          fail("sop inside a packet");
        if (match_mode) begin
          cur_id = -2;
          for (int q = 0; q < npkt; q = q + 1)
            if (pat(q, 0) == out_data[7:0] && p_len[q] == out_len)
              cur_id = q;
          if (cur_id < 0)
            fail("packet not in the table");
          else begin
            rec_ids[n_rec] = cur_id;
            n_rec = n_rec + 1;
          end
          wcnt = 0;
        end else if (exp_rd >= exp_wr) begin
          fail("packet not expected");
          cur_id = -2;
        end else begin
          cur_id = exp_ids[exp_rd];
          exp_rd = exp_rd + 1;
          wcnt = 0;
          if (out_len != p_len[cur_id] || out_type != p_type[cur_id] || out_stream != p_stream[cur_id]) begin
            $display("  seq %0d: got len %0d type %0d stream %0d", p_seq[cur_id], out_len, out_type, out_stream);
            fail("wrong packet fields");
          end
        end
      end
      if (cur_id == -1)
        fail("word outside a packet");
      if (cur_id >= 0) begin
        for (int b = 0; b < 16; b = b + 1) begin
          if (16*wcnt + b < p_len[cur_id]) begin
            ebyte = (16*wcnt + b < p_sent[cur_id]) ? pat(cur_id, 16*wcnt + b) : 8'h00;
            if (out_data[8*b +: 8] !== ebyte) begin
              $display("  seq %0d word %0d byte %0d: got %h expected %h", p_seq[cur_id], wcnt, b, out_data[8*b +: 8], ebyte);
              fail("wrong data");
            end
          end
        end
        if (out_eop != (wcnt == (p_len[cur_id] + 15) / 16 - 1))
          fail("eop on the wrong word");
        if (!p_trunc[cur_id] && out_err)
          fail("err on a good packet");
        if (out_eop && out_err != p_trunc[cur_id])
          fail("err wrong at eop");
        wcnt = wcnt + 1;
      end
      if (out_eop)
        cur_id = -1;
    end
  end

  // no jump or startup passes a head that is already visible
  always @(posedge clk) begin
    if (!rst && (u_merge.jump || u_merge.boot)) begin
      for (int l = 0; l < 3; l = l + 1) begin
        if (head_valid[l] && ((head_desc[28*l +: 8] - u_merge.tgt_seq) & 8'h80))
          fail("jump or startup passes a visible head");
      end
    end
  end

  // wr_ptr passes only words written since the merge freed them
  reg [127:0] written [0:2];
  reg [7:0]   wr_seen [0:2];
  reg [7:0]   rd_seen [0:2];

  always @(posedge clk) begin
    for (int l = 0; l < 3; l = l + 1) begin
      if (rst) begin
        written[l] = 128'd0;
        wr_seen[l] = 8'd0;
        rd_seen[l] = 8'd0;
      end else begin
        // free, then mark the write that reaches the array at this edge
        while (rd_seen[l] != rd_ptr[8*l +: 8]) begin
          written[l][rd_seen[l][6:0]] = 1'b0;
          rd_seen[l] = rd_seen[l] + 8'd1;
        end
        if (mem_we[l])
          written[l][mem_waddr[7*l +: 7]] = 1'b1;

        // check each word that wr_ptr has moved past
        while (wr_seen[l] != wr_ptr[8*l +: 8]) begin
          if (!written[l][wr_seen[l][6:0]]) begin
            $display("  lane %0d wr_ptr %0d passes unwritten word %0d", l, wr_ptr[8*l +: 8], wr_seen[l][6:0]);
            fail("wr_ptr ahead of the written words");
          end
          wr_seen[l] = wr_seen[l] + 8'd1;
        end
      end
    end
  end

  // test control
  task begin_test(input [8*64-1:0] name);
    begin
      $display("test: %0s", name);
      test_errors = 0;
      npkt = 0;
      exp_wr = 0;
      exp_rd = 0;
      for (int l = 0; l < 3; l = l + 1) begin
        st_len[l]  = 0;
        c_hdr[l]   = 0;
        c_drop[l]  = 0;
        c_disc[l]  = 0;
        c_trunc[l] = 0;
        c_ovl[l]   = 0;
      end
      c_late  = 0;
      c_skip  = 0;
      c_words = 0;
      cur_id  = -1;
      ready_mode = 0;
      cfg_open = 1'b1;
      cfg_stream_en = 4'hf;
      cfg_gap_limit = 8'd16;
      cfg_skew_tmo = 16'd256;
      open_at = -1;
      match_mode = 0;
      n_rec = 0;
    end
  endtask

  // reset, play the streams, then wait until the output has been quiet for a while
  task run_streams(input integer quiet);
    integer longest;
    integer still;
    integer last_words;
    begin
      longest = st_len[0];
      if (st_len[1] > longest) longest = st_len[1];
      if (st_len[2] > longest) longest = st_len[2];
      @(negedge clk);
      rst = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      st_pos = 0;
      @(posedge clk);
      play_start = cycle;
      playing = 1'b1;
      while (st_pos < longest)
        @(posedge clk);
      playing = 1'b0;
      still = 0;
      last_words = c_words;
      while (still < quiet) begin
        @(negedge clk);
        if (c_words != last_words || out_valid) begin
          still = 0;
          last_words = c_words;
        end else
          still = still + 1;
      end
    end
  endtask

  task check_lane(input integer l, input integer hdr, input integer drop, input integer disc, input integer trunc, input integer ovl);
    begin
      if (c_hdr[l] != hdr || c_drop[l] != drop || c_disc[l] != disc || c_trunc[l] != trunc || c_ovl[l] != ovl) begin
        $display("  lane %0d counters hdr_err %0d drop %0d discard %0d trunc %0d overlen %0d, expected %0d %0d %0d %0d %0d",
                 l, c_hdr[l], c_drop[l], c_disc[l], c_trunc[l], c_ovl[l], hdr, drop, disc, trunc, ovl);
        fail("lane counters");
      end
    end
  endtask

  task end_test(input integer late, input integer skip);
    begin
      if (exp_rd != exp_wr) begin
        $display("  delivered %0d of %0d packets", exp_rd, exp_wr);
        fail("packets missing");
      end
      if (c_late != late || c_skip != skip) begin
        $display("  late %0d skip %0d, expected %0d %0d", c_late, c_skip, late, skip);
        fail("merge counters");
      end
      tests_run = tests_run + 1;
      if (test_errors != 0) begin
        tests_failed = tests_failed + 1;
        $display("test: FAIL, %0d errors", test_errors);
      end else
        $display("test: pass");
      errors = errors + test_errors;
    end
  endtask

  integer id;
  integer id2;
  integer k;
  integer n;
  integer lat;
  integer t0;
  integer t1;
  integer want_trunc [0:2];

  initial begin
    // round robin, mixed lengths, with the latency figure
    begin_test("round robin, video lengths 1 to 252");
    for (k = 0; k < 60; k = k + 1) begin
      id = newpkt(k, 2'd0, k % 4, (k * 53) % 252 + 1);
      send(k % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    check_lane(0, 0, 0, 0, 0, 0);
    check_lane(1, 0, 0, 0, 0, 0);
    check_lane(2, 0, 0, 0, 0, 0);
    end_test(0, 0);

    // latency: lanes 1 and 2 start the merge, then a 64-byte packet on lane 0
    begin_test("latency of the first 16 bytes");
    id = newpkt(8'd10, 2'd0, 2'd0, 8'd4);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd11, 2'd0, 2'd0, 8'd4);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(0, 600);
    id = newpkt(8'd12, 2'd0, 2'd0, 8'd64);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    lat_id = id;
    lat_lane = 0;
    run_streams(100);
    lat = p_out[id] - lat_port;
    lat_id = -1;
    $display("reorder latency: lane port to out_valid %0d cycles for the first 16 bytes", lat);
    if (lat > 10)
      fail("latency over 10 cycles");
    end_test(0, 0);

    // latency of a 4-byte packet arriving at a waiting merge
    begin_test("latency of a one-word packet");
    id = newpkt(8'd10, 2'd0, 2'd0, 8'd4);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd11, 2'd0, 2'd0, 8'd4);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(0, 600);
    id = newpkt(8'd12, 2'd0, 2'd0, 8'd4);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    lat_id = id;
    lat_lane = 0;
    run_streams(100);
    lat = p_out[id] - lat_port;
    lat_id = -1;
    $display("reorder latency: lane port to out_valid %0d cycles for a 4-byte packet", lat);
    if (lat > 10)
      fail("latency over 10 cycles");
    end_test(0, 0);

    // startup: lane 0 carries packet 0 twenty cycles after lanes 1 and 2
    begin_test("startup waits for the oldest head");
    id = newpkt(8'd1, 2'd0, 2'd1, 8'd20);
    send(1, id, -1, 0, F_NONE);
    id2 = newpkt(8'd2, 2'd0, 2'd1, 8'd20);
    send(2, id2, -1, 0, F_NONE);
    idle(0, 20);
    k = newpkt(8'd0, 2'd0, 2'd1, 8'd20);
    send(0, k, -1, 0, F_NONE);
    expect_pkt(k);
    expect_pkt(id);
    expect_pkt(id2);
    run_streams(100);
    end_test(0, 0);

    // full rate: 1-word packets on all lanes, three in a row on one lane
    begin_test("1-word packets at full lane rate");
    n = 0;
    for (k = 0; k < 180; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd4);
      if ((k / 30) % 2 == 1)
        send(0, id, -1, 0, F_NONE);
      else
        send(k % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    end_test(0, 0);

    // a backlog of 1-word packets, in runs of four on one lane, leaves one word
    // a cycle once the egress is released: no idle cycle at a packet switch
    begin_test("switching with no idle cycle");
    ready_mode = 3;
    ready_at = 400;
    for (k = 0; k < 90; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd4);
      send((k / 4) % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    gap_count = 0;
    gap_watch = 1;
    run_streams(100);
    gap_watch = 0;
    $display("  idle output cycles inside the backlog: %0d", gap_count);
    if (gap_count != 0)
      fail("idle cycle between packets");
    end_test(0, 0);

    // throughput: long packets fill all lanes, one word a cycle at the output
    begin_test("long packets at full lane rate");
    for (k = 0; k < 90; k = k + 1) begin
      id = newpkt(k, 2'd0, k % 4, 8'd252);
      send(k % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    t0 = p_out[exp_ids[10]];
    t1 = p_out[exp_ids[80]];
    $display("reorder throughput: %0d words in %0d cycles", 70 * 16, t1 - t0);
    end_test(0, 0);

    // egress stalls
    begin_test("random and long egress stalls");
    for (k = 0; k < 150; k = k + 1) begin
      id = newpkt(k + 100, k % 2 ? 2'd0 : 2'd1, k % 4, (k % 2) ? (k * 29) % 252 + 1 : 8'd16 + 8 * (k % 4));
      send((k * 7) % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    ready_mode = 2;
    run_streams(200);
    end_test(0, 0);

    // a lost packet with every lane holding a head: jump at once
    begin_test("lost packet, all lanes hold heads");
    for (k = 0; k < 3; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd8);
      send(k, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    for (k = 4; k < 7; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd8);
      send(k - 4, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    end_test(0, 1);

    // lane 0 quiet past the timeout: packet 3 late, then 6 behind it on the same lane
    begin_test("late head hides the next packet");
    cfg_skew_tmo = 16'd32;
    for (k = 0; k < 3; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd8);
      send(k, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    id = newpkt(8'd4, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd5, 2'd0, 2'd0, 8'd8);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(0, 200);
    id = newpkt(8'd3, 2'd0, 2'd0, 8'd8);
    send(0, id, -1, 0, F_NONE);
    id = newpkt(8'd6, 2'd0, 2'd0, 8'd8);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    end_test(1, 1);

    // a repeated number followed on its lane by the next expected packet: the
    // discard must not take the new head with the old head's flags
    begin_test("repeated packet followed by the next number");
    for (k = 0; k < 3; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd4);
      send(k, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    id = newpkt(8'd3, 2'd0, 2'd0, 8'd4);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd3, 2'd0, 2'd0, 8'd4);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd4, 2'd0, 2'd0, 8'd4);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd5, 2'd0, 2'd0, 8'd4);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    end_test(1, 0);

    // a long late packet is freed only after it is written, and no jump is
    // taken while it is the head of lane 0
    begin_test("long late packet discarded after its last word");
    cfg_skew_tmo = 16'd32;
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd16);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(0, 120);
    id = newpkt(8'd0, 2'd0, 2'd0, 8'd252);
    send(0, id, -1, 0, F_NONE);
    id = newpkt(8'd2, 2'd0, 2'd0, 8'd4);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd3, 2'd0, 2'd0, 8'd100);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(1, 140);
    id = newpkt(8'd4, 2'd0, 2'd0, 8'd100);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(2, 140);
    id = newpkt(8'd5, 2'd0, 2'd0, 8'd100);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    end_test(1, 0);

    // truncation read cut-through: err must be final on the eop word
    begin_test("truncated packets, err at eop");
    for (k = 0; k < 12; k = k + 1) begin
      id = newpkt(k, (k % 2) ? 2'd1 : 2'd0, 2'd0, (k % 2) ? 8'd40 : 8'd200);
      send(k % 3, id, (k % 4 == 0) ? 5 : -1, 0, F_NONE);
      expect_pkt(id);
    end
    id = newpkt(8'd12, 2'd0, 2'd0, 8'd64);
    send(0, id, 0, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd13, 2'd0, 2'd0, 8'd64);
    send(1, id, 2, 1, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd14, 2'd0, 2'd0, 8'd64);
    send(1, id, 3, 1, F_NONE);
    expect_pkt(id);
    idle(1, 30);
    id = newpkt(8'd15, 2'd0, 2'd0, 8'd64);
    send(2, id, -1, 5, F_NONE);
    expect_pkt(id);
    run_streams(100);
    check_lane(0, 0, 0, 0, 2, 0);
    check_lane(1, 0, 0, 0, 3, 0);
    check_lane(2, 0, 0, 0, 1, 1);
    end_test(0, 0);

    // packets cut inside the last word of their space leave no pad region, and
    // the packets behind them on the same lane keep their data while the egress
    // holds them back
    begin_test("truncation in the last word of the space");
    ready_mode = 3;
    ready_at = 300;
    for (k = 0; k < 3; k = k + 1)
      want_trunc[k] = 0;
    for (k = 0; k < 24; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, (k % 4 == 2) ? 8'd40 : 8'd64);
      if (k % 4 == 0)
        send(k % 3, id, 14, 0, F_NONE);
      else if (k % 4 == 1)
        send(k % 3, id, 13, 1, F_NONE);
      else if (k % 4 == 2)
        send(k % 3, id, 9, 0, F_NONE);
      else
        send(k % 3, id, -1, 0, F_NONE);
      if (k % 8 == 5)
        idle(k % 3, 30);
      if (k % 4 != 3)
        want_trunc[k % 3] = want_trunc[k % 3] + 1;
      expect_pkt(id);
    end
    for (k = 24; k < 27; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd64);
      send(k % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    check_lane(0, 0, 0, 0, want_trunc[0], 0);
    check_lane(1, 0, 0, 0, want_trunc[1], 0);
    check_lane(2, 0, 0, 0, want_trunc[2], 0);
    end_test(0, 0);

    // truncations faster than the pad words can be written: a packet that
    // finds two pad regions pending is dropped
    begin_test("truncations faster than padding");
    match_mode = 1;
    id = newpkt(8'd8, 2'd0, 2'd0, 8'd4);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd9, 2'd0, 2'd0, 8'd4);
    send(2, id, -1, 0, F_NONE);
    for (k = 0; k < 8; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd252);
      send(0, id, 1, 1, F_NONE);
    end
    run_streams(100);
    $display("  delivered %0d, lane 0 dropped %0d, truncated %0d, skipped %0d", n_rec, c_drop[0], c_trunc[0], c_skip);
    for (k = 0; k < n_rec; k = k + 1)
      $display("  delivered seq %0d", p_seq[rec_ids[k]]);
    if (n_rec + c_drop[0] != 10 || c_trunc[0] != n_rec - 2 || c_skip != c_drop[0] || c_drop[0] == 0)
      fail("truncation accounting");
    for (k = 1; k < n_rec; k = k + 1)
      if (p_seq[rec_ids[k]] <= p_seq[rec_ids[k-1]])
        fail("delivered out of order");
    end_test(0, c_skip);

    // header checks and the gate
    begin_test("header errors, gate and discards");
    cfg_open = 1'b1;
    cfg_stream_en = 4'b0111;
    id = newpkt(8'd0, 2'd0, 2'd0, 8'd8);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_HEC);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_HOP);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_PDF);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_RES0);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_RES1);
    id = newpkt(8'd1, 2'd0, 2'd3, 8'd8);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd1, 2'd1, 2'd0, 8'd20);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd1, 2'd2, 2'd0, 8'd40);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd1, 2'd3, 2'd0, 8'd12);
    send(1, id, -1, 0, F_NONE);
    id = newpkt(8'd1, 2'd2, 2'd0, 8'd36);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    id = newpkt(8'd2, 2'd1, 2'd0, 8'd24);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    put(2, 1'b1, 1'b0, 1'b0, 32'h11111111);
    put(2, 1'b1, 1'b0, 1'b1, 32'h22222222);
    id = newpkt(8'd3, 2'd3, 2'd0, 8'd8);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    check_lane(0, 0, 0, 0, 0, 0);
    check_lane(1, 9, 0, 0, 0, 0);
    check_lane(2, 0, 0, 2, 0, 0);
    end_test(0, 0);

    // gate: words before cfg_open, and the rest of a packet cut by the opening
    begin_test("gate until cfg_open");
    cfg_open = 1'b0;
    open_at = 30;
    id = newpkt(8'd0, 2'd0, 2'd0, 8'd8);
    send(0, id, -1, 0, F_NONE);
    pad_to(0, 26);
    id = newpkt(8'd0, 2'd0, 2'd0, 8'd32);
    send(0, id, -1, 0, F_NONE);
    pad_to(0, 60);
    id = newpkt(8'd0, 2'd0, 2'd0, 8'd8);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(1, 60);
    id = newpkt(8'd1, 2'd0, 2'd0, 8'd8);
    send(1, id, -1, 0, F_NONE);
    expect_pkt(id);
    pad_to(2, 60);
    id = newpkt(8'd2, 2'd0, 2'd0, 8'd8);
    send(2, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    check_lane(0, 0, 0, 14, 0, 0);
    check_lane(1, 0, 0, 0, 0, 0);
    check_lane(2, 0, 0, 0, 0, 0);
    end_test(0, 0);

    // descriptor and memory space: a stalled egress fills the lanes
    begin_test("drops for descriptors and memory space");
    cfg_skew_tmo = 16'd32;
    ready_mode = 3;
    ready_at = 900;
    for (k = 0; k < 80; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd4);
      send(0, id, -1, 0, F_NONE);
      if (k < DEPTH + 6)
        expect_pkt(id);
    end
    for (k = 0; k < 12; k = k + 1) begin
      id = newpkt(k + 80, 2'd0, 2'd0, 8'd252);
      send(1, id, -1, 0, F_NONE);
      if (k < 8)
        expect_pkt(id);
    end
    run_streams(100);
    check_lane(0, 0, 80 - DEPTH - 6, 0, 0, 0);
    check_lane(1, 0, 4, 0, 0, 0);
    end_test(0, 80 - DEPTH - 6);

    // window edge: a packet 128 numbers behind E is late, not a future packet
    begin_test("packet 128 numbers late");
    cfg_skew_tmo = 16'd16;
    for (k = 1; k < 131; k = k + 1) begin
      id = newpkt(k, 2'd0, 2'd0, 8'd4);
      send(1 + (k % 2), id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    pad_to(0, 400);
    id = newpkt(8'd3, 2'd0, 2'd0, 8'd4);
    send(0, id, -1, 0, F_NONE);
    id = newpkt(8'd131, 2'd0, 2'd0, 8'd4);
    send(0, id, -1, 0, F_NONE);
    expect_pkt(id);
    run_streams(100);
    end_test(1, 0);

    // startup timeout around the arrival of an older head on a second lane:
    // either both are delivered in order, or the older one is late
    for (n = 0; n < 6; n = n + 1) begin
      begin_test("startup timeout against a new head");
      cfg_skew_tmo = 16'd20;
      match_mode = 1;
      id = newpkt(8'd2, 2'd0, 2'd0, 8'd4);
      send(1, id, -1, 0, F_NONE);
      idle(0, 18 + n);
      id2 = newpkt(8'd1, 2'd0, 2'd0, 8'd4);
      send(0, id2, -1, 0, F_NONE);
      run_streams(100);
      $display("  head of lane 0 at %0d: delivered %0d packets, %0d late", 18 + n, n_rec, c_late);
      if (!((n_rec == 2 && rec_ids[0] == id2 && rec_ids[1] == id && c_late == 0) ||
            (n_rec == 1 && rec_ids[0] == id && c_late == 1)))
        fail("startup order");
      end_test(c_late, 0);
    end

    // wrap: sequence numbers and memory pointers pass 255 and 127
    begin_test("sequence and memory wrap");
    for (k = 0; k < 300; k = k + 1) begin
      id = newpkt(k + 200, 2'd0, 2'd0, 8'd20 + (k % 5) * 16);
      send((k * 5) % 3, id, -1, 0, F_NONE);
      expect_pkt(id);
    end
    run_streams(100);
    end_test(0, 0);

    $display("%0d passed, %0d failed", tests_run - tests_failed, tests_failed);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
