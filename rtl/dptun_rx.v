// DP tunnel receiver top

module dptun_rx #(
  parameter REORDER_DEPTH = 8
) (
  // lane ingress, west
  input          lane0_valid,
  input          lane0_sop,
  input          lane0_eop,
  input  [31:0]  lane0_data,
  input          lane1_valid,
  input          lane1_sop,
  input          lane1_eop,
  input  [31:0]  lane1_data,
  input          lane2_valid,
  input          lane2_sop,
  input          lane2_eop,
  input  [31:0]  lane2_data,

  // stream egress, west
  output         strm_valid,
  input          strm_ready,
  output [127:0] strm_data,
  output [15:0]  strm_be,
  output         strm_sop,
  output         strm_eop,
  output [1:0]   strm_id,

  // audio egress, west
  output         aud0_valid,
  input          aud0_ready,
  output [63:0]  aud0_data,
  output [1:0]   aud0_pair,
  output         aud1_valid,
  input          aud1_ready,
  output [63:0]  aud1_data,
  output [1:0]   aud1_pair,
  output         aud2_valid,
  input          aud2_ready,
  output [63:0]  aud2_data,
  output [1:0]   aud2_pair,
  output         aud3_valid,
  input          aud3_ready,
  output [63:0]  aud3_data,
  output [1:0]   aud3_pair,

  // SDP egress, west
  output         sdp_valid,
  input          sdp_ready,
  output [63:0]  sdp_data,
  output         sdp_sop,
  output         sdp_eop,
  output [1:0]   sdp_id,

  // AHB-Lite slave, north
  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [2:0]   hburst,
  input  [3:0]   hprot,
  input  [31:0]  hwdata,
  input          hready,
  output         hreadyout,
  output [31:0]  hrdata,
  output         hresp,

  // clocks and resets, north
  input          clk_core,
  input          rst_core_n,
  input          hclk,
  input          hresetn,

  // scan, north
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  // memory BIST, north
  input          mbist_en,
  input          mbist_start,
  output         mbist_done,
  output         mbist_fail
);

  localparam DESC_DEPTH = REORDER_DEPTH + 24;

  // resets
  wire core_rst;
  wire hrst_in_core;
  wire crst_in_hclk;

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_hrst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out   (hrst_in_core)
  );

  reset_sync u_crst_hclk_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (crst_in_hclk)
  );

  wire test_en = test_mode | scan_en;

  // scan ports are stitched after placement
  assign scan_out = 16'h0000;

  // configuration from the register block
  wire         cfg_open;
  wire         cfg_rx_en;
  wire [7:0]   cfg_hop_id;
  wire [3:0]   cfg_stream_en;
  wire [7:0]   cfg_gap_limit;
  wire [15:0]  cfg_skew_timeout;
  wire [8:0]   cfg_start_level;
  wire [4:0]   cfg_kp_shift;
  wire [4:0]   cfg_ki_shift;
  wire [4:0]   cfg_kl_shift;
  wire [127:0] cfg_freq_init;

  // BIST broadcast, first stage from the controller
  wire       bist_active;
  wire       bist_clear;
  wire       bist_req;
  wire       bist_we;
  wire       bist_cmp;
  wire       bist_data;
  wire [7:0] bist_addr;
  wire [17:0] bist_fail;

  wire       reorder_bist_active;
  wire       reorder_bist_clear;
  wire       reorder_bist_req;
  wire       reorder_bist_we;
  wire       reorder_bist_cmp;
  wire       reorder_bist_data;
  wire [7:0] reorder_bist_addr;

  mbist_pipe u_mbist_pipe_reorder (
    .clk        (clk_core),
    .rst        (core_rst),
    .in_active  (bist_active),
    .in_clear   (bist_clear),
    .in_req     (bist_req),
    .in_we      (bist_we),
    .in_cmp     (bist_cmp),
    .in_data    (bist_data),
    .in_addr    (bist_addr),
    .out_active (reorder_bist_active),
    .out_clear  (reorder_bist_clear),
    .out_req    (reorder_bist_req),
    .out_we     (reorder_bist_we),
    .out_cmp    (reorder_bist_cmp),
    .out_data   (reorder_bist_data),
    .out_addr   (reorder_bist_addr)
  );

  wire       jitter_bist_active;
  wire       jitter_bist_clear;
  wire       jitter_bist_req;
  wire       jitter_bist_we;
  wire       jitter_bist_cmp;
  wire       jitter_bist_data;
  wire [7:0] jitter_bist_addr;

  mbist_pipe u_mbist_pipe_jitter (
    .clk        (clk_core),
    .rst        (core_rst),
    .in_active  (bist_active),
    .in_clear   (bist_clear),
    .in_req     (bist_req),
    .in_we      (bist_we),
    .in_cmp     (bist_cmp),
    .in_data    (bist_data),
    .in_addr    (bist_addr),
    .out_active (jitter_bist_active),
    .out_clear  (jitter_bist_clear),
    .out_req    (jitter_bist_req),
    .out_we     (jitter_bist_we),
    .out_cmp    (jitter_bist_cmp),
    .out_data   (jitter_bist_data),
    .out_addr   (jitter_bist_addr)
  );

  wire       sdp_bist_active;
  wire       sdp_bist_clear;
  wire       sdp_bist_req;
  wire       sdp_bist_we;
  wire       sdp_bist_cmp;
  wire       sdp_bist_data;
  wire [7:0] sdp_bist_addr;

  mbist_pipe u_mbist_pipe_sdp (
    .clk        (clk_core),
    .rst        (core_rst),
    .in_active  (bist_active),
    .in_clear   (bist_clear),
    .in_req     (bist_req),
    .in_we      (bist_we),
    .in_cmp     (bist_cmp),
    .in_data    (bist_data),
    .in_addr    (bist_addr),
    .out_active (sdp_bist_active),
    .out_clear  (sdp_bist_clear),
    .out_req    (sdp_bist_req),
    .out_we     (sdp_bist_we),
    .out_cmp    (sdp_bist_cmp),
    .out_data   (sdp_bist_data),
    .out_addr   (sdp_bist_addr)
  );

  // lane ingress and reorder memories
  wire [2:0]     head_valid;
  wire [3*28-1:0] head_desc;
  wire [2:0]     next_valid;
  wire [3*28-1:0] next_desc;
  wire [2:0]     head_pop;
  wire [3*8-1:0] wr_ptr;
  wire [3*8-1:0] rd_ptr;
  wire [2:0]     lane_mem_we;
  wire [3*7-1:0] lane_mem_waddr;
  wire [3*128-1:0] lane_mem_wdata;
  wire [2:0]     lane_mem_re;
  wire [3*7-1:0] lane_mem_raddr;
  wire [3*128-1:0] lane_mem_rdata;
  wire [2:0]     ev_hdr_err;
  wire [2:0]     ev_drop;
  wire [2:0]     ev_discard;
  wire [2:0]     ev_trunc;
  wire [2:0]     ev_overlen;

  lane_ingress #(
    .LANE       (0),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_lane0 (
    .clk           (clk_core),
    .rst           (core_rst),
    .test_en       (test_en),
    .in_valid      (lane0_valid),
    .in_sop        (lane0_sop),
    .in_eop        (lane0_eop),
    .in_data       (lane0_data),
    .cfg_open      (cfg_rx_en),
    .cfg_hop_id    (cfg_hop_id),
    .cfg_stream_en (cfg_stream_en),
    .cfg_gap_limit (cfg_gap_limit),
    .mem_we        (lane_mem_we[0]),
    .mem_waddr     (lane_mem_waddr[0 +: 7]),
    .mem_wdata     (lane_mem_wdata[0 +: 128]),
    .wr_ptr        (wr_ptr[0 +: 8]),
    .rd_ptr        (rd_ptr[0 +: 8]),
    .head_valid    (head_valid[0]),
    .head_desc     (head_desc[0 +: 28]),
    .next_valid    (next_valid[0]),
    .next_desc     (next_desc[0 +: 28]),
    .head_pop      (head_pop[0]),
    .ev_hdr_err    (ev_hdr_err[0]),
    .ev_drop       (ev_drop[0]),
    .ev_discard    (ev_discard[0]),
    .ev_trunc      (ev_trunc[0]),
    .ev_overlen    (ev_overlen[0])
  );

  sram_rf128x64 u_reorder_mem_l0_lo (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[0]),
    .waddr       (lane_mem_waddr[0 +: 7]),
    .wdata       (lane_mem_wdata[0 +: 64]),
    .re          (lane_mem_re[0]),
    .raddr       (lane_mem_raddr[0 +: 7]),
    .rdata       (lane_mem_rdata[0 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[0])
  );

  sram_rf128x64 u_reorder_mem_l0_hi (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[0]),
    .waddr       (lane_mem_waddr[0 +: 7]),
    .wdata       (lane_mem_wdata[64 +: 64]),
    .re          (lane_mem_re[0]),
    .raddr       (lane_mem_raddr[0 +: 7]),
    .rdata       (lane_mem_rdata[64 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[1])
  );

  lane_ingress #(
    .LANE       (1),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_lane1 (
    .clk           (clk_core),
    .rst           (core_rst),
    .test_en       (test_en),
    .in_valid      (lane1_valid),
    .in_sop        (lane1_sop),
    .in_eop        (lane1_eop),
    .in_data       (lane1_data),
    .cfg_open      (cfg_rx_en),
    .cfg_hop_id    (cfg_hop_id),
    .cfg_stream_en (cfg_stream_en),
    .cfg_gap_limit (cfg_gap_limit),
    .mem_we        (lane_mem_we[1]),
    .mem_waddr     (lane_mem_waddr[7 +: 7]),
    .mem_wdata     (lane_mem_wdata[128 +: 128]),
    .wr_ptr        (wr_ptr[8 +: 8]),
    .rd_ptr        (rd_ptr[8 +: 8]),
    .head_valid    (head_valid[1]),
    .head_desc     (head_desc[28 +: 28]),
    .next_valid    (next_valid[1]),
    .next_desc     (next_desc[28 +: 28]),
    .head_pop      (head_pop[1]),
    .ev_hdr_err    (ev_hdr_err[1]),
    .ev_drop       (ev_drop[1]),
    .ev_discard    (ev_discard[1]),
    .ev_trunc      (ev_trunc[1]),
    .ev_overlen    (ev_overlen[1])
  );

  sram_rf128x64 u_reorder_mem_l1_lo (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[1]),
    .waddr       (lane_mem_waddr[7 +: 7]),
    .wdata       (lane_mem_wdata[128 +: 64]),
    .re          (lane_mem_re[1]),
    .raddr       (lane_mem_raddr[7 +: 7]),
    .rdata       (lane_mem_rdata[128 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[2])
  );

  sram_rf128x64 u_reorder_mem_l1_hi (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[1]),
    .waddr       (lane_mem_waddr[7 +: 7]),
    .wdata       (lane_mem_wdata[192 +: 64]),
    .re          (lane_mem_re[1]),
    .raddr       (lane_mem_raddr[7 +: 7]),
    .rdata       (lane_mem_rdata[192 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[3])
  );

  lane_ingress #(
    .LANE       (2),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_lane2 (
    .clk           (clk_core),
    .rst           (core_rst),
    .test_en       (test_en),
    .in_valid      (lane2_valid),
    .in_sop        (lane2_sop),
    .in_eop        (lane2_eop),
    .in_data       (lane2_data),
    .cfg_open      (cfg_rx_en),
    .cfg_hop_id    (cfg_hop_id),
    .cfg_stream_en (cfg_stream_en),
    .cfg_gap_limit (cfg_gap_limit),
    .mem_we        (lane_mem_we[2]),
    .mem_waddr     (lane_mem_waddr[14 +: 7]),
    .mem_wdata     (lane_mem_wdata[256 +: 128]),
    .wr_ptr        (wr_ptr[16 +: 8]),
    .rd_ptr        (rd_ptr[16 +: 8]),
    .head_valid    (head_valid[2]),
    .head_desc     (head_desc[56 +: 28]),
    .next_valid    (next_valid[2]),
    .next_desc     (next_desc[56 +: 28]),
    .head_pop      (head_pop[2]),
    .ev_hdr_err    (ev_hdr_err[2]),
    .ev_drop       (ev_drop[2]),
    .ev_discard    (ev_discard[2]),
    .ev_trunc      (ev_trunc[2]),
    .ev_overlen    (ev_overlen[2])
  );

  sram_rf128x64 u_reorder_mem_l2_lo (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[2]),
    .waddr       (lane_mem_waddr[14 +: 7]),
    .wdata       (lane_mem_wdata[256 +: 64]),
    .re          (lane_mem_re[2]),
    .raddr       (lane_mem_raddr[14 +: 7]),
    .rdata       (lane_mem_rdata[256 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[4])
  );

  sram_rf128x64 u_reorder_mem_l2_hi (
    .clk         (clk_core),
    .rst         (core_rst),
    .we          (lane_mem_we[2]),
    .waddr       (lane_mem_waddr[14 +: 7]),
    .wdata       (lane_mem_wdata[320 +: 64]),
    .re          (lane_mem_re[2]),
    .raddr       (lane_mem_raddr[14 +: 7]),
    .rdata       (lane_mem_rdata[320 +: 64]),
    .bist_active (reorder_bist_active),
    .bist_clear  (reorder_bist_clear),
    .bist_req    (reorder_bist_req),
    .bist_we     (reorder_bist_we),
    .bist_cmp    (reorder_bist_cmp),
    .bist_data   (reorder_bist_data),
    .bist_addr   (reorder_bist_addr),
    .bist_fail   (bist_fail[5])
  );

  // reorder merge
  wire         merge_valid;
  wire         merge_ready;
  wire [127:0] merge_data;
  wire         merge_sop;
  wire         merge_eop;
  wire [1:0]   merge_type;
  wire [1:0]   merge_stream;
  wire [7:0]   merge_len;
  wire         merge_err;
  wire         ev_late;
  wire         ev_skip;
  wire [7:0]   skip_count;

  reorder_merge #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_merge (
    .clk              (clk_core),
    .rst              (core_rst),
    .test_en          (test_en),
    .cfg_skew_timeout (cfg_skew_timeout),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .next_valid       (next_valid),
    .next_desc        (next_desc),
    .wr_ptr           (wr_ptr),
    .head_pop         (head_pop),
    .rd_ptr           (rd_ptr),
    .mem_re           (lane_mem_re),
    .mem_raddr        (lane_mem_raddr),
    .mem_rdata        (lane_mem_rdata),
    .out_valid        (merge_valid),
    .out_ready        (merge_ready),
    .out_data         (merge_data),
    .out_sop          (merge_sop),
    .out_eop          (merge_eop),
    .out_type         (merge_type),
    .out_stream       (merge_stream),
    .out_len          (merge_len),
    .out_err          (merge_err),
    .ev_late          (ev_late),
    .ev_skip          (ev_skip),
    .skip_count       (skip_count)
  );

  // strip and align
  wire         video_valid;
  wire         video_ready;
  wire [127:0] video_data;
  wire [15:0]  video_be;
  wire         video_sop;
  wire         video_eop;
  wire [1:0]   video_id;
  wire         sdp_in_valid;
  wire         sdp_in_ready;
  wire [127:0] sdp_in_data;
  wire [1:0]   sdp_in_keep;
  wire         sdp_in_sop;
  wire         sdp_in_eop;
  wire [1:0]   sdp_in_stream;
  wire         sdp_in_err;
  wire [63:0]  sdp_in_subhdr;
  wire         aud_in_valid;
  wire [127:0] aud_in_data;
  wire         aud_in_half;
  wire [1:0]   aud_in_stream;
  wire         aud_in_err;
  wire         ts_valid;
  wire [1:0]   ts_stream;
  wire [31:0]  ts_maud;
  wire [31:0]  ts_naud;

  strip_align u_strip (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .in_sop    (merge_sop),
    .in_eop    (merge_eop),
    .in_type   (merge_type),
    .in_stream (merge_stream),
    .in_len    (merge_len),
    .in_err    (merge_err),
    .v_valid   (video_valid),
    .v_ready   (video_ready),
    .v_data    (video_data),
    .v_be      (video_be),
    .v_sop     (video_sop),
    .v_eop     (video_eop),
    .v_id      (video_id),
    .s_valid   (sdp_in_valid),
    .s_ready   (sdp_in_ready),
    .s_data    (sdp_in_data),
    .s_keep    (sdp_in_keep),
    .s_sop     (sdp_in_sop),
    .s_eop     (sdp_in_eop),
    .s_stream  (sdp_in_stream),
    .s_err     (sdp_in_err),
    .s_subhdr  (sdp_in_subhdr),
    .a_valid   (aud_in_valid),
    .a_data    (aud_in_data),
    .a_half    (aud_in_half),
    .a_stream  (aud_in_stream),
    .a_err     (aud_in_err),
    .ts_valid  (ts_valid),
    .ts_stream (ts_stream),
    .ts_maud   (ts_maud),
    .ts_naud   (ts_naud)
  );

  // stream egress register
  reg_slice #(
    .WIDTH (148),
    .CTRL  (4)
  ) u_strm_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (video_valid),
    .in_ready  (video_ready),
    .in_data   ({video_id, video_eop, video_sop, video_be, video_data}),
    .out_valid (strm_valid),
    .out_ready (strm_ready),
    .out_data  ({strm_id, strm_eop, strm_sop, strm_be, strm_data})
  );

  // SDP reassembly and stores
  wire [3:0]    st_req;
  wire [3:0]    st_we;
  wire [4*7-1:0] st_addr;
  wire [4*64-1:0] st_wdata;
  wire [4*64-1:0] st_rdata;
  wire          sdp_out_valid;
  wire          sdp_out_ready;
  wire [63:0]   sdp_out_data;
  wire          sdp_out_sop;
  wire          sdp_out_eop;
  wire [1:0]    sdp_out_id;
  wire          ev_parity;
  wire          ev_frag;
  wire          ev_full;

  sdp_reassembly u_sdp (
    .clk       (clk_core),
    .rst       (core_rst),
    .test_en   (test_en),
    .in_valid  (sdp_in_valid),
    .in_ready  (sdp_in_ready),
    .in_data   (sdp_in_data),
    .in_keep   (sdp_in_keep),
    .in_sop    (sdp_in_sop),
    .in_eop    (sdp_in_eop),
    .in_stream (sdp_in_stream),
    .in_err    (sdp_in_err),
    .in_subhdr (sdp_in_subhdr),
    .st_req    (st_req),
    .st_we     (st_we),
    .st_addr   (st_addr),
    .st_wdata  (st_wdata),
    .st_rdata  (st_rdata),
    .o_valid   (sdp_out_valid),
    .o_ready   (sdp_out_ready),
    .o_data    (sdp_out_data),
    .o_sop     (sdp_out_sop),
    .o_eop     (sdp_out_eop),
    .o_id      (sdp_out_id),
    .ev_parity (ev_parity),
    .ev_frag   (ev_frag),
    .ev_full   (ev_full)
  );

  sram_sp128x64 u_sdp_store_s0 (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (st_req[0]),
    .we          (st_we[0]),
    .addr        (st_addr[0 +: 7]),
    .wdata       (st_wdata[0 +: 64]),
    .rdata       (st_rdata[0 +: 64]),
    .bist_active (sdp_bist_active),
    .bist_clear  (sdp_bist_clear),
    .bist_req    (sdp_bist_req),
    .bist_we     (sdp_bist_we),
    .bist_cmp    (sdp_bist_cmp),
    .bist_data   (sdp_bist_data),
    .bist_addr   (sdp_bist_addr),
    .bist_fail   (bist_fail[14])
  );

  sram_sp128x64 u_sdp_store_s1 (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (st_req[1]),
    .we          (st_we[1]),
    .addr        (st_addr[7 +: 7]),
    .wdata       (st_wdata[64 +: 64]),
    .rdata       (st_rdata[64 +: 64]),
    .bist_active (sdp_bist_active),
    .bist_clear  (sdp_bist_clear),
    .bist_req    (sdp_bist_req),
    .bist_we     (sdp_bist_we),
    .bist_cmp    (sdp_bist_cmp),
    .bist_data   (sdp_bist_data),
    .bist_addr   (sdp_bist_addr),
    .bist_fail   (bist_fail[15])
  );

  sram_sp128x64 u_sdp_store_s2 (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (st_req[2]),
    .we          (st_we[2]),
    .addr        (st_addr[14 +: 7]),
    .wdata       (st_wdata[128 +: 64]),
    .rdata       (st_rdata[128 +: 64]),
    .bist_active (sdp_bist_active),
    .bist_clear  (sdp_bist_clear),
    .bist_req    (sdp_bist_req),
    .bist_we     (sdp_bist_we),
    .bist_cmp    (sdp_bist_cmp),
    .bist_data   (sdp_bist_data),
    .bist_addr   (sdp_bist_addr),
    .bist_fail   (bist_fail[16])
  );

  sram_sp128x64 u_sdp_store_s3 (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (st_req[3]),
    .we          (st_we[3]),
    .addr        (st_addr[21 +: 7]),
    .wdata       (st_wdata[192 +: 64]),
    .rdata       (st_rdata[192 +: 64]),
    .bist_active (sdp_bist_active),
    .bist_clear  (sdp_bist_clear),
    .bist_req    (sdp_bist_req),
    .bist_we     (sdp_bist_we),
    .bist_cmp    (sdp_bist_cmp),
    .bist_data   (sdp_bist_data),
    .bist_addr   (sdp_bist_addr),
    .bist_fail   (bist_fail[17])
  );

  reg_slice #(
    .WIDTH (68),
    .CTRL  (4)
  ) u_sdp_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (sdp_out_valid),
    .in_ready  (sdp_out_ready),
    .in_data   ({sdp_out_id, sdp_out_eop, sdp_out_sop, sdp_out_data}),
    .out_valid (sdp_valid),
    .out_ready (sdp_ready),
    .out_data  ({sdp_id, sdp_eop, sdp_sop, sdp_data})
  );

  // audio unit and jitter memories
  wire [7:0]       jm_req;
  wire [7:0]       jm_we;
  wire [8*8-1:0]   jm_addr;
  wire [8*128-1:0] jm_wdata;
  wire [8*128-1:0] jm_rdata;
  wire [3:0]       aud_out_valid;
  wire [3:0]       aud_out_ready;
  wire [4*64-1:0]  aud_out_data;
  wire [4*2-1:0]   aud_out_pair;
  wire [4*9-1:0]   aud_level;
  wire [4*40-1:0]  aud_freq;
  wire [3:0]       aud_running;
  wire [3:0]       ev_underflow;
  wire [3:0]       ev_overflow;

  audio_unit u_audio (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_en         (test_en),
    .a_valid         (aud_in_valid),
    .a_data          (aud_in_data),
    .a_half          (aud_in_half),
    .a_stream        (aud_in_stream),
    .a_err           (aud_in_err),
    .ts_valid        (ts_valid),
    .ts_stream       (ts_stream),
    .ts_maud         (ts_maud),
    .ts_naud         (ts_naud),
    .cfg_start_level (cfg_start_level),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_kl_shift    (cfg_kl_shift),
    .cfg_freq_init   (cfg_freq_init),
    .jm_req          (jm_req),
    .jm_we           (jm_we),
    .jm_addr         (jm_addr),
    .jm_wdata        (jm_wdata),
    .jm_rdata        (jm_rdata),
    .o_valid         (aud_out_valid),
    .o_ready         (aud_out_ready),
    .o_data          (aud_out_data),
    .o_pair          (aud_out_pair),
    .level           (aud_level),
    .freq            (aud_freq),
    .running         (aud_running),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow)
  );

  sram_sp256x128 u_jitter_mem_s0_a (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[0]),
    .we          (jm_we[0]),
    .addr        (jm_addr[0 +: 8]),
    .wdata       (jm_wdata[0 +: 128]),
    .rdata       (jm_rdata[0 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[6])
  );

  sram_sp256x128 u_jitter_mem_s0_b (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[1]),
    .we          (jm_we[1]),
    .addr        (jm_addr[8 +: 8]),
    .wdata       (jm_wdata[128 +: 128]),
    .rdata       (jm_rdata[128 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[7])
  );

  sram_sp256x128 u_jitter_mem_s1_a (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[2]),
    .we          (jm_we[2]),
    .addr        (jm_addr[16 +: 8]),
    .wdata       (jm_wdata[256 +: 128]),
    .rdata       (jm_rdata[256 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[8])
  );

  sram_sp256x128 u_jitter_mem_s1_b (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[3]),
    .we          (jm_we[3]),
    .addr        (jm_addr[24 +: 8]),
    .wdata       (jm_wdata[384 +: 128]),
    .rdata       (jm_rdata[384 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[9])
  );

  sram_sp256x128 u_jitter_mem_s2_a (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[4]),
    .we          (jm_we[4]),
    .addr        (jm_addr[32 +: 8]),
    .wdata       (jm_wdata[512 +: 128]),
    .rdata       (jm_rdata[512 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[10])
  );

  sram_sp256x128 u_jitter_mem_s2_b (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[5]),
    .we          (jm_we[5]),
    .addr        (jm_addr[40 +: 8]),
    .wdata       (jm_wdata[640 +: 128]),
    .rdata       (jm_rdata[640 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[11])
  );

  sram_sp256x128 u_jitter_mem_s3_a (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[6]),
    .we          (jm_we[6]),
    .addr        (jm_addr[48 +: 8]),
    .wdata       (jm_wdata[768 +: 128]),
    .rdata       (jm_rdata[768 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[12])
  );

  sram_sp256x128 u_jitter_mem_s3_b (
    .clk         (clk_core),
    .rst         (core_rst),
    .req         (jm_req[7]),
    .we          (jm_we[7]),
    .addr        (jm_addr[56 +: 8]),
    .wdata       (jm_wdata[896 +: 128]),
    .rdata       (jm_rdata[896 +: 128]),
    .bist_active (jitter_bist_active),
    .bist_clear  (jitter_bist_clear),
    .bist_req    (jitter_bist_req),
    .bist_we     (jitter_bist_we),
    .bist_cmp    (jitter_bist_cmp),
    .bist_data   (jitter_bist_data),
    .bist_addr   (jitter_bist_addr),
    .bist_fail   (bist_fail[13])
  );

  // audio egress 0: two slices back to the west edge, then the port register
  wire        aud0_slice0_valid;
  wire        aud0_slice0_ready;
  wire [65:0] aud0_slice0_data;
  wire        aud0_slice1_valid;
  wire        aud0_slice1_ready;
  wire [65:0] aud0_slice1_data;

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud0_slice0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud_out_valid[0]),
    .in_ready  (aud_out_ready[0]),
    .in_data   ({aud_out_pair[0 +: 2], aud_out_data[0 +: 64]}),
    .out_valid (aud0_slice0_valid),
    .out_ready (aud0_slice0_ready),
    .out_data  (aud0_slice0_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud0_slice1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud0_slice0_valid),
    .in_ready  (aud0_slice0_ready),
    .in_data   (aud0_slice0_data),
    .out_valid (aud0_slice1_valid),
    .out_ready (aud0_slice1_ready),
    .out_data  (aud0_slice1_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud0_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud0_slice1_valid),
    .in_ready  (aud0_slice1_ready),
    .in_data   (aud0_slice1_data),
    .out_valid (aud0_valid),
    .out_ready (aud0_ready),
    .out_data  ({aud0_pair, aud0_data})
  );

  // audio egress 1: two slices back to the west edge, then the port register
  wire        aud1_slice0_valid;
  wire        aud1_slice0_ready;
  wire [65:0] aud1_slice0_data;
  wire        aud1_slice1_valid;
  wire        aud1_slice1_ready;
  wire [65:0] aud1_slice1_data;

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud1_slice0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud_out_valid[1]),
    .in_ready  (aud_out_ready[1]),
    .in_data   ({aud_out_pair[2 +: 2], aud_out_data[64 +: 64]}),
    .out_valid (aud1_slice0_valid),
    .out_ready (aud1_slice0_ready),
    .out_data  (aud1_slice0_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud1_slice1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud1_slice0_valid),
    .in_ready  (aud1_slice0_ready),
    .in_data   (aud1_slice0_data),
    .out_valid (aud1_slice1_valid),
    .out_ready (aud1_slice1_ready),
    .out_data  (aud1_slice1_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud1_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud1_slice1_valid),
    .in_ready  (aud1_slice1_ready),
    .in_data   (aud1_slice1_data),
    .out_valid (aud1_valid),
    .out_ready (aud1_ready),
    .out_data  ({aud1_pair, aud1_data})
  );

  // audio egress 2: two slices back to the west edge, then the port register
  wire        aud2_slice0_valid;
  wire        aud2_slice0_ready;
  wire [65:0] aud2_slice0_data;
  wire        aud2_slice1_valid;
  wire        aud2_slice1_ready;
  wire [65:0] aud2_slice1_data;

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud2_slice0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud_out_valid[2]),
    .in_ready  (aud_out_ready[2]),
    .in_data   ({aud_out_pair[4 +: 2], aud_out_data[128 +: 64]}),
    .out_valid (aud2_slice0_valid),
    .out_ready (aud2_slice0_ready),
    .out_data  (aud2_slice0_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud2_slice1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud2_slice0_valid),
    .in_ready  (aud2_slice0_ready),
    .in_data   (aud2_slice0_data),
    .out_valid (aud2_slice1_valid),
    .out_ready (aud2_slice1_ready),
    .out_data  (aud2_slice1_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud2_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud2_slice1_valid),
    .in_ready  (aud2_slice1_ready),
    .in_data   (aud2_slice1_data),
    .out_valid (aud2_valid),
    .out_ready (aud2_ready),
    .out_data  ({aud2_pair, aud2_data})
  );

  // audio egress 3: two slices back to the west edge, then the port register
  wire        aud3_slice0_valid;
  wire        aud3_slice0_ready;
  wire [65:0] aud3_slice0_data;
  wire        aud3_slice1_valid;
  wire        aud3_slice1_ready;
  wire [65:0] aud3_slice1_data;

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud3_slice0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud_out_valid[3]),
    .in_ready  (aud_out_ready[3]),
    .in_data   ({aud_out_pair[6 +: 2], aud_out_data[192 +: 64]}),
    .out_valid (aud3_slice0_valid),
    .out_ready (aud3_slice0_ready),
    .out_data  (aud3_slice0_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud3_slice1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud3_slice0_valid),
    .in_ready  (aud3_slice0_ready),
    .in_data   (aud3_slice0_data),
    .out_valid (aud3_slice1_valid),
    .out_ready (aud3_slice1_ready),
    .out_data  (aud3_slice1_data)
  );

  reg_slice #(
    .WIDTH (66),
    .CTRL  (2)
  ) u_aud3_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (aud3_slice1_valid),
    .in_ready  (aud3_slice1_ready),
    .in_data   (aud3_slice1_data),
    .out_valid (aud3_valid),
    .out_ready (aud3_ready),
    .out_data  ({aud3_pair, aud3_data})
  );

  // registers, crossings and counters
  wire        bist_start_req;
  wire [17:0] bist_result;

  ahb_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .crst_in_hclk     (crst_in_hclk),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .hrst_in_core     (hrst_in_core),
    .test_en          (test_en),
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
    .cfg_freq_init    (cfg_freq_init),
    .ev_hdr_err       (ev_hdr_err),
    .ev_drop          (ev_drop),
    .ev_discard       (ev_discard),
    .ev_trunc         (ev_trunc),
    .ev_overlen       (ev_overlen),
    .ev_late          (ev_late),
    .ev_skip          (ev_skip),
    .skip_count       (skip_count),
    .ev_parity        (ev_parity),
    .ev_frag          (ev_frag),
    .ev_full          (ev_full),
    .ev_underflow     (ev_underflow),
    .ev_overflow      (ev_overflow),
    .aud_level        (aud_level),
    .aud_freq         (aud_freq),
    .aud_running      (aud_running),
    .bist_start_req   (bist_start_req),
    .bist_running     (bist_active),
    .bist_done        (mbist_done),
    .bist_fail_any    (mbist_fail),
    .bist_result      (bist_result)
  );

  // memory BIST controller
  mbist_ctrl u_mbist (
    .clk            (clk_core),
    .rst            (core_rst),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .reg_start      (bist_start_req),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_fail      (bist_fail),
    .result         (bist_result),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

endmodule
