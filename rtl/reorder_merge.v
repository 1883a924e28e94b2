// Reorder merge

module reorder_merge #(
  // verilator lint_off UNUSEDPARAM
  parameter DESC_DEPTH = 40
  // verilator lint_on UNUSEDPARAM
) (
  input          clk,
  input          rst,
  input          test_en,
  input  [15:0]  cfg_skew_timeout,

  // the base address always equals the lane's read pointer, and next's err is
  // read only after next becomes the head
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]   head_valid,
  input  [83:0]  head_desc,
  input  [2:0]   next_valid,
  input  [83:0]  next_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [23:0]  wr_ptr,
  output [2:0]   head_pop,
  output [23:0]  rd_ptr,

  output [2:0]   mem_re,
  output [20:0]  mem_raddr,
  input  [383:0] mem_rdata,

  output         out_valid,
  output [127:0] out_data,
  output         out_sop,
  output         out_eop,
  output [1:0]   out_type,
  output [1:0]   out_stream,
  output [7:0]   out_len,
  output         out_err,
  input          out_ready,

  output         ev_late,
  output         ev_skip,
  output [7:0]   skip_count
);

  localparam CREDIT = 3'd6;
  localparam BUFN   = 5;
  localparam SW     = 15;

  // lane descriptor fields
  wire [7:0] h_seq  [0:2];
  wire [7:0] h_len  [0:2];
  wire [3:0] h_ts   [0:2];
  wire [4:0] h_need [0:2];
  wire       h_err  [0:2];
  wire [7:0] n_seq  [0:2];
  wire [7:0] n_len  [0:2];
  wire [3:0] n_ts   [0:2];
  wire [4:0] n_need [0:2];
  wire [7:0] wp     [0:2];

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_lane
      assign h_seq[g]  = head_desc[28*g +: 8];
      assign h_ts[g]   = head_desc[28*g + 8 +: 4];
      assign h_len[g]  = head_desc[28*g + 12 +: 8];
      assign h_err[g]  = head_desc[28*g + 27];
      assign h_need[g] = {1'b0, h_len[g][7:4]} + {4'd0, h_len[g][3:0] != 4'd0};
      assign n_seq[g]  = next_desc[28*g +: 8];
      assign n_ts[g]   = next_desc[28*g + 8 +: 4];
      assign n_len[g]  = next_desc[28*g + 12 +: 8];
      assign n_need[g] = {1'b0, n_len[g][7:4]} + {4'd0, n_len[g][3:0] != 4'd0};
      assign wp[g]     = wr_ptr[8*g +: 8];
    end
  endgenerate

  reg        started;
  reg [7:0]  exp_seq;
  reg [7:0]  exp_next;
  reg        cur_v;
  reg [2:0]  cur_lane;
  reg [4:0]  cur_left;
  reg        cur_first;
  reg [3:0]  cur_ts;
  reg [7:0]  cur_len;
  reg [7:0]  rp [0:2];
  reg [2:0]  credit_cnt;

  reg [2:0]  hv_q;
  reg [7:0]  seq_q  [0:2];
  reg [7:0]  dist_q [0:2];
  reg [4:0]  need_q [0:2];
  reg [2:0]  late_q;
  reg [2:0]  wrt_q;
  reg [2:0]  popped_q;
  reg        echg_q;
  reg [15:0] tmo_cnt;
  reg        tmo_q;

  // read issue: one word of the current packet once it is written
  wire [2:0] avail;
  assign avail[0] = rp[0] != wp[0];
  assign avail[1] = rp[1] != wp[1];
  assign avail[2] = rp[2] != wp[2];

  wire issue  = cur_v & |(cur_lane & avail) & (credit_cnt != CREDIT);
  wire last   = (cur_left == 5'd1);
  wire finish = issue & last;

  // next packet: while waiting a head equal to E, on the last word of the
  // current packet a head, or the current lane's next, equal to E+1
  reg  [2:0] match_e;
  reg  [2:0] match_e1;
  always_comb begin
    for (int l = 0; l < 3; l = l + 1) begin
      match_e[l]  = started & head_valid[l] & (h_seq[l] == exp_seq);
      match_e1[l] = cur_lane[l] ? (next_valid[l] & (n_seq[l] == exp_next))
                                : (started & head_valid[l] & (h_seq[l] == exp_next));
    end
  end

  wire [2:0] cand = cur_v ? match_e1 : match_e;
  wire [2:0] sel  = {cand[2] & ~cand[1] & ~cand[0], cand[1] & ~cand[0], cand[0]};
  wire       load = cur_v ? finish : |match_e;

  // fields of the selected descriptor
  reg [3:0] sel_ts;
  reg [7:0] sel_len;
  reg [4:0] sel_need;
  always_comb begin
    sel_ts   = 4'd0;
    sel_len  = 8'd0;
    sel_need = 5'd0;
    for (int l = 0; l < 3; l = l + 1) begin
      if (sel[l] & cur_v & cur_lane[l]) begin
        sel_ts   = sel_ts | n_ts[l];
        sel_len  = sel_len | n_len[l];
        sel_need = sel_need | n_need[l];
      end else if (sel[l]) begin
        sel_ts   = sel_ts | h_ts[l];
        sel_len  = sel_len | h_len[l];
        sel_need = sel_need | h_need[l];
      end
    end
  end

  // late discard from last cycle's flags, one lane per cycle; a lane popped in
  // the last cycle is skipped because its flags describe the old head
  wire [2:0] disc_ok = {3{started}} & late_q & wrt_q & ~popped_q & head_valid & ~({3{cur_v}} & cur_lane);
  wire [2:0] disc    = {disc_ok[2] & ~disc_ok[1] & ~disc_ok[0], disc_ok[1] & ~disc_ok[0], disc_ok[0]};
  wire [2:0] pop     = ({3{finish}} & cur_lane) | disc;

  // jump and startup from last cycle's view, taken only while that view holds
  wire stable  = (head_valid == hv_q) & ~|popped_q & ~echg_q;
  wire waiting = ~cur_v & ~|match_e;
  wire go_view = stable & |hv_q & (&hv_q | tmo_q);
  wire jump    = started & waiting & ~|late_q & go_view;
  wire boot    = ~started & go_view;

  wire le01 = dist_q[0] <= dist_q[1];
  wire le02 = dist_q[0] <= dist_q[2];
  wire le12 = dist_q[1] <= dist_q[2];
  wire [2:0] tgt;
  assign tgt[0] = hv_q[0] & (~hv_q[1] | le01) & (~hv_q[2] | le02);
  assign tgt[1] = hv_q[1] & ~tgt[0] & (~hv_q[2] | le12);
  assign tgt[2] = hv_q[2] & ~tgt[0] & ~tgt[1];
  wire [7:0] tgt_seq  = ({8{tgt[0]}} & seq_q[0]) | ({8{tgt[1]}} & seq_q[1]) | ({8{tgt[2]}} & seq_q[2]);
  wire [7:0] tgt_dist = ({8{tgt[0]}} & dist_q[0]) | ({8{tgt[1]}} & dist_q[1]) | ({8{tgt[2]}} & dist_q[2]);

  // distance of each head from E, or before startup from the first head,
  // offset by half the space so that the oldest head is the smallest
  wire [7:0] first_seq = head_valid[0] ? h_seq[0] : (head_valid[1] ? h_seq[1] : h_seq[2]);
  wire [7:0] dref      = started ? exp_seq : first_seq;
  wire [7:0] dist_n [0:2];
  wire [7:0] avail_n [0:2];
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_dist
      assign dist_n[g]  = h_seq[g] - dref;
      assign avail_n[g] = wp[g] - rp[g];
    end
  endgenerate

  // current packet and expected number
  always_ff @(posedge clk) begin
    if (rst) begin
      started   <= 1'b0;
      exp_seq   <= 8'd0;
      exp_next  <= 8'd1;
      cur_v     <= 1'b0;
      cur_lane  <= 3'd0;
      cur_left  <= 5'd0;
      cur_first <= 1'b0;
    end else begin
      if (finish) begin
        exp_seq  <= exp_next;
        exp_next <= exp_next + 8'd1;
      end else if (jump | boot) begin
        exp_seq  <= tgt_seq;
        exp_next <= tgt_seq + 8'd1;
      end
      if (boot)
        started <= 1'b1;

      if (load) begin
        cur_v     <= |cand;
        cur_lane  <= sel;
        cur_left  <= sel_need;
        cur_first <= 1'b1;
      end else if (issue) begin
        cur_left  <= cur_left - 5'd1;
        cur_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_ts  <= sel_ts;
      cur_len <= sel_len;
    end
  end

  // read pointers, one word freed per read, a whole packet per discard
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l = l + 1) begin
      if (rst)
        rp[l] <= 8'd0;
      else if (issue & cur_lane[l])
        rp[l] <= rp[l] + 8'd1;
      else if (disc[l])
        rp[l] <= rp[l] + {3'd0, need_q[l]};
    end
  end

  // slow path registers
  wire tmo_clear = cur_v | ~|head_valid | |match_e | jump | boot;

  always_ff @(posedge clk) begin
    if (rst) begin
      hv_q     <= 3'd0;
      late_q   <= 3'd0;
      wrt_q    <= 3'd0;
      popped_q <= 3'd0;
      echg_q   <= 1'b0;
      tmo_cnt  <= 16'd0;
      tmo_q    <= 1'b0;
    end else begin
      hv_q     <= head_valid;
      popped_q <= pop;
      echg_q   <= finish | jump | boot;
      for (int l = 0; l < 3; l = l + 1) begin
        late_q[l] <= started & head_valid[l] & dist_n[l][7];
        wrt_q[l]  <= head_valid[l] & (avail_n[l] >= {3'd0, h_need[l]});
      end
      if (tmo_clear)
        tmo_cnt <= 16'd0;
      else if (tmo_cnt != 16'hffff)
        tmo_cnt <= tmo_cnt + 16'd1;
      tmo_q    <= tmo_cnt >= cfg_skew_timeout;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l = l + 1) begin
      seq_q[l]  <= h_seq[l];
      dist_q[l] <= started ? dist_n[l] : {~dist_n[l][7], dist_n[l][6:0]};
      need_q[l] <= h_need[l];
    end
  end

  // counter events
  reg       ev_late_q;
  reg       ev_skip_q;
  reg [7:0] skip_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_late_q <= 1'b0;
      ev_skip_q <= 1'b0;
      skip_q    <= 8'd0;
    end else begin
      ev_late_q <= |disc;
      ev_skip_q <= jump;
      if (jump)
        skip_q <= tgt_dist;
    end
  end

  // read address register and the side data that follows the 3-cycle read
  reg [2:0]    re_q;
  reg [6:0]    raddr_q [0:2];
  reg [3:0]    pipe_v;
  reg [2:0]    pipe_lane [1:4];
  reg [SW-1:0] pipe_side [1:4];

  wire cur_err = |(cur_lane & {h_err[2], h_err[1], h_err[0]});
  wire [SW-1:0] side_now = {cur_first, last, cur_err, cur_ts, cur_len};

  always_ff @(posedge clk) begin
    if (rst) begin
      re_q   <= 3'd0;
      pipe_v <= 4'd0;
    end else begin
      re_q   <= {3{issue}} & cur_lane;
      pipe_v <= {pipe_v[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l = l + 1) begin
      if (issue & cur_lane[l])
        raddr_q[l] <= rp[l][6:0];
    end
    if (issue) begin
      pipe_lane[1] <= cur_lane;
      pipe_side[1] <= side_now;
    end
    for (int s = 2; s <= 4; s = s + 1) begin
      if (pipe_v[s-2]) begin
        pipe_lane[s] <= pipe_lane[s-1];
        pipe_side[s] <= pipe_side[s-1];
      end
    end
  end

  // output register ahead of a five-entry buffer; the credit counts both and
  // the reads in flight, so returning data always has a place
  localparam EW = 128 + SW;

  wire          in_v    = pipe_v[3];
  wire [127:0]  in_data = ({128{pipe_lane[4][0]}} & mem_rdata[127:0])
                        | ({128{pipe_lane[4][1]}} & mem_rdata[255:128])
                        | ({128{pipe_lane[4][2]}} & mem_rdata[383:256]);
  wire [EW-1:0] in_word = {pipe_side[4], in_data};

  reg           out_v;
  reg  [EW-1:0] out_q;
  wire [EW*BUFN-1:0] buf_q;
  reg  [BUFN-1:0] buf_wr;
  reg  [BUFN-1:0] buf_rd;
  reg  [2:0]    buf_cnt;

  wire out_pop  = out_v & out_ready;
  wire out_load = ~out_v | out_pop;
  wire buf_any  = (buf_cnt != 3'd0);
  wire buf_take = out_load & buf_any;
  wire bypass   = in_v & out_load & ~buf_any;
  wire buf_put  = in_v & ~bypass;

  reg [EW-1:0] buf_head;
  always_comb begin
    buf_head = {EW{1'b0}};
    for (int b = 0; b < BUFN; b = b + 1)
      buf_head = buf_head | (buf_q[EW*b +: EW] & {EW{buf_rd[b]}});
  end

  // each returning word is written at the write pointer and kept only if not bypassed
  generate
    for (g = 0; g < BUFN; g = g + 1) begin : g_buf
      wire          gclk;
      reg  [EW-1:0] entry_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (in_v & buf_wr[g]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        entry_q <= in_word;
      end

      assign buf_q[EW*g +: EW] = entry_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      out_v      <= 1'b0;
      buf_wr     <= {{(BUFN-1){1'b0}}, 1'b1};
      buf_rd     <= {{(BUFN-1){1'b0}}, 1'b1};
      buf_cnt    <= 3'd0;
      credit_cnt <= 3'd0;
    end else begin
      if (out_load)
        out_v <= buf_any | in_v;
      if (buf_put)
        buf_wr <= {buf_wr[BUFN-2:0], buf_wr[BUFN-1]};
      if (buf_take)
        buf_rd <= {buf_rd[BUFN-2:0], buf_rd[BUFN-1]};
      if (buf_put & ~buf_take)
        buf_cnt <= buf_cnt + 3'd1;
      else if (buf_take & ~buf_put)
        buf_cnt <= buf_cnt - 3'd1;
      if (issue & ~out_pop)
        credit_cnt <= credit_cnt + 3'd1;
      else if (out_pop & ~issue)
        credit_cnt <= credit_cnt - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_take)
      out_q <= buf_head;
    else if (bypass)
      out_q <= in_word;
  end

  assign head_pop   = pop;
  assign rd_ptr     = {rp[2], rp[1], rp[0]};
  assign mem_re     = re_q;
  assign mem_raddr  = {raddr_q[2], raddr_q[1], raddr_q[0]};
  assign out_valid  = out_v;
  assign out_data   = out_q[127:0];
  assign out_len    = out_q[135:128];
  assign out_type   = out_q[137:136];
  assign out_stream = out_q[139:138];
  assign out_err    = out_q[140];
  assign out_eop    = out_q[141];
  assign out_sop    = out_q[142];
  assign ev_late    = ev_late_q;
  assign ev_skip    = ev_skip_q;
  assign skip_count = skip_q;

endmodule
