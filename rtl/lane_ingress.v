// Lane ingress

module lane_ingress #(
  // verilator lint_off UNUSEDPARAM
  parameter LANE       = 0,
  // verilator lint_on UNUSEDPARAM
  parameter DESC_DEPTH = 40
) (
  input          clk,
  input          rst,
  input          test_en,

  input          in_valid,
  input          in_sop,
  input          in_eop,
  input  [31:0]  in_data,

  input          cfg_open,
  input  [7:0]   cfg_hop_id,
  input  [3:0]   cfg_stream_en,
  input  [7:0]   cfg_gap_limit,

  output         mem_we,
  output [6:0]   mem_waddr,
  output [127:0] mem_wdata,
  output [7:0]   wr_ptr,
  input  [7:0]   rd_ptr,

  output         head_valid,
  output [27:0]  head_desc,
  output         next_valid,
  output [27:0]  next_desc,
  input          head_pop,

  output         ev_hdr_err,
  output         ev_drop,
  output         ev_discard,
  output         ev_trunc,
  output         ev_overlen
);

  localparam [2:0] ST_IDLE = 3'd0;
  localparam [2:0] ST_HDR1 = 3'd1;
  localparam [2:0] ST_BODY = 3'd2;
  localparam [2:0] ST_TAIL = 3'd3;
  localparam [2:0] ST_SKIP = 3'd4;

  localparam CW = $clog2(DESC_DEPTH + 1);
  localparam [CW-1:0] DESC_MAX = DESC_DEPTH[CW-1:0];

  // CRC-8, polynomial 0x07, MSB first
  function [7:0] crc8 (input [23:0] bits);
    reg [7:0] c;
    integer n;
    begin
      c = 8'h00;
      for (n = 23; n >= 0; n = n - 1)
        c = {c[6:0], 1'b0} ^ ((c[7] ^ bits[n]) ? 8'h07 : 8'h00);
      crc8 = c;
    end
  endfunction

  // input register
  reg        in_v;
  reg        in_s;
  reg        in_e;
  reg [31:0] in_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_v <= 1'b0;
      in_s <= 1'b0;
      in_e <= 1'b0;
    end else begin
      in_v <= in_valid;
      in_s <= in_sop;
      in_e <= in_eop;
    end
  end

  always_ff @(posedge clk) begin
    in_d <= in_data;
  end

  reg  [2:0]  st;
  reg  [7:0]  gap_cnt;
  reg         hdr_ok_q;
  reg  [7:0]  len_q;
  reg  [4:0]  need_q;
  reg  [5:0]  lwords_q;
  reg  [3:0]  lenok_q;
  reg  [5:0]  lw_left;
  reg  [1:0]  slot;
  reg  [95:0] gbuf;
  reg         ovl_done;
  reg  [7:0]  data_ptr;
  reg  [7:0]  alloc_ptr;
  reg  [7:0]  free_q;
  reg  [CW-1:0] desc_used;
  reg         desc_ok_q;
  reg         pad_a_v;
  reg  [7:0]  pad_a_ptr;
  reg  [7:0]  pad_a_end;
  reg         pad_b_v;
  reg  [7:0]  pad_b_ptr;
  reg  [7:0]  pad_b_end;
  reg         pad_new_v;
  reg  [7:0]  pad_new_start;
  reg  [7:0]  pad_new_end;

  wire sop     = in_v & in_s;
  wire gap_hit = ~in_v & (st != ST_IDLE) & (gap_cnt == cfg_gap_limit);

  // A region in the new register counts as pending. Slot b only fills behind
  // slot a, so two are pending when a is held together with b or the new one.
  wire pad_two = pad_a_v & (pad_b_v | pad_new_v);

  // header word 0
  wire [7:0] len0   = in_d[23:16];
  wire       w0_ok  = (crc8(in_d[31:8]) == in_d[7:0]) & (in_d[31:24] == cfg_hop_id)
                    & (in_d[15:12] == 4'h1) & (in_d[11:8] == 4'h0);
  wire       vid_ok = (len0 != 8'd0) & (len0 <= 8'd252);
  wire       sdp_ok = (len0[2:0] == 3'd0) & (len0[7:6] == 2'd0) & (len0[5:3] >= 3'd2) & (len0[5:3] <= 3'd5);
  wire       aud_ok = (len0[4:0] == 5'b00100) & (len0[7:5] != 3'd0);
  wire       ts_ok  = (len0 == 8'd8);
  wire       start  = sop & cfg_open;

  // header word 1 and the accept decision
  wire [1:0] type1  = in_d[23:22];
  wire [1:0] strm1  = in_d[21:20];
  wire       w1     = (st == ST_HDR1) & in_v & ~in_s;
  wire       good   = hdr_ok_q & (in_d[19:0] == 20'd0) & cfg_stream_en[strm1] & lenok_q[type1];
  wire       room   = desc_ok_q & ({3'd0, need_q} <= free_q) & ~pad_two;
  wire       accept = w1 & good & room;
  wire       drop   = w1 & good & ~room;
  wire       acc_eop = accept & in_e;

  // header errors: a failed check, a header cut short, or a sop word with eop
  wire       hdr_bad   = w1 & ~good;
  wire       hdr_short = (st == ST_HDR1) & (sop | gap_hit);
  wire       hdr_one   = start & in_e;

  // payload words of an accepted packet
  wire body      = (st == ST_BODY);
  wire body_word = body & in_v & ~in_s;
  wire last      = (lw_left == 6'd1);
  wire early_eop = body_word & in_e & ~last;
  wire close     = body & (sop | gap_hit);
  wire trunc     = early_eop | close;
  wire wr_now    = (body_word & ((slot == 2'd3) | last | in_e)) | (close & (slot != 2'd0));

  // assemble the word: this lane word in its slot, earlier slots from the gather
  // buffer, later slots zero so that a truncated word is padded
  wire        take0 = body_word & (slot == 2'd0);
  wire        take1 = body_word & (slot == 2'd1);
  wire        take2 = body_word & (slot == 2'd2);
  wire        take3 = body_word & (slot == 2'd3);
  wire [31:0] slot0 = take0 ? in_d : ((slot > 2'd0) ? gbuf[31:0] : 32'd0);
  wire [31:0] slot1 = take1 ? in_d : ((slot > 2'd1) ? gbuf[63:32] : 32'd0);
  wire [31:0] slot2 = take2 ? in_d : ((slot > 2'd2) ? gbuf[95:64] : 32'd0);
  wire [31:0] slot3 = take3 ? in_d : 32'd0;
  wire [127:0] word_data = {slot3, slot2, slot1, slot0};

  // pad region of a truncated packet, written when the port is free
  wire [7:0] data_inc   = data_ptr + 8'd1;
  wire [7:0] data_next  = wr_now ? data_inc : data_ptr;
  wire [7:0] alloc_next = alloc_ptr + {3'd0, need_q};
  wire [7:0] reg_start  = acc_eop ? alloc_ptr : data_next;
  wire [7:0] reg_end    = acc_eop ? alloc_next : alloc_ptr;
  wire       pad_wr     = ~wr_now & pad_a_v;
  wire [7:0] pad_a_inc  = pad_a_ptr + 8'd1;
  wire       pad_a_done = pad_wr & (pad_a_inc == pad_a_end);

  // Compare the allocation end with both outcomes of this cycle's write and let
  // wr_now pick one. The end-of-packet decode is late, and this keeps it off the
  // increment and the compare.
  wire rest_hold  = (data_ptr != alloc_ptr);
  wire rest_write = (data_inc != alloc_ptr);
  wire reg_new    = acc_eop | (trunc & (wr_now ? rest_write : rest_hold));

  reg        a_v_n;
  reg  [7:0] a_ptr_n;
  reg  [7:0] a_end_n;
  reg        b_v_n;
  reg  [7:0] b_ptr_n;
  reg  [7:0] b_end_n;
  reg  [7:0] data_ptr_n;

  // Slot a new region from the new register, one cycle after it is found, so
  // that the end-of-packet decode and the pointer compare end in a flop. A slot
  // is always free for it. A packet is accepted only while at most one region
  // is pending, the new register included, and leaves at most one region
  // itself, so the slots and the register never hold more than two.
  always_comb begin
    a_v_n   = pad_a_v;
    a_ptr_n = pad_wr ? pad_a_inc : pad_a_ptr;
    a_end_n = pad_a_end;
    b_v_n   = pad_b_v;
    b_ptr_n = pad_b_ptr;
    b_end_n = pad_b_end;
    if (pad_a_done) begin
      a_v_n   = pad_b_v;
      a_ptr_n = pad_b_ptr;
      a_end_n = pad_b_end;
      b_v_n   = 1'b0;
    end
    if (pad_new_v) begin
      if (a_v_n) begin
        b_v_n   = 1'b1;
        b_ptr_n = pad_new_start;
        b_end_n = pad_new_end;
      end else begin
        a_v_n   = 1'b1;
        a_ptr_n = pad_new_start;
        a_end_n = pad_new_end;
      end
    end
    if (trunc)
      data_ptr_n = alloc_ptr;
    else if (acc_eop)
      data_ptr_n = alloc_next;
    else
      data_ptr_n = data_next;
  end

  // receive state
  always_ff @(posedge clk) begin
    if (rst) begin
      st       <= ST_IDLE;
      gap_cnt  <= 8'd0;
      ovl_done <= 1'b0;
    end else begin
      if (in_v | (st == ST_IDLE))
        gap_cnt <= 8'd0;
      else if (gap_cnt != 8'hff)
        gap_cnt <= gap_cnt + 8'd1;

      if (sop)
        st <= (start & ~in_e) ? ST_HDR1 : ST_IDLE;
      else if (gap_hit)
        st <= ST_IDLE;
      else if (in_v) begin
        case (st)
          ST_HDR1: st <= in_e ? ST_IDLE : (accept ? ST_BODY : ST_SKIP);
          ST_BODY: st <= in_e ? ST_IDLE : (last ? ST_TAIL : ST_BODY);
          ST_TAIL: st <= in_e ? ST_IDLE : ST_TAIL;
          ST_SKIP: st <= in_e ? ST_IDLE : ST_SKIP;
          default: st <= ST_IDLE;
        endcase
      end

      if (body_word & last)
        ovl_done <= 1'b0;
      else if ((st == ST_TAIL) & in_v & ~in_s)
        ovl_done <= 1'b1;
    end
  end

  // word 0 fields for the decision on word 1
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ok_q <= 1'b0;
      len_q    <= 8'd0;
      need_q   <= 5'd0;
      lwords_q <= 6'd0;
      lenok_q  <= 4'd0;
    end else if (start) begin
      hdr_ok_q <= w0_ok;
      len_q    <= len0;
      need_q   <= {1'b0, len0[7:4]} + {4'd0, len0[3:0] != 4'd0};
      lwords_q <= len0[7:2] + {5'd0, len0[1:0] != 2'd0};
      lenok_q  <= {ts_ok, aud_ok, sdp_ok, vid_ok};
    end
  end

  // payload position
  always_ff @(posedge clk) begin
    if (rst) begin
      lw_left <= 6'd0;
      slot    <= 2'd0;
    end else if (accept) begin
      lw_left <= lwords_q;
      slot    <= 2'd0;
    end else if (body_word) begin
      lw_left <= lw_left - 6'd1;
      slot    <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take0)
      gbuf[31:0] <= in_d;
    if (take1)
      gbuf[63:32] <= in_d;
    if (take2)
      gbuf[95:64] <= in_d;
  end

  // memory space and descriptor count, both one cycle behind and so conservative
  always_ff @(posedge clk) begin
    if (rst) begin
      data_ptr  <= 8'd0;
      alloc_ptr <= 8'd0;
      free_q    <= 8'd128;
      desc_used <= {CW{1'b0}};
      desc_ok_q <= 1'b1;
      pad_a_v   <= 1'b0;
      pad_b_v   <= 1'b0;
      pad_new_v <= 1'b0;
    end else begin
      data_ptr  <= data_ptr_n;
      if (accept)
        alloc_ptr <= alloc_next;
      free_q    <= rd_ptr + 8'd128 - alloc_ptr;
      if (accept & ~head_pop)
        desc_used <= desc_used + 1'b1;
      else if (head_pop & ~accept)
        desc_used <= desc_used - 1'b1;
      desc_ok_q <= (desc_used < DESC_MAX);
      pad_a_v   <= a_v_n;
      pad_b_v   <= b_v_n;
      pad_new_v <= reg_new;
    end
  end

  always_ff @(posedge clk) begin
    pad_a_ptr <= a_ptr_n;
    pad_a_end <= a_end_n;
    pad_b_ptr <= b_ptr_n;
    pad_b_end <= b_end_n;

    // hold a new region for one cycle
    if (trunc | acc_eop) begin
      pad_new_start <= reg_start;
      pad_new_end   <= reg_end;
    end
  end

  // memory write port: data words first, pad words in free cycles
  reg         mem_we_q;
  reg [6:0]   mem_waddr_q;
  reg [127:0] mem_wdata_q;
  reg [7:0]   wr_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_we_q <= 1'b0;
      wr_ptr_q <= 8'd0;
    end else begin
      mem_we_q <= wr_now | pad_wr;
      // Take data_next when both slots stay empty. It is the start of a region
      // entering the new register, and the next data pointer in every other
      // case, so the region compare stays off this path.
      wr_ptr_q <= a_v_n ? a_ptr_n : data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_now | pad_wr) begin
      mem_waddr_q <= wr_now ? data_ptr[6:0] : pad_a_ptr[6:0];
      mem_wdata_q <= wr_now ? word_data : 128'd0;
    end
  end

  // descriptor push, one cycle after the decision
  reg        push_q;
  reg        push_err_q;
  reg [26:0] push_desc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q     <= 1'b0;
      push_err_q <= 1'b0;
    end else begin
      push_q     <= accept;
      push_err_q <= acc_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      push_desc_q <= {alloc_ptr[6:0], len_q, strm1, type1, in_d[31:24]};
  end

  desc_fifo #(
    .DEPTH (DESC_DEPTH)
  ) u_desc (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push       (push_q),
    .push_desc  (push_desc_q),
    .push_err   (push_err_q),
    .err_set    (trunc),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .next_valid (next_valid),
    .next_desc  (next_desc)
  );

  // event pulses; two header errors in one cycle are reported over two cycles
  reg ev_hdr_q;
  reg hdr_extra_q;
  reg ev_drop_q;
  reg ev_discard_q;
  reg ev_trunc_q;
  reg ev_overlen_q;

  wire hdr_first  = hdr_bad | hdr_short | hdr_one;
  wire hdr_second = hdr_short & hdr_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hdr_q     <= 1'b0;
      hdr_extra_q  <= 1'b0;
      ev_drop_q    <= 1'b0;
      ev_discard_q <= 1'b0;
      ev_trunc_q   <= 1'b0;
      ev_overlen_q <= 1'b0;
    end else begin
      ev_hdr_q     <= hdr_first | hdr_extra_q;
      hdr_extra_q  <= hdr_second | (hdr_first & hdr_extra_q);
      ev_drop_q    <= drop;
      ev_discard_q <= in_v & ~start & ((st == ST_IDLE) | in_s);
      ev_trunc_q   <= trunc | acc_eop;
      ev_overlen_q <= (st == ST_TAIL) & in_v & ~in_s & ~ovl_done;
    end
  end

  assign mem_we     = mem_we_q;
  assign mem_waddr  = mem_waddr_q;
  assign mem_wdata  = mem_wdata_q;
  assign wr_ptr     = wr_ptr_q;
  assign ev_hdr_err = ev_hdr_q;
  assign ev_drop    = ev_drop_q;
  assign ev_discard = ev_discard_q;
  assign ev_trunc   = ev_trunc_q;
  assign ev_overlen = ev_overlen_q;

endmodule
