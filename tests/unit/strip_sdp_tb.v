// Strip and SDP unit testbench

`timescale 1ns/1ps

module strip_sdp_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // merge-side driver
  reg          in_valid = 1'b0;
  wire         in_ready;
  reg  [127:0] in_data = 128'd0;
  reg          in_sop = 1'b0;
  reg          in_eop = 1'b0;
  reg  [1:0]   in_type = 2'd0;
  reg  [1:0]   in_stream = 2'd0;
  reg  [7:0]   in_len = 8'd0;
  reg          in_err = 1'b0;

  // strip outputs
  wire         v_valid;
  reg          v_ready = 1'b1;
  wire [127:0] v_data;
  wire [15:0]  v_be;
  wire         v_sop;
  wire         v_eop;
  wire [1:0]   v_id;
  wire         s_valid;
  wire         s_ready;
  wire [127:0] s_data;
  wire [1:0]   s_keep;
  wire         s_sop;
  wire         s_eop;
  wire [1:0]   s_stream;
  wire         s_err;
  wire [63:0]  s_subhdr;
  wire         a_valid;
  wire [127:0] a_data;
  wire         a_half;
  wire [1:0]   a_stream;
  wire         a_err;
  wire         ts_valid;
  wire [1:0]   ts_stream;
  wire [31:0]  ts_maud;
  wire [31:0]  ts_naud;

  // reassembly outputs
  wire [3:0]   st_req;
  wire [3:0]   st_we;
  wire [27:0]  st_addr;
  wire [255:0] st_wdata;
  wire [255:0] st_rdata;
  wire         o_valid;
  reg          o_ready = 1'b1;
  wire [63:0]  o_data;
  wire         o_sop;
  wire         o_eop;
  wire [1:0]   o_id;
  wire         ev_parity;
  wire         ev_frag;
  wire         ev_full;

  strip_align u_strip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_type   (in_type),
    .in_stream (in_stream),
    .in_len    (in_len),
    .in_err    (in_err),
    .v_valid   (v_valid),
    .v_ready   (v_ready),
    .v_data    (v_data),
    .v_be      (v_be),
    .v_sop     (v_sop),
    .v_eop     (v_eop),
    .v_id      (v_id),
    .s_valid   (s_valid),
    .s_ready   (s_ready),
    .s_data    (s_data),
    .s_keep    (s_keep),
    .s_sop     (s_sop),
    .s_eop     (s_eop),
    .s_stream  (s_stream),
    .s_err     (s_err),
    .s_subhdr  (s_subhdr),
    .a_valid   (a_valid),
    .a_data    (a_data),
    .a_half    (a_half),
    .a_stream  (a_stream),
    .a_err     (a_err),
    .ts_valid  (ts_valid),
    .ts_stream (ts_stream),
    .ts_maud   (ts_maud),
    .ts_naud   (ts_naud)
  );

  sdp_reassembly u_sdp (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (s_valid),
    .in_ready  (s_ready),
    .in_data   (s_data),
    .in_keep   (s_keep),
    .in_sop    (s_sop),
    .in_eop    (s_eop),
    .in_stream (s_stream),
    .in_err    (s_err),
    .in_subhdr (s_subhdr),
    .st_req    (st_req),
    .st_we     (st_we),
    .st_addr   (st_addr),
    .st_wdata  (st_wdata),
    .st_rdata  (st_rdata),
    .o_valid   (o_valid),
    .o_ready   (o_ready),
    .o_data    (o_data),
    .o_sop     (o_sop),
    .o_eop     (o_eop),
    .o_id      (o_id),
    .ev_parity (ev_parity),
    .ev_frag   (ev_frag),
    .ev_full   (ev_full)
  );

  // behavioural SDP stores, timed like the wrapper (read data from t+3)
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_store
      reg [63:0] mem [0:127];
      reg        ce_q = 1'b0;
      reg        we_q = 1'b0;
      reg [6:0]  addr_q;
      reg [63:0] wdata_q;
      reg        rv_q = 1'b0;
      reg        rcap_q = 1'b0;
      reg [63:0] rd_out;
      reg [63:0] rdata_q;

      always @(posedge clk) begin
        ce_q   <= st_req[g];
        we_q   <= st_req[g] & st_we[g];
        rv_q   <= st_req[g] & ~st_we[g];
        rcap_q <= rv_q;
        if (st_req[g]) begin
          addr_q <= st_addr[7*g +: 7];
        end
        if (st_req[g] & st_we[g]) begin
          wdata_q <= st_wdata[64*g +: 64];
        end
        if (ce_q & we_q) begin
          mem[addr_q] <= wdata_q;
        end
        if (ce_q & ~we_q) begin
          rd_out <= mem[addr_q];
        end
        if (rcap_q) begin
          rdata_q <= rd_out;
        end
      end

      assign st_rdata[64*g +: 64] = rdata_q;
    end
  endgenerate

  // error bookkeeping
  integer errors = 0;

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("  ERROR at cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // input word queue
  localparam QN = 65536;

  reg [142:0] in_q [0:QN-1];
  integer     in_head = 0;
  integer     in_tail = 0;
  integer     idle_pct = 0;

  task push_word;
    input         sop;
    input         eop;
    input [1:0]   typ;
    input [1:0]   stream;
    input [7:0]   len;
    input         err;
    input [127:0] data;
    begin
      in_q[in_tail % QN] = {sop, eop, typ, stream, len, err, data};
      in_tail = in_tail + 1;
    end
  endtask

  // record the first input and strip SDP transfers after a mark
  integer in_first  = -1;
  integer in_eop_at = -1;
  integer s_eop_at  = -1;

  always @(posedge clk) begin
    if (~rst & in_valid & in_ready) begin
      if (in_first < 0) begin
        in_first = cycle;
      end
      if (in_eop) begin
        in_eop_at = cycle;
      end
    end
    if (~rst & s_valid & s_ready & s_eop) begin
      s_eop_at = cycle;
    end
  end

  // hold a word until it transfers
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (~in_valid | in_ready) begin
      if ((in_head != in_tail) && (($urandom % 100) >= idle_pct)) begin
        {in_sop, in_eop, in_type, in_stream, in_len, in_err, in_data} <= in_q[in_head % QN];
        in_valid <= 1'b1;
        in_head  <= in_head + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // payload under construction
  reg [7:0] pay [0:255];

  function [127:0] pay_word;
    input integer w;
    integer b;
    begin
      for (b = 0; b < 16; b = b + 1) begin
        pay_word[8*b +: 8] = pay[16*w + b];
      end
    end
  endfunction

  // send the payload as one packet; err on every word or on the last only
  task send_packet;
    input [1:0] typ;
    input [1:0] stream;
    input [7:0] len;
    input       err;
    input       err_late;
    integer     nw;
    integer     w;
    integer     b;
    begin
      nw = (len + 15) / 16;
      for (b = len; b < 16 * nw; b = b + 1) begin
        pay[b] = $urandom;
      end
      for (w = 0; w < nw; w = w + 1) begin
        push_word(w == 0, w == nw - 1, typ, stream, len, err & (~err_late | (w == nw - 1)), pay_word(w));
      end
    end
  endtask

  // expected video words
  reg [147:0] exp_v [0:QN-1];
  integer     ev_head = 0;
  integer     ev_tail = 0;

  task video;
    input [1:0] stream;
    input [7:0] len;
    integer     nw;
    integer     w;
    integer     b;
    reg [15:0]  be;
    begin
      for (b = 0; b < len; b = b + 1) begin
        pay[b] = $urandom;
      end
      send_packet(2'd0, stream, len, 1'b0, 1'b0);
      nw = (len + 15) / 16;
      for (w = 0; w < nw; w = w + 1) begin
        be = 16'hffff;
        if ((w == nw - 1) && (len % 16 != 0)) begin
          be = (16'd1 << (len % 16)) - 16'd1;
        end
        exp_v[ev_tail % QN] = {stream, w == 0, w == nw - 1, be, pay_word(w)};
        ev_tail = ev_tail + 1;
      end
    end
  endtask

  // expected audio words and timestamps
  reg [131:0] exp_a [0:QN-1];
  integer     ea_head = 0;
  integer     ea_tail = 0;
  reg [65:0]  exp_ts [0:1023];
  integer     et_head = 0;
  integer     et_tail = 0;

  task audio;
    input [1:0] stream;
    input [2:0] frames;
    input       bad_count;
    input       err;
    input       err_late;
    reg   [7:0] len;
    integer     nw;
    integer     j;
    integer     b;
    reg         acc;
    reg [127:0] word;
    begin
      len = 8'd4 + 8'd32 * frames;
      pay[0] = bad_count ? {5'd0, frames} + 8'd1 : {5'd0, frames};
      pay[1] = 8'd0;
      pay[2] = 8'd0;
      pay[3] = 8'd0;
      for (b = 4; b < len; b = b + 1) begin
        pay[b] = $urandom;
      end
      send_packet(2'd2, stream, len, err, err_late);
      nw = (len + 15) / 16;
      for (j = 0; j < 2 * frames; j = j + 1) begin
        for (b = 0; b < 16; b = b + 1) begin
          word[8*b +: 8] = pay[4 + 16*j + b];
        end
        acc = bad_count | (err & (~err_late | (j + 1 == nw - 1)));
        exp_a[ea_tail % QN] = {stream, j[0], acc, word};
        ea_tail = ea_tail + 1;
      end
    end
  endtask

  task timestamp;
    input [1:0]  stream;
    input [31:0] maud;
    input [31:0] naud;
    input        err;
    integer      b;
    begin
      for (b = 0; b < 4; b = b + 1) begin
        pay[b]     = maud[8*b +: 8];
        pay[4 + b] = naud[8*b +: 8];
      end
      send_packet(2'd3, stream, 8'd8, err, 1'b0);
      if (~err) begin
        exp_ts[et_tail % 1024] = {stream, maud, naud};
        et_tail = et_tail + 1;
      end
    end
  endtask

  // expected strip SDP words: {stream, sop, eop, keep, err, subhdr, data}
  reg [198:0] exp_s [0:QN-1];
  integer     es_head = 0;
  integer     es_tail = 0;

  // reference SDP state per stream
  reg         m_active  [0:3];
  reg         m_discard [0:3];
  reg [1:0]   m_next    [0:3];
  reg [31:0]  m_hb      [0:3];
  reg [255:0] m_buf     [0:3];
  integer     m_stored  [0:3];
  integer     m_parity = 0;
  integer     m_frag   = 0;
  integer     m_full   = 0;

  // expected SDPs per stream: {hb, data}
  reg [287:0] exp_sdp [0:4*1024-1];
  integer     ep_head [0:3];
  integer     ep_tail [0:3];

  reg [7:0]   sdp_bytes [0:31];

  function [3:0] hb_parity;
    input [31:0] hb;
    begin
      hb_parity = {^hb[31:24], ^hb[23:16], ^hb[15:8], ^hb[7:0]};
    end
  endfunction

  // one SDP fragment: data bytes offset*8 .. offset*8+size-1 of sdp_bytes
  task fragment;
    input [1:0]  stream;
    input [31:0] hb;
    input [7:0]  pb;
    input [1:0]  offset;
    input        last;
    input [5:0]  size;
    input        err;
    input        err_late;
    reg   [7:0]  len;
    integer      nw;
    integer      k;
    integer      w;
    integer      b;
    integer      src;
    integer      total;
    reg          acc;
    reg          fits;
    reg          start;
    reg [127:0]  word;
    reg [63:0]   sub;
    begin
      len = 8'd8 + size;
      for (b = 0; b < 4; b = b + 1) begin
        pay[b] = hb[8*b +: 8];
      end
      pay[4] = pb;
      pay[5] = {last, 5'd0, offset};
      pay[6] = 8'd0;
      pay[7] = 8'd0;
      for (b = 0; b < size; b = b + 1) begin
        src = 8 * offset + b;
        pay[8 + b] = (src < 32) ? sdp_bytes[src] : $urandom;
      end
      send_packet(2'd1, stream, len, err, err_late);

      // strip output words
      nw  = (len + 15) / 16;
      for (b = 0; b < 8; b = b + 1) begin
        sub[8*b +: 8] = pay[b];
      end
      for (k = 0; k < (size + 15) / 16; k = k + 1) begin
        for (b = 0; b < 16; b = b + 1) begin
          word[8*b +: 8] = (16*k + b < size) ? pay[8 + 16*k + b] : 8'd0;
        end
        w   = (k + 1 < nw) ? k + 1 : nw - 1;
        acc = err & (~err_late | (w == nw - 1));
        exp_s[es_tail % QN] = {stream, k == 0, k == (size + 15) / 16 - 1,
                               (16*k + 8 < size) ? 2'b11 : 2'b01, acc, sub, word};
        es_tail = es_tail + 1;
      end

      // reassembly reference
      start = offset == 2'd0;
      fits  = start | (m_active[stream] & (offset == m_next[stream]));
      if (start & m_active[stream]) begin
        m_frag = m_frag + 1;
      end
      if (~fits) begin
        if (~m_discard[stream]) begin
          m_frag = m_frag + 1;
        end
        m_active[stream]  = 1'b0;
        m_discard[stream] = ~last;
      end else if (pb != {4'd0, hb_parity(hb)}) begin
        m_parity = m_parity + 1;
        m_active[stream]  = 1'b0;
        m_discard[stream] = ~last;
      end else if (start & (m_stored[stream] == 32)) begin
        m_full = m_full + 1;
        m_active[stream]  = 1'b0;
        m_discard[stream] = ~last;
      end else begin
        if (start) begin
          m_hb[stream] = hb;
        end
        for (b = 0; b < size; b = b + 1) begin
          src = 8 * offset + b;
          if (src < 32) begin
            m_buf[stream][8*src +: 8] = pay[8 + b];
          end
        end
        total = offset + size / 8;
        if (err | (last ? (total != 4) : (total >= 4))) begin
          m_frag = m_frag + 1;
          m_active[stream]  = 1'b0;
          m_discard[stream] = ~last;
        end else if (last) begin
          exp_sdp[1024*stream + ep_tail[stream] % 1024] = {m_hb[stream], m_buf[stream]};
          ep_tail[stream]   = ep_tail[stream] + 1;
          m_stored[stream]  = m_stored[stream] + 1;
          m_active[stream]  = 1'b0;
          m_discard[stream] = 1'b0;
        end else begin
          m_active[stream]  = 1'b1;
          m_next[stream]    = total;
          m_discard[stream] = 1'b0;
        end
      end
    end
  endtask

  // a whole SDP, split as the size list says (sizes in 8-byte units)
  task sdp;
    input [1:0]  stream;
    input [11:0] split;
    reg   [31:0] hb;
    reg   [7:0]  pb;
    integer      b;
    integer      f;
    integer      off;
    integer      units;
    begin
      hb = $urandom;
      pb = {4'd0, hb_parity(hb)};
      for (b = 0; b < 32; b = b + 1) begin
        sdp_bytes[b] = $urandom;
      end
      off = 0;
      for (f = 0; f < 4; f = f + 1) begin
        units = split[3*f +: 3];
        if (units != 0) begin
          fragment(stream, hb, pb, off, off + units == 4, 8 * units, 1'b0, 1'b0);
          off = off + units;
        end
      end
    end
  endtask

  // random split of 4 units into 1 to 4 fragments
  function [11:0] random_split;
    input integer dummy;
    integer left;
    integer f;
    integer u;
    begin
      random_split = 12'd0;
      left = 4;
      for (f = 0; f < 4; f = f + 1) begin
        if (left > 0) begin
          u = 1 + ($urandom % left);
          random_split[3*f +: 3] = u;
          left = left - u;
        end
      end
    end
  endfunction

  // scoreboard: video
  integer v_words = 0;
  integer v_first = -1;
  integer v_last  = 0;

  always @(posedge clk) begin
    if (~rst & v_valid & v_ready) begin
      if (ev_head == ev_tail) begin
        fail("unexpected video word");
      end else if ({v_id, v_sop, v_eop, v_be, v_data} !== exp_v[ev_head % QN]) begin
        fail("video word mismatch");
      end
      ev_head = ev_head + 1;
      v_words = v_words + 1;
      if (v_first < 0) begin
        v_first = cycle;
      end
      v_last = cycle;
    end
  end

  // scoreboard: strip SDP output
  reg [198:0] es;

  always @(posedge clk) begin
    if (~rst & s_valid & s_ready) begin
      es = exp_s[es_head % QN];
      if (es_head == es_tail) begin
        fail("unexpected SDP strip word");
      end else if ({s_stream, s_sop, s_eop, s_keep, s_err} !== es[198:192] ||
                   s_data[63:0] !== es[63:0] ||
                   (s_keep[1] && s_data[127:64] !== es[127:64]) ||
                   (s_sop && s_subhdr !== es[191:128])) begin
        fail("SDP strip word mismatch");
      end
      es_head = es_head + 1;
    end
  end

  // scoreboard: audio and timestamps
  always @(posedge clk) begin
    if (~rst & a_valid) begin
      if (ea_head == ea_tail) begin
        fail("unexpected audio word");
      end else if ({a_stream, a_half, a_err, a_data} !== exp_a[ea_head % QN]) begin
        fail("audio word mismatch");
      end
      ea_head = ea_head + 1;
    end
    if (~rst & ts_valid) begin
      if (et_head == et_tail) begin
        fail("unexpected timestamp");
      end else if ({ts_stream, ts_maud, ts_naud} !== exp_ts[et_head % 1024]) begin
        fail("timestamp mismatch");
      end
      et_head = et_head + 1;
    end
  end

  // scoreboard: SDP egress
  integer     o_beat = 0;
  reg [1:0]   o_cur_id;
  reg [31:0]  o_hb;
  reg [255:0] o_buf;
  integer     o_sdps = 0;
  integer     o_gaps = 0;
  integer     o_first = -1;
  integer     o_last = 0;
  reg [287:0] ep;

  always @(posedge clk) begin
    if (~rst & o_ready & ~o_valid & (o_beat != 0)) begin
      o_gaps = o_gaps + 1;
    end
    if (~rst & o_valid & o_ready) begin
      if (o_first < 0) begin
        o_first = cycle;
      end
      o_last = cycle;
      if (o_sop !== (o_beat == 0) || o_eop !== (o_beat == 4)) begin
        fail("SDP egress framing");
      end
      if (o_beat == 0) begin
        o_cur_id = o_id;
        o_hb     = o_data[31:0];
        if (o_data[63:32] !== {24'd0, 4'd0, hb_parity(o_data[31:0])}) begin
          fail("SDP header beat PB");
        end
      end else begin
        if (o_id !== o_cur_id) begin
          fail("SDP egress id changed");
        end
        o_buf[64*(o_beat-1) +: 64] = o_data;
      end
      if (o_beat == 4) begin
        if (ep_head[o_cur_id] == ep_tail[o_cur_id]) begin
          fail("unexpected SDP at egress");
        end else begin
          ep = exp_sdp[1024*o_cur_id + ep_head[o_cur_id] % 1024];
          if ({o_hb, o_buf} !== ep) begin
            fail("SDP egress mismatch");
          end
          ep_head[o_cur_id] = ep_head[o_cur_id] + 1;
          m_stored[o_cur_id] = m_stored[o_cur_id] - 1;
        end
        o_sdps = o_sdps + 1;
        o_beat = 0;
      end else begin
        o_beat = o_beat + 1;
      end
    end
  end

  // events
  integer n_parity = 0;
  integer n_frag   = 0;
  integer n_full   = 0;

  always @(posedge clk) begin
    if (~rst) begin
      n_parity = n_parity + ev_parity;
      n_frag   = n_frag + ev_frag;
      n_full   = n_full + ev_full;
    end
  end

  // handshake rules: a stalled output holds its word
  reg         v_hold;
  reg [147:0] v_prev;
  reg         s_hold;
  reg [134:0] s_prev;
  reg         o_hold;
  reg [67:0]  o_prev;

  always @(posedge clk) begin
    if (~rst) begin
      if (v_hold && (!v_valid || {v_id, v_sop, v_eop, v_be, v_data} !== v_prev)) begin
        fail("video word changed while stalled");
      end
      if (s_hold && (!s_valid || {s_stream, s_sop, s_eop, s_keep, s_err, s_data} !== s_prev)) begin
        fail("SDP strip word changed while stalled");
      end
      if (o_hold && (!o_valid || {o_id, o_sop, o_eop, o_data} !== o_prev)) begin
        fail("SDP egress word changed while stalled");
      end
    end
    v_hold <= ~rst & v_valid & ~v_ready;
    v_prev <= {v_id, v_sop, v_eop, v_be, v_data};
    s_hold <= ~rst & s_valid & ~s_ready;
    s_prev <= {s_stream, s_sop, s_eop, s_keep, s_err, s_data};
    o_hold <= ~rst & o_valid & ~o_ready;
    o_prev <= {o_id, o_sop, o_eop, o_data};
  end

  // the write FIFOs never hold more than their 8 entries
  integer fifo_peak = 0;

  always @(posedge clk) begin
    if (~rst) begin
      if (u_sdp.g_stream[0].u_fifo.fill > fifo_peak) fifo_peak = u_sdp.g_stream[0].u_fifo.fill;
      if (u_sdp.g_stream[1].u_fifo.fill > fifo_peak) fifo_peak = u_sdp.g_stream[1].u_fifo.fill;
      if (u_sdp.g_stream[2].u_fifo.fill > fifo_peak) fifo_peak = u_sdp.g_stream[2].u_fifo.fill;
      if (u_sdp.g_stream[3].u_fifo.fill > fifo_peak) fifo_peak = u_sdp.g_stream[3].u_fifo.fill;
      if (fifo_peak > 8) begin
        fail("write FIFO over 8 entries");
        fifo_peak = 0;
      end
    end
  end

  // random ready patterns
  integer v_ready_pct = 100;
  integer o_ready_pct = 100;

  always @(posedge clk) begin
    v_ready <= ($urandom % 100) < v_ready_pct;
    o_ready <= ($urandom % 100) < o_ready_pct;
  end

  // wait for the input queue to drain and the pipelines to settle
  task settle;
    input integer cycles;
    begin
      while (in_head != in_tail) begin
        @(posedge clk);
      end
      repeat (cycles) @(posedge clk);
    end
  endtask

  task check_drained;
    input [8*40-1:0] phase;
    integer s;
    begin
      if (ev_head != ev_tail) fail("video words missing");
      if (es_head != es_tail) fail("SDP strip words missing");
      if (ea_head != ea_tail) fail("audio words missing");
      if (et_head != et_tail) fail("timestamps missing");
      for (s = 0; s < 4; s = s + 1) begin
        if (ep_head[s] != ep_tail[s]) begin
          fail("SDPs missing at egress");
        end
      end
      if (n_parity != m_parity) fail("ev_parity count");
      if (n_frag != m_frag) fail("ev_frag count");
      if (n_full != m_full) fail("ev_full count");
      $display("  %0s: errors %0d, SDPs out %0d, parity %0d, frag %0d, full %0d",
               phase, errors, o_sdps, n_parity, n_frag, n_full);
    end
  endtask

  integer i;
  integer s;
  integer t0;
  reg [31:0] hb;
  reg [11:0] sp;

  initial begin
    for (s = 0; s < 4; s = s + 1) begin
      m_active[s]  = 1'b0;
      m_discard[s] = 1'b0;
      m_next[s]    = 2'd0;
      m_stored[s]  = 0;
      ep_head[s]   = 0;
      ep_tail[s]   = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    $display("phase 1: video byte enables");
    idle_pct    = 20;
    v_ready_pct = 70;
    for (i = 1; i <= 48; i = i + 1) begin
      video(i % 4, i);
    end
    video(2'd1, 8'd252);
    video(2'd3, 8'd128);
    video(2'd0, 8'd241);
    settle(50);
    check_drained("video byte enables");

    $display("phase 2: video throughput");
    idle_pct    = 0;
    v_ready_pct = 100;
    v_words     = 0;
    v_first     = -1;
    in_first    = -1;
    for (i = 0; i < 64; i = i + 1) begin
      video(i % 4, 8'd252);
    end
    settle(50);
    check_drained("video throughput");
    $display("FIGURE strip_video_words_per_cycle %0.3f (%0d words in %0d cycles)",
             v_words * 1.0 / (v_last - v_first + 1), v_words, v_last - v_first + 1);
    if (v_words != v_last - v_first + 1) fail("video path below one word per cycle");
    $display("FIGURE strip_video_latency_cycles %0d", v_first - in_first);
    if (v_first - in_first != 1) fail("video path latency");

    $display("phase 3: SDPs of 1, 2, 3 and 4 fragments");
    idle_pct    = 0;
    o_ready_pct = 100;
    o_first     = -1;
    sdp(2'd1, {3'd0, 3'd0, 3'd0, 3'd4});
    settle(40);
    $display("FIGURE sdp_latency_cycles %0d from the merge eop word, %0d from the strip eop word",
             o_first - in_eop_at, o_first - s_eop_at);
    idle_pct    = 20;
    o_ready_pct = 60;
    for (s = 0; s < 4; s = s + 1) begin
      sdp(s, {3'd0, 3'd0, 3'd0, 3'd4});
      sdp(s, {3'd0, 3'd0, 3'd2, 3'd2});
      sdp(s, {3'd0, 3'd0, 3'd3, 3'd1});
      sdp(s, {3'd0, 3'd0, 3'd1, 3'd3});
      sdp(s, {3'd0, 3'd1, 3'd1, 3'd2});
      sdp(s, {3'd1, 3'd1, 3'd1, 3'd1});
    end
    settle(300);
    check_drained("SDP fragments");

    $display("phase 4: 32 SDPs per stream, then a full store");
    o_ready_pct = 0;
    for (i = 0; i < 32; i = i + 1) begin
      for (s = 0; s < 4; s = s + 1) begin
        sdp(s, random_split(0));
      end
    end
    settle(300);
    for (s = 0; s < 4; s = s + 1) begin
      sdp(s, (s == 0) ? {3'd0, 3'd0, 3'd0, 3'd4} : {3'd1, 3'd1, 3'd1, 3'd1});
    end
    settle(100);
    o_ready_pct = 100;
    settle(1200);
    check_drained("32 SDPs per stream");

    $display("phase 5: egress back to back");
    o_ready_pct = 0;
    for (i = 0; i < 8; i = i + 1) begin
      for (s = 0; s < 4; s = s + 1) begin
        sdp(s, random_split(0));
      end
    end
    settle(300);
    o_first     = -1;
    t0          = o_sdps;
    o_ready_pct = 100;
    settle(300);
    check_drained("egress back to back");
    $display("FIGURE sdp_egress_beats_per_cycle %0.3f (%0d beats in %0d cycles)",
             (o_sdps - t0) * 5.0 / (o_last - o_first + 1), (o_sdps - t0) * 5, o_last - o_first + 1);
    if ((o_sdps - t0) * 5 != o_last - o_first + 1) fail("SDP egress not back to back");

    $display("phase 6: bursts on all streams, o_ready random");
    idle_pct    = 0;
    o_ready_pct = 50;
    for (i = 0; i < 32; i = i + 1) begin
      for (s = 0; s < 4; s = s + 1) begin
        sdp(s, random_split(0));
      end
    end
    settle(2500);
    check_drained("bursts");

    $display("phase 7: back to back on one stream");
    idle_pct    = 0;
    o_ready_pct = 100;
    for (i = 0; i < 32; i = i + 1) begin
      sdp(2, {3'd0, 3'd0, 3'd0, 3'd4});
    end
    settle(300);
    check_drained("one stream");
    o_ready_pct = 50;
    for (i = 0; i < 32; i = i + 1) begin
      sdp(1, (i % 2) ? {3'd0, 3'd0, 3'd2, 3'd2} : {3'd0, 3'd0, 3'd0, 3'd4});
    end
    settle(600);
    check_drained("one stream, o_ready random");

    $display("phase 8: parity and fragment errors");
    idle_pct    = 10;
    // The two header entries hold SDPs of streams 0 and 1, so the oldest
    // SDP of stream 3 is still in its store when an over-long fragment
    // lands in the slot just before it.
    o_ready_pct = 0;
    hb = 32'h8c_41_07_00;
    sdp(0, {3'd0, 3'd0, 3'd0, 3'd4});
    sdp(1, {3'd0, 3'd0, 3'd0, 3'd4});
    settle(50);
    for (i = 0; i < 31; i = i + 1) begin
      sdp(3, random_split(0));
    end
    fragment(3, hb, {4'd0, hb_parity(hb)}, 0, 0, 24, 0, 0);
    fragment(3, hb, {4'd0, hb_parity(hb)}, 3, 1, 32, 0, 0);
    sdp(3, {3'd0, 3'd0, 3'd0, 3'd4});
    settle(200);
    o_ready_pct = 100;
    settle(400);
    check_drained("over-long fragment at a full store");
    o_ready_pct = 70;
    // parity error in the second of two fragments
    for (i = 0; i < 32; i = i + 1) sdp_bytes[i] = $urandom;
    fragment(0, hb, {4'd0, hb_parity(hb)}, 0, 0, 16, 0, 0);
    fragment(0, hb, {4'd0, hb_parity(hb)} ^ 8'h02, 2, 1, 16, 0, 0);
    sdp(0, {3'd0, 3'd0, 3'd0, 3'd4});
    // parity error in a first fragment, the rest is discarded silently
    fragment(1, hb, 8'h10 | {4'd0, hb_parity(hb)}, 0, 0, 8, 0, 0);
    fragment(1, hb, {4'd0, hb_parity(hb)}, 1, 0, 8, 0, 0);
    fragment(1, hb, {4'd0, hb_parity(hb)}, 2, 1, 16, 0, 0);
    sdp(1, {3'd0, 3'd0, 3'd2, 3'd2});
    // missing fragment: offset 2 follows offset 0 of one unit
    fragment(2, hb, {4'd0, hb_parity(hb)}, 0, 0, 8, 0, 0);
    fragment(2, hb, {4'd0, hb_parity(hb)}, 2, 1, 16, 0, 0);
    sdp(2, {3'd1, 3'd1, 3'd1, 3'd1});
    // last flag set early, then an orphan
    fragment(3, hb, {4'd0, hb_parity(hb)}, 0, 1, 24, 0, 0);
    fragment(3, hb, {4'd0, hb_parity(hb)}, 3, 1, 8, 0, 0);
    sdp(3, {3'd0, 3'd0, 3'd3, 3'd1});
    // last flag missing at 32 bytes
    fragment(0, hb, {4'd0, hb_parity(hb)}, 0, 0, 32, 0, 0);
    sdp(0, {3'd0, 3'd0, 3'd1, 3'd3});
    // abandoned SDP: a new offset 0 arrives
    fragment(1, hb, {4'd0, hb_parity(hb)}, 0, 0, 16, 0, 0);
    sdp(1, {3'd0, 3'd0, 3'd0, 3'd4});
    // errored packet, error known on its last word only
    fragment(2, hb, {4'd0, hb_parity(hb)}, 0, 0, 16, 0, 0);
    fragment(2, hb, {4'd0, hb_parity(hb)}, 2, 1, 16, 1, 1);
    sdp(2, {3'd0, 3'd0, 3'd2, 3'd2});
    // single-word fragment that abandons one SDP and fails itself
    fragment(0, hb, {4'd0, hb_parity(hb)}, 0, 0, 16, 0, 0);
    fragment(0, hb, {4'd0, hb_parity(hb)}, 0, 1, 8, 0, 0);
    sdp(0, {3'd0, 3'd0, 3'd0, 3'd4});
    // four such doubles on four streams in a row
    for (s = 0; s < 4; s = s + 1) begin
      fragment(s, hb, {4'd0, hb_parity(hb)}, 0, 0, 8, 0, 0);
    end
    for (s = 0; s < 4; s = s + 1) begin
      fragment(s, hb, {4'd0, hb_parity(hb)}, 0, 0, 8, 1, 0);
    end
    for (s = 0; s < 4; s = s + 1) begin
      sdp(s, random_split(0));
    end
    settle(400);
    check_drained("errors");

    $display("phase 9: mixed traffic");
    idle_pct    = 15;
    v_ready_pct = 80;
    o_ready_pct = 60;
    for (i = 0; i < 400; i = i + 1) begin
      case ($urandom % 4)
        0: video($urandom % 4, 1 + $urandom % 252);
        1: begin
          s = $urandom % 4;
          if (m_stored[s] < 30) begin
            sdp(s, random_split(0));
          end
        end
        2: audio($urandom % 4, 1 + $urandom % 7, ($urandom % 8) == 0, ($urandom % 8) == 0, $urandom % 2);
        default: timestamp($urandom % 4, $urandom, $urandom, ($urandom % 8) == 0);
      endcase
    end
    settle(1500);
    check_drained("mixed traffic");

    if (o_gaps != 0) fail("gap inside an SDP at egress");
    $display("  write FIFO peak fill: %0d of 8", fifo_peak);
    $display("  gaps inside SDPs with o_ready high: %0d", o_gaps);

    if (errors == 0) begin
      $display("PASS strip_sdp_tb");
    end else begin
      $display("FAIL strip_sdp_tb (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL strip_sdp_tb (time-out)");
    $finish;
  end

endmodule
