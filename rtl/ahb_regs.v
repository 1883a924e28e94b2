// Register bank and crossings

module ahb_regs (
  // hclk domain
  input              hclk,
  input              hresetn,
  input              crst_in_hclk,

  input              hsel,
  input      [11:0]  haddr,
  input              hwrite,
  input      [2:0]   hsize,
  // htrans[0], hburst and hprot carry nothing this slave needs
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]   htrans,
  input      [2:0]   hburst,
  input      [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [31:0]  hwdata,
  input              hready,
  output             hreadyout,
  output     [31:0]  hrdata,
  output             hresp,

  // clk_core domain
  input              clk_core,
  input              core_rst,
  input              hrst_in_core,
  input              test_en,

  output             cfg_open,
  output             cfg_rx_en,
  output     [7:0]   cfg_hop_id,
  output     [3:0]   cfg_stream_en,
  output     [7:0]   cfg_gap_limit,
  output     [15:0]  cfg_skew_timeout,
  output     [8:0]   cfg_start_level,
  output     [4:0]   cfg_kp_shift,
  output     [4:0]   cfg_ki_shift,
  output     [4:0]   cfg_kl_shift,
  output     [127:0] cfg_freq_init,

  input      [2:0]   ev_hdr_err,
  input      [2:0]   ev_drop,
  input      [2:0]   ev_discard,
  input      [2:0]   ev_trunc,
  input      [2:0]   ev_overlen,
  input              ev_late,
  input              ev_skip,
  input      [7:0]   skip_count,
  input              ev_parity,
  input              ev_frag,
  input              ev_full,
  input      [3:0]   ev_underflow,
  input      [3:0]   ev_overflow,
  input      [35:0]  aud_level,
  input      [159:0] aud_freq,
  input      [3:0]   aud_running,

  output             bist_start_req,
  input              bist_done,
  input              bist_fail_any,
  input              bist_running,
  input      [17:0]  bist_result
);

  // reset each end of a crossing from either domain
  wire hclk_link_rst = ~hresetn | crst_in_hclk;
  wire core_link_rst = core_rst | hrst_in_core;

  // AHB slave and registers
  wire         image_write;
  wire         rx_en;
  wire [7:0]   hop_id;
  wire [3:0]   stream_en;
  wire [7:0]   gap_limit;
  wire [15:0]  skew_timeout;
  wire [8:0]   start_level;
  wire [4:0]   kp_shift;
  wire [4:0]   ki_shift;
  wire [4:0]   kl_shift;
  wire [127:0] freq_init;
  wire         cfg_loaded;
  wire         cfg_pending;
  wire         bist_toggle;

  wire [556:0] status;
  wire         status_valid;
  wire [47:0]  status_hdr_err;
  wire [47:0]  status_drop;
  wire [47:0]  status_discard;
  wire [47:0]  status_trunc;
  wire [23:0]  status_overlen;
  wire [15:0]  status_late;
  wire [15:0]  status_skip;
  wire [7:0]   status_parity;
  wire [7:0]   status_frag;
  wire [7:0]   status_full;
  wire [31:0]  status_underflow;
  wire [31:0]  status_overflow;
  wire [35:0]  status_level;
  wire [3:0]   status_running;
  wire [159:0] status_freq;
  wire         status_bist_done;
  wire         status_bist_fail;
  wire         status_bist_running;
  wire [17:0]  status_bist_result;

  assign {status_bist_result, status_bist_running, status_bist_fail, status_bist_done,
          status_freq, status_running, status_level, status_overflow, status_underflow,
          status_full, status_frag, status_parity, status_skip, status_late, status_overlen,
          status_trunc, status_discard, status_drop, status_hdr_err} = status;

  ahb_slave slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_link_rst   (hclk_link_rst),
    .test_en         (test_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans_active   (htrans[1]),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .image_write     (image_write),
    .rx_en           (rx_en),
    .hop_id          (hop_id),
    .stream_en       (stream_en),
    .gap_limit       (gap_limit),
    .skew_timeout    (skew_timeout),
    .start_level     (start_level),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .kl_shift        (kl_shift),
    .freq_init       (freq_init),
    .cfg_loaded      (cfg_loaded),
    .cfg_pending     (cfg_pending),
    .bist_toggle     (bist_toggle),
    .status_valid    (status_valid),
    .hdr_err_count   (status_hdr_err),
    .drop_count      (status_drop),
    .discard_count   (status_discard),
    .trunc_count     (status_trunc),
    .overlen_count   (status_overlen),
    .late_count      (status_late),
    .skip_total      (status_skip),
    .parity_count    (status_parity),
    .frag_count      (status_frag),
    .full_count      (status_full),
    .underflow_count (status_underflow),
    .overflow_count  (status_overflow),
    .level           (status_level),
    .aud_running     (status_running),
    .freq            (status_freq),
    .bist_done       (status_bist_done),
    .bist_fail       (status_bist_fail),
    .bist_running    (status_bist_running),
    .bist_result     (status_bist_result)
  );

  // configuration image to the core
  cfg_sync image_link (
    .hclk             (hclk),
    .hclk_link_rst    (hclk_link_rst),
    .test_en          (test_en),
    .image_write      (image_write),
    .rx_en            (rx_en),
    .hop_id           (hop_id),
    .stream_en        (stream_en),
    .gap_limit        (gap_limit),
    .skew_timeout     (skew_timeout),
    .start_level      (start_level),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .kl_shift         (kl_shift),
    .freq_init        (freq_init),
    .loaded           (cfg_loaded),
    .pending          (cfg_pending),
    .clk_core         (clk_core),
    .core_link_rst    (core_link_rst),
    .cfg_open         (cfg_open),
    .cfg_rx_en        (cfg_rx_en),
    .cfg_hop_id       (cfg_hop_id),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_skew_timeout (cfg_skew_timeout),
    .cfg_start_level  (cfg_start_level),
    .cfg_kp_shift     (cfg_kp_shift),
    .cfg_ki_shift     (cfg_ki_shift),
    .cfg_kl_shift     (cfg_kl_shift),
    .cfg_freq_init    (cfg_freq_init)
  );

  // counters
  wire [47:0] hdr_err_count;
  wire [47:0] drop_count;
  wire [47:0] discard_count;
  wire [47:0] trunc_count;
  wire [23:0] overlen_count;
  wire [15:0] late_count;
  wire [15:0] skip_total;
  wire [7:0]  parity_count;
  wire [7:0]  frag_count;
  wire [7:0]  full_count;
  wire [31:0] underflow_count;
  wire [31:0] overflow_count;

  core_counters counters (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_en         (test_en),
    .ev_hdr_err      (ev_hdr_err),
    .ev_drop         (ev_drop),
    .ev_discard      (ev_discard),
    .ev_trunc        (ev_trunc),
    .ev_overlen      (ev_overlen),
    .ev_late         (ev_late),
    .ev_skip         (ev_skip),
    .skip_count      (skip_count),
    .ev_parity       (ev_parity),
    .ev_frag         (ev_frag),
    .ev_full         (ev_full),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow),
    .hdr_err_count   (hdr_err_count),
    .drop_count      (drop_count),
    .discard_count   (discard_count),
    .trunc_count     (trunc_count),
    .overlen_count   (overlen_count),
    .late_count      (late_count),
    .skip_total      (skip_total),
    .parity_count    (parity_count),
    .frag_count      (frag_count),
    .full_count      (full_count),
    .underflow_count (underflow_count),
    .overflow_count  (overflow_count)
  );

  // status snapshot to hclk
  wire [556:0] core_status = {bist_result, bist_running, bist_fail_any, bist_done,
                              aud_freq, aud_running, aud_level, overflow_count, underflow_count,
                              full_count, frag_count, parity_count, skip_total, late_count, overlen_count,
                              trunc_count, discard_count, drop_count, hdr_err_count};

  status_sync status_link (
    .clk_core      (clk_core),
    .core_link_rst (core_link_rst),
    .test_en       (test_en),
    .core_status   (core_status),
    .hclk          (hclk),
    .hclk_link_rst (hclk_link_rst),
    .crst_in_hclk  (crst_in_hclk),
    .status        (status),
    .status_valid  (status_valid)
  );

  // turn the BIST toggle into one start pulse in the core
  wire bist_toggle_core;
  reg  bist_toggle_seen_q;
  reg  bist_start_q;

  sync_2ff #(.WIDTH(1)) bist_sync (
    .clk (clk_core),
    .rst (core_link_rst),
    .d   (bist_toggle),
    .q   (bist_toggle_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      bist_toggle_seen_q <= 1'b0;
      bist_start_q       <= 1'b0;
    end else begin
      bist_toggle_seen_q <= bist_toggle_core;
      bist_start_q       <= bist_toggle_core ^ bist_toggle_seen_q;
    end
  end

  assign bist_start_req = bist_start_q;

endmodule
