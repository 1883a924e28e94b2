// Audio jitter buffer and pacing

module audio_pace (
  input          clk,
  input          rst,
  input  [8:0]   cfg_start_level,
  input          frame_valid,
  input          carry,
  output         mem_req,
  output         mem_we,
  output [7:0]   mem_addr,
  input  [127:0] rdata_low,
  input  [127:0] rdata_high,
  output         o_valid,
  input          o_ready,
  output [63:0]  o_data,
  output [1:0]   o_pair,
  output [8:0]   level,
  output         running,
  output         ev_underflow,
  output         ev_overflow
);

  logic [7:0] wptr;
  logic [7:0] rptr;
  logic [8:0] level_q;
  logic       running_q;
  logic [3:0] owed;
  logic       busy;
  logic [1:0] fetch;
  logic       valid_q;
  logic [1:0] pair_q;
  logic       underflow_q;
  logic       overflow_q;

  // write first, a paced read waits one cycle
  wire write = frame_valid & ~level_q[8];
  wire want  = running_q & (owed != 4'd0) & (level_q != 9'd0) & ~busy;
  wire read  = want & ~write;

  // no unclaimed frame left for a new carry
  wire starved   = (level_q[8:4] == 5'd0) & (level_q[3:0] <= owed);
  wire underflow = carry & running_q & starved;

  wire beat      = valid_q & o_ready;
  wire beat_last = beat & (pair_q == 2'd3);

  // buffer pointers and level
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= 8'd0;
      rptr <= 8'd0;
      level_q <= 9'd0;
    end else begin
      if (write)
        wptr <= wptr + 8'd1;
      if (read)
        rptr <= rptr + 8'd1;
      level_q <= level_q + {8'd0, write} - {8'd0, read};
    end
  end

  // start, underflow and owed frames
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      owed <= 4'd0;
    end else if (~running_q) begin
      owed <= 4'd0;
      if (level_q >= cfg_start_level)
        running_q <= 1'b1;
    end else if (underflow) begin
      running_q <= 1'b0;
      owed <= 4'd0;
    end else begin
      owed <= owed + {3'd0, carry & (owed != 4'd15)} - {3'd0, read};
    end
  end

  // frame output, four channel pairs per read
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      fetch <= 2'd0;
      valid_q <= 1'b0;
      pair_q <= 2'd0;
    end else begin
      fetch <= {fetch[0], read};
      if (read)
        busy <= 1'b1;
      else if (beat_last)
        busy <= 1'b0;
      if (fetch[1])
        valid_q <= 1'b1;
      else if (beat_last)
        valid_q <= 1'b0;
      if (beat)
        pair_q <= pair_q + 2'd1;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      underflow_q <= underflow;
      overflow_q <= frame_valid & level_q[8];
    end
  end

  assign mem_req  = write | read;
  assign mem_we   = write;
  assign mem_addr = write ? wptr : rptr;

  // The read data stays in the wrapper flops until the next read, which is
  // issued only after the last pair has been taken.
  assign o_data = pair_q[1] ? (pair_q[0] ? rdata_high[127:64] : rdata_high[63:0])
                            : (pair_q[0] ? rdata_low[127:64] : rdata_low[63:0]);

  assign o_valid      = valid_q;
  assign o_pair       = pair_q;
  assign level        = level_q;
  assign running      = running_q;
  assign ev_underflow = underflow_q;
  assign ev_overflow  = overflow_q;

endmodule
