// Receive event counters

module core_counters (
  input          clk,
  input          rst,
  input          test_en,

  // event pulses
  input  [2:0]   ev_hdr_err,
  input  [2:0]   ev_drop,
  input  [2:0]   ev_discard,
  input  [2:0]   ev_trunc,
  input  [2:0]   ev_overlen,
  input          ev_late,
  input          ev_skip,
  input  [7:0]   skip_count,
  input          ev_parity,
  input          ev_frag,
  input          ev_full,
  input  [3:0]   ev_underflow,
  input  [3:0]   ev_overflow,

  // counts, lane or stream n in slice n
  output [47:0]  hdr_err_count,
  output [47:0]  drop_count,
  output [47:0]  discard_count,
  output [47:0]  trunc_count,
  output [23:0]  overlen_count,
  output [15:0]  late_count,
  output [15:0]  skip_total,
  output [7:0]   parity_count,
  output [7:0]   frag_count,
  output [7:0]   full_count,
  output [31:0]  underflow_count,
  output [31:0]  overflow_count
);

  // register the pulses, which come from across the die
  reg [13:0] wide_event_q;
  reg [13:0] narrow_event_q;
  reg [7:0]  skip_step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wide_event_q   <= 14'd0;
      narrow_event_q <= 14'd0;
    end else begin
      wide_event_q   <= {ev_skip, ev_late, ev_trunc[2], ev_discard[2], ev_drop[2], ev_hdr_err[2], ev_trunc[1], ev_discard[1], ev_drop[1], ev_hdr_err[1], ev_trunc[0], ev_discard[0], ev_drop[0], ev_hdr_err[0]};
      narrow_event_q <= {ev_overflow, ev_underflow, ev_full, ev_frag, ev_parity, ev_overlen};
    end
  end

  always_ff @(posedge clk) begin
    if (ev_skip)
      skip_step_q <= skip_count;
  end

  // count 16-bit events behind clock gates
  wire [14*16-1:0] wide_count;

  genvar i;
  generate
    for (i = 0; i < 14; i = i + 1) begin : wide
      wire        count_clk;
      reg  [15:0] count_q;
      wire [15:0] step = (i == 13) ? {8'd0, skip_step_q} : 16'd1;

      clk_gate gate (
        .clk     (clk),
        .en      (wide_event_q[i] | rst),
        .test_en (test_en),
        .gclk    (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (rst)
          count_q <= 16'd0;
        else
          count_q <= count_q + step;
      end

      assign wide_count[16*i +: 16] = count_q;
    end
  endgenerate

  // count 8-bit events
  wire [14*8-1:0] narrow_count;

  generate
    for (i = 0; i < 14; i = i + 1) begin : narrow
      reg [7:0] count_q;

      always_ff @(posedge clk) begin
        if (rst)
          count_q <= 8'd0;
        else if (narrow_event_q[i])
          count_q <= count_q + 8'd1;
      end

      assign narrow_count[8*i +: 8] = count_q;
    end
  endgenerate

  generate
    for (i = 0; i < 3; i = i + 1) begin : lane
      assign hdr_err_count[16*i +: 16] = wide_count[64*i +: 16];
      assign drop_count[16*i +: 16]    = wide_count[64*i + 16 +: 16];
      assign discard_count[16*i +: 16] = wide_count[64*i + 32 +: 16];
      assign trunc_count[16*i +: 16]   = wide_count[64*i + 48 +: 16];
      assign overlen_count[8*i +: 8]   = narrow_count[8*i +: 8];
    end
    for (i = 0; i < 4; i = i + 1) begin : stream
      assign underflow_count[8*i +: 8] = narrow_count[8*(6 + i) +: 8];
      assign overflow_count[8*i +: 8]  = narrow_count[8*(10 + i) +: 8];
    end
  endgenerate

  assign late_count   = wide_count[12*16 +: 16];
  assign skip_total   = wide_count[13*16 +: 16];
  assign parity_count = narrow_count[8*3 +: 8];
  assign frag_count   = narrow_count[8*4 +: 8];
  assign full_count   = narrow_count[8*5 +: 8];

endmodule
