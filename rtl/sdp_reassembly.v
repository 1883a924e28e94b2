// SDP reassembly

module sdp_reassembly (
  input              clk,
  input              rst,
  input              test_en,

  // from strip_align
  // keep[0] is always set and the reserved sub-header bits are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input              in_valid,
  output             in_ready,
  input  [127:0]     in_data,
  input  [1:0]       in_keep,
  input              in_sop,
  input              in_eop,
  input  [1:0]       in_stream,
  input              in_err,
  input  [63:0]      in_subhdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // SDP stores, one per stream
  output [3:0]       st_req,
  output [3:0]       st_we,
  output [4*7-1:0]   st_addr,
  output [4*64-1:0]  st_wdata,
  input  [4*64-1:0]  st_rdata,

  // to the SDP egress register
  output             o_valid,
  input              o_ready,
  output [63:0]      o_data,
  output             o_sop,
  output             o_eop,
  output [1:0]       o_id,

  // counter events
  output             ev_parity,
  output             ev_frag,
  output             ev_full
);

  localparam FIFO_LIMIT = 4'd8;
  localparam DQ_DEPTH   = 3'd5;

  // input register
  reg         ready_q;
  reg         w_valid_q;
  reg [127:0] w_data_q;
  reg         w_pair_q;
  reg         w_sop_q;
  reg         w_eop_q;
  reg [1:0]   w_stream_q;
  reg [3:0]   w_sel_q;
  reg         w_err_q;
  reg [31:0]  w_hb_q;
  reg         w_parity_ok_q;
  reg         w_start_q;
  reg [1:0]   w_offset_q;
  reg         w_last_q;

  wire take = in_valid & ready_q;

  // check PB while the word enters, off the fragment decision path
  wire [3:0] in_parity = {^in_subhdr[31:24], ^in_subhdr[23:16], ^in_subhdr[15:8], ^in_subhdr[7:0]};

  always @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= take;
    end
  end

  always @(posedge clk) begin
    w_data_q      <= in_data;
    w_pair_q      <= in_keep[1];
    w_sop_q       <= in_sop;
    w_eop_q       <= in_eop;
    w_stream_q    <= in_stream;
    w_sel_q       <= 4'd1 << in_stream;
    w_err_q       <= in_err;
    w_hb_q        <= in_subhdr[31:0];
    w_parity_ok_q <= in_subhdr[39:32] == {4'd0, in_parity};
    w_start_q     <= in_subhdr[41:40] == 2'd0;
    w_offset_q    <= in_subhdr[41:40];
    w_last_q      <= in_subhdr[47];
  end

  // per-stream state, gathered from the stream blocks below
  wire [3:0]  active;
  wire [7:0]  next_offset;
  wire [3:0]  discard;
  wire [3:0]  full;
  wire [19:0] wr_slot;
  wire [19:0] rd_slot;
  wire [3:0]  has_sdp;
  wire [3:0]  wr_odd;
  wire [3:0]  nonempty;
  wire [3:0]  room;

  // select the state of the word's stream, one-hot from the input register
  wire [1:0] ws = w_stream_q;

  wire       st_active  = |(w_sel_q & active);
  wire       st_discard = |(w_sel_q & discard);
  wire       st_full    = |(w_sel_q & full);
  wire       swap       = |(w_sel_q & wr_odd);

  wire [1:0] st_next = ({2{w_sel_q[0]}} & next_offset[1:0]) | ({2{w_sel_q[1]}} & next_offset[3:2]) |
                       ({2{w_sel_q[2]}} & next_offset[5:4]) | ({2{w_sel_q[3]}} & next_offset[7:6]);
  wire [4:0] st_slot = ({5{w_sel_q[0]}} & wr_slot[4:0])   | ({5{w_sel_q[1]}} & wr_slot[9:5]) |
                       ({5{w_sel_q[2]}} & wr_slot[14:10]) | ({5{w_sel_q[3]}} & wr_slot[19:15]);

  // check the fragment at its first word
  wire parity_ok  = w_parity_ok_q;
  wire start      = w_start_q;
  wire follow     = st_active & ~start & (w_offset_q == st_next);
  wire fits       = start | follow;
  wire sop_word   = w_valid_q & w_sop_q;
  wire abandon    = sop_word & start & st_active;
  wire orphan     = sop_word & ~fits & ~st_discard;
  wire bad_parity = sop_word & fits & ~parity_ok;
  wire no_room    = sop_word & fits & parity_ok & start & st_full;
  wire sop_keep   = fits & parity_ok & ~(start & st_full);

  // fragment in progress
  reg       frag_keep_q;
  reg [2:0] frag_beat_q;
  reg       frag_last_q;

  wire       keep_now = w_sop_q ? sop_keep : frag_keep_q;
  wire [2:0] beat_lo  = w_sop_q ? {1'b0, w_offset_q} : frag_beat_q;
  wire [1:0] beat_hi  = beat_lo[1:0] + 2'd1;
  wire       last_now = w_sop_q ? w_last_q : frag_last_q;
  wire [2:0] total    = beat_lo + (w_pair_q ? 3'd2 : 3'd1);

  always @(posedge clk) begin
    if (rst) begin
      frag_keep_q <= 1'b0;
      frag_beat_q <= 3'd0;
      frag_last_q <= 1'b0;
    end else if (w_valid_q) begin
      frag_keep_q <= keep_now;
      frag_beat_q <= total;
      frag_last_q <= last_now;
    end
  end

  // An over-long fragment wraps its beats inside its own slot, which is
  // dropped at the eop, so no beat limit is needed.
  wire kept     = w_valid_q & keep_now;
  wire end_word = kept & w_eop_q;
  wire end_ok   = ~w_err_q & (last_now ? (total == 3'd4) : ~total[2]);
  wire commit   = end_word & end_ok & last_now;
  wire end_bad  = end_word & ~end_ok;

  wire [1:0] push_units = kept ? (w_pair_q ? 2'd2 : 2'd1) : 2'd0;

  // stage the units by entry parity of the target FIFO
  reg [66:0] even_q;
  reg [66:0] odd_q;

  wire [66:0] unit_lo = {commit & ~w_pair_q, beat_lo[1:0], w_data_q[63:0]};
  wire [66:0] unit_hi = {commit & w_pair_q, beat_hi, w_data_q[127:64]};

  always @(posedge clk) begin
    even_q <= swap ? unit_hi : unit_lo;
    odd_q  <= swap ? unit_lo : unit_hi;
  end

  // header bytes of a starting SDP
  wire        hdr_we = sop_word & sop_keep & start;
  wire [31:0] hdr_rdata;

  reg  [1:0]  fetch_stream_q;
  reg  [4:0]  fetch_slot_q;

  sdp_hdr_array u_hdr (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .we      (hdr_we),
    .waddr   ({ws, st_slot}),
    .wdata   (w_hb_q),
    .raddr   ({fetch_stream_q, fetch_slot_q}),
    .rdata   (hdr_rdata)
  );

  // count fragment drops, at most two in one cycle
  reg [2:0] backlog_q;
  reg       ev_frag_q;
  reg       ev_parity_q;
  reg       ev_full_q;

  wire [2:0] frag_events = {2'd0, abandon | orphan} + {2'd0, end_bad};
  wire [2:0] frag_sum    = backlog_q + frag_events;
  wire       frag_emit   = frag_sum != 3'd0;

  always @(posedge clk) begin
    if (rst) begin
      backlog_q   <= 3'd0;
      ev_frag_q   <= 1'b0;
      ev_parity_q <= 1'b0;
      ev_full_q   <= 1'b0;
    end else begin
      backlog_q   <= frag_sum - {2'd0, frag_emit};
      ev_frag_q   <= frag_emit;
      ev_parity_q <= bad_parity;
      ev_full_q   <= no_room;
    end
  end

  // egress fetch and send state
  reg        fetch_busy_q;
  reg [1:0]  fetch_beat_q;
  reg [1:0]  rr_q;
  reg [1:0]  info_cnt_q;
  reg [2:0]  dq_res_q;
  reg [2:0]  dq_cnt_q;

  wire rd_issue   = fetch_busy_q & ~nonempty[fetch_stream_q] & (dq_res_q != DQ_DEPTH);
  wire fetch_done = rd_issue & (fetch_beat_q == 2'd3);

  // pick round-robin after the stream served last
  wire [1:0] cand1 = rr_q + 2'd1;
  wire [1:0] cand2 = rr_q + 2'd2;
  wire [1:0] cand3 = rr_q + 2'd3;
  reg  [1:0] pick_stream;

  always @(*) begin
    if (has_sdp[cand1]) begin
      pick_stream = cand1;
    end else if (has_sdp[cand2]) begin
      pick_stream = cand2;
    end else if (has_sdp[cand3]) begin
      pick_stream = cand3;
    end else begin
      pick_stream = rr_q;
    end
  end

  wire pick = (|has_sdp) & (~fetch_busy_q | fetch_done) & ~info_cnt_q[1];

  // A slot is freed when its header beat leaves, so a full store holds
  // exactly 32 SDPs not yet sent.
  wire       hdr_fire;
  wire [1:0] head_id;

  // stream blocks
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_stream
      reg       active_q;
      reg       discard_q;
      reg [1:0] next_q;
      reg [4:0] wr_slot_q;
      reg [4:0] fifo_slot_q;
      reg [5:0] ready_cnt_q;
      reg [4:0] rd_slot_q;

      wire [66:0] head;
      wire [3:0]  fill;

      wire mine       = w_sel_q[j];
      wire picked     = pick & (pick_stream == j);
      wire freed      = hdr_fire & (head_id == j);
      wire commit_pop = nonempty[j] & head[66];

      // assembly state, updated at a fragment's end or at its drop
      always @(posedge clk) begin
        if (rst) begin
          active_q  <= 1'b0;
          discard_q <= 1'b0;
          next_q    <= 2'd0;
        end else if (mine) begin
          if (end_word) begin
            active_q  <= end_ok & ~last_now;
            discard_q <= ~end_ok & ~last_now;
            next_q    <= total[1:0];
          end else if (sop_word & ~sop_keep) begin
            active_q  <= 1'b0;
            discard_q <= ~w_last_q;
          end
        end
      end

      // Commit and pick reach their counters one cycle late to keep them off
      // the decision paths. The header slot adds the pending commit. The next
      // pick comes four cycles after the last at the earliest.
      reg commit_q;
      reg picked_q;

      always @(posedge clk) begin
        if (rst) begin
          commit_q <= 1'b0;
          picked_q <= 1'b0;
        end else begin
          commit_q <= commit & mine;
          picked_q <= picked;
        end
      end

      // count slots held by complete SDPs
      // Each counter selects on its latest input (freed, commit_pop) last,
      // so that input passes one multiplexer only. Full is registered for
      // the fragment check, so it takes the commit being decided now.
      reg  [5:0] alloc_q;
      reg        full_q;

      wire [5:0] alloc_kept  = commit_q ? alloc_q + 6'd1 : alloc_q;
      wire [5:0] alloc_freed = commit_q ? alloc_q : alloc_q - 6'd1;
      wire [5:0] alloc_next  = freed ? alloc_freed : alloc_kept;

      always @(posedge clk) begin
        if (rst) begin
          alloc_q <= 6'd0;
          full_q  <= 1'b0;
        end else begin
          alloc_q <= alloc_next;
          full_q  <= alloc_next[5] | ((&alloc_next[4:0]) & commit & mine);
        end
      end

      // count committed SDPs not yet picked
      wire [5:0] ready_kept = picked_q ? ready_cnt_q - 6'd1 : ready_cnt_q;
      wire [5:0] ready_pop  = picked_q ? ready_cnt_q : ready_cnt_q + 6'd1;

      always @(posedge clk) begin
        if (rst) begin
          ready_cnt_q <= 6'd0;
        end else begin
          ready_cnt_q <= commit_pop ? ready_pop : ready_kept;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          wr_slot_q   <= 5'd0;
          fifo_slot_q <= 5'd0;
          rd_slot_q   <= 5'd0;
        end else begin
          if (commit_q) begin
            wr_slot_q <= wr_slot_q + 5'd1;
          end
          if (commit_pop) begin
            fifo_slot_q <= fifo_slot_q + 5'd1;
          end
          if (picked_q) begin
            rd_slot_q <= rd_slot_q + 5'd1;
          end
        end
      end

      sdp_wfifo u_fifo (
        .clk       (clk),
        .rst       (rst),
        .test_en   (test_en),
        .push      (mine ? push_units : 2'd0),
        .wr_odd    (wr_odd[j]),
        .even_unit (even_q),
        .odd_unit  (odd_q),
        .nonempty  (nonempty[j]),
        .head      (head),
        .fill      (fill)
      );

      // reserve room for the word in the input register and the one taken now
      wire [3:0] held_units = (w_valid_q & mine) ? (w_pair_q ? 4'd2 : 4'd1) : 4'd0;
      wire [3:0] new_units  = (take & (in_stream == j)) ? (in_keep[1] ? 4'd2 : 4'd1) : 4'd0;
      wire [3:0] reserve    = fill + held_units + new_units;

      assign room[j] = reserve <= FIFO_LIMIT;

      // store port, writes first
      assign st_we[j]             = nonempty[j];
      assign st_req[j]            = nonempty[j] | (rd_issue & (fetch_stream_q == j));
      assign st_addr[7*j +: 7]    = nonempty[j] ? {fifo_slot_q, head[65:64]} : {fetch_slot_q, fetch_beat_q};
      assign st_wdata[64*j +: 64] = head[63:0];

      assign active[j]             = active_q;
      assign discard[j]            = discard_q;
      assign next_offset[2*j +: 2] = next_q;
      assign full[j]               = full_q;
      assign wr_slot[5*j +: 5]     = wr_slot_q + {4'd0, commit_q};
      assign rd_slot[5*j +: 5]     = rd_slot_q;
      assign has_sdp[j]            = ready_cnt_q != 6'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &room;
    end
  end

  // fetch one SDP: header from the array, four beats from the store
  always @(posedge clk) begin
    if (rst) begin
      fetch_busy_q   <= 1'b0;
      fetch_beat_q   <= 2'd0;
      fetch_stream_q <= 2'd0;
      fetch_slot_q   <= 5'd0;
      rr_q           <= 2'd0;
    end else if (pick) begin
      fetch_busy_q   <= 1'b1;
      fetch_beat_q   <= 2'd0;
      fetch_stream_q <= pick_stream;
      fetch_slot_q   <= rd_slot[5*pick_stream +: 5];
      rr_q           <= pick_stream;
    end else if (rd_issue) begin
      fetch_beat_q   <= fetch_beat_q + 2'd1;
      fetch_busy_q   <= ~fetch_done;
    end
  end

  // track reads through the three-cycle store latency
  reg [2:0] rd_valid_q;
  reg [5:0] rd_stream_q;

  always @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 3'd0;
    end else begin
      rd_valid_q <= {rd_valid_q[1:0], rd_issue};
    end
  end

  always @(posedge clk) begin
    rd_stream_q <= {rd_stream_q[3:0], fetch_stream_q};
  end

  // data beat queue
  reg  [2:0] dq_wp_q;
  reg  [2:0] dq_rp_q;
  reg  [4:0] dq_en_q;
  reg  [2:0] send_beat_q;
  wire       o_fire;

  wire       send_hdr   = send_beat_q == 3'd0;
  wire       dq_push    = rd_valid_q[2];
  wire       dq_pop     = o_fire & ~send_hdr;
  wire [2:0] dq_wp_inc  = (dq_wp_q == DQ_DEPTH - 3'd1) ? 3'd0 : dq_wp_q + 3'd1;
  wire [2:0] dq_rp_inc  = (dq_rp_q == DQ_DEPTH - 3'd1) ? 3'd0 : dq_rp_q + 3'd1;
  wire [2:0] dq_wp_next = dq_push ? dq_wp_inc : dq_wp_q;

  always @(posedge clk) begin
    if (rst) begin
      dq_wp_q  <= 3'd0;
      dq_rp_q  <= 3'd0;
      dq_cnt_q <= 3'd0;
      dq_res_q <= 3'd0;
      dq_en_q  <= 5'd0;
    end else begin
      dq_wp_q  <= dq_wp_next;
      dq_rp_q  <= dq_pop ? dq_rp_inc : dq_rp_q;
      dq_cnt_q <= dq_cnt_q + {2'd0, dq_push} - {2'd0, dq_pop};
      dq_res_q <= dq_res_q + {2'd0, rd_issue} - {2'd0, dq_pop};
      dq_en_q  <= {4'd0, rd_valid_q[1]} << dq_wp_next;
    end
  end

  wire [63:0]    rdata_sel = st_rdata[64*rd_stream_q[5:4] +: 64];
  wire [64*5-1:0] dq_entries;

  genvar d;
  generate
    for (d = 0; d < 5; d = d + 1) begin : g_dq
      wire       gclk;
      reg [63:0] beat_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (dq_en_q[d]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        beat_q <= rdata_sel;
      end

      assign dq_entries[64*d +: 64] = beat_q;
    end
  endgenerate

  // header queue, two SDPs: the next to send and the one being fetched
  reg        info_wp_q;
  reg        info_rp_q;
  reg [3:0]  info_id_q;
  reg [1:0]  hdr_en_q;
  reg [1:0]  send_id_q;

  assign hdr_fire = o_fire & send_hdr;

  always @(posedge clk) begin
    if (rst) begin
      info_wp_q  <= 1'b0;
      info_rp_q  <= 1'b0;
      info_cnt_q <= 2'd0;
      hdr_en_q   <= 2'd0;
    end else begin
      info_wp_q  <= info_wp_q ^ pick;
      info_rp_q  <= info_rp_q ^ hdr_fire;
      info_cnt_q <= info_cnt_q + {1'b0, pick} - {1'b0, hdr_fire};
      hdr_en_q   <= {1'b0, pick} << info_wp_q;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      info_id_q <= 4'd0;
    end else if (pick & ~info_wp_q) begin
      info_id_q[1:0] <= pick_stream;
    end else if (pick & info_wp_q) begin
      info_id_q[3:2] <= pick_stream;
    end
  end

  wire [32*2-1:0] info_hdr;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_info
      wire       gclk;
      reg [31:0] hdr_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (hdr_en_q[h]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        hdr_q <= hdr_rdata;
      end

      assign info_hdr[32*h +: 32] = hdr_q;
    end
  endgenerate

  // send one header beat, then four data beats
  wire [31:0] head_hdr  = info_hdr[32*info_rp_q +: 32];
  wire        hdr_ready = info_cnt_q[1] | (info_cnt_q[0] & ~fetch_busy_q);

  assign head_id = info_id_q[2*info_rp_q +: 2];

  // regenerate PB here, off the header array read path
  wire [3:0] head_par = {^head_hdr[31:24], ^head_hdr[23:16], ^head_hdr[15:8], ^head_hdr[7:0]};

  assign o_valid = send_hdr ? hdr_ready : (dq_cnt_q != 3'd0);
  assign o_fire  = o_valid & o_ready;

  always @(posedge clk) begin
    if (rst) begin
      send_beat_q <= 3'd0;
    end else if (o_fire) begin
      send_beat_q <= (send_beat_q == 3'd4) ? 3'd0 : send_beat_q + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      send_id_q <= 2'd0;
    end else if (hdr_fire) begin
      send_id_q <= head_id;
    end
  end

  assign o_data = send_hdr ? {28'd0, head_par, head_hdr} : dq_entries[64*dq_rp_q +: 64];
  assign o_sop  = send_hdr;
  assign o_eop  = send_beat_q == 3'd4;
  assign o_id   = send_hdr ? head_id : send_id_q;

  assign in_ready  = ready_q;
  assign ev_parity = ev_parity_q;
  assign ev_frag   = ev_frag_q;
  assign ev_full   = ev_full_q;

endmodule
