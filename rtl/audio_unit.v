// Audio jitter buffers and clock recovery

module audio_unit (
  input           clk,
  input           rst,
  input           test_en,

  // frames and timestamps from strip_align
  input           a_valid,
  input  [127:0]  a_data,
  input           a_half,
  input  [1:0]    a_stream,
  input           a_err,
  input           ts_valid,
  input  [1:0]    ts_stream,
  // The loop takes frame-count deltas modulo 2^16, so the upper half of
  // Maud is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]   ts_maud,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [31:0]   ts_naud,

  // jitter memories, 2s = channels 0-3, 2s+1 = channels 4-7
  output [7:0]    jm_req,
  output [7:0]    jm_we,
  output [63:0]   jm_addr,
  output [1023:0] jm_wdata,
  input  [1023:0] jm_rdata,

  // configuration
  input  [8:0]    cfg_start_level,
  input  [4:0]    cfg_kp_shift,
  input  [4:0]    cfg_ki_shift,
  input  [4:0]    cfg_kl_shift,
  input  [127:0]  cfg_freq_init,

  // channel-pair output per stream
  output [3:0]    o_valid,
  input  [3:0]    o_ready,
  output [255:0]  o_data,
  output [7:0]    o_pair,

  // status and events
  output [35:0]   level,
  output [159:0]  freq,
  output [3:0]    running,
  output [3:0]    ev_underflow,
  output [3:0]    ev_overflow
);

  logic         held;
  logic [1:0]   held_stream;
  logic         held_err;
  logic [127:0] held_data;

  logic [3:0]   carry;
  logic [95:0]  count;
  logic [3:0]   upd;
  logic [39:0]  upd_word;

  // hold channels 0-3 until the second half arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (a_valid) begin
      held <= ~a_half;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid & ~a_half) begin
      held_stream <= a_stream;
      held_err <= a_err;
      held_data <= a_data;
    end
  end

  // a whole frame of a good packet
  wire frame_done = a_valid & a_half & held & (held_stream == a_stream) & ~held_err & ~a_err;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream

      audio_nco u_nco (
        .clk       (clk),
        .rst       (rst),
        .test_en   (test_en),
        .freq_init (cfg_freq_init[32*s +: 32]),
        .upd       (upd[s]),
        .upd_word  (upd_word),
        .freq      (freq[40*s +: 40]),
        .carry     (carry[s]),
        .count     (count[24*s +: 24])
      );

      audio_pace u_pace (
        .clk             (clk),
        .rst             (rst),
        .cfg_start_level (cfg_start_level),
        .frame_valid     (frame_done & (a_stream == s)),
        .carry           (carry[s]),
        .mem_req         (jm_req[2*s]),
        .mem_we          (jm_we[2*s]),
        .mem_addr        (jm_addr[16*s +: 8]),
        .rdata_low       (jm_rdata[256*s +: 128]),
        .rdata_high      (jm_rdata[256*s+128 +: 128]),
        .o_valid         (o_valid[s]),
        .o_ready         (o_ready[s]),
        .o_data          (o_data[64*s +: 64]),
        .o_pair          (o_pair[2*s +: 2]),
        .level           (level[9*s +: 9]),
        .running         (running[s]),
        .ev_underflow    (ev_underflow[s]),
        .ev_overflow     (ev_overflow[s])
      );

      // both macros of a stream share one request and address
      assign jm_req[2*s+1]             = jm_req[2*s];
      assign jm_we[2*s+1]              = jm_we[2*s];
      assign jm_addr[16*s+8 +: 8]      = jm_addr[16*s +: 8];
      assign jm_wdata[256*s +: 128]    = held_data;
      assign jm_wdata[256*s+128 +: 128] = a_data;
    end
  endgenerate

  dpll_filter u_filter (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .ts_valid        (ts_valid),
    .ts_stream       (ts_stream),
    .ts_maud         (ts_maud[15:0]),
    .ts_naud         (ts_naud),
    .count           (count),
    .level           (level),
    .running         (running),
    .restart         (ev_underflow),
    .freq            (freq),
    .cfg_start_level (cfg_start_level),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_kl_shift    (cfg_kl_shift),
    .upd             (upd),
    .upd_word        (upd_word)
  );

endmodule
