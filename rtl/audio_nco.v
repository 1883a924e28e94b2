// Audio frame NCO

module audio_nco (
  input         clk,
  input         rst,
  input         test_en,
  input  [31:0] freq_init,
  input         upd,
  input  [39:0] upd_word,
  output [39:0] freq,
  output        carry,
  output [23:0] count
);

  logic        owned;
  logic [39:0] word;
  logic [39:0] phase;
  logic        carry_low;
  logic        carry_mid;
  logic        carry_q;
  logic [15:0] frames;
  logic        word_gclk;
  logic        frames_gclk;

  // hand the word to the loop at its first update
  always_ff @(posedge clk) begin
    if (rst)
      owned <= 1'b0;
    else if (upd)
      owned <= 1'b1;
  end

  // frequency word, selected a cycle ahead of the accumulator
  clk_gate u_word_gate (
    .clk     (clk),
    .en      (~owned | upd),
    .test_en (test_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (upd)
      word <= upd_word;
    else
      word <= {8'd0, freq_init};
  end

  // phase accumulator
  // The add is split at bits 14 and 27 with registered carries, so each part
  // takes the carry of the part below one cycle late. A frame is paced at most
  // two cycles late and the average rate is exact.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 40'd0;
      carry_low <= 1'b0;
      carry_mid <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      {carry_low, phase[13:0]} <= {1'b0, phase[13:0]} + {1'b0, word[13:0]};
      {carry_mid, phase[26:14]} <= {1'b0, phase[26:14]} + {1'b0, word[26:14]} + {13'd0, carry_low};
      {carry_q, phase[39:27]} <= {1'b0, phase[39:27]} + {1'b0, word[39:27]} + {13'd0, carry_mid};
    end
  end

  // frame count for the timestamps
  clk_gate u_frames_gate (
    .clk     (clk),
    .en      (carry_q | rst),
    .test_en (test_en),
    .gclk    (frames_gclk)
  );

  always_ff @(posedge frames_gclk) begin
    if (rst)
      frames <= 16'd0;
    else
      frames <= frames + 16'd1;
  end

  // The count lags a carry by one cycle, so the pending carry is added here.
  assign count = {frames + {15'd0, carry_q}, phase[39:32]};
  assign freq  = word;
  assign carry = carry_q;

endmodule
