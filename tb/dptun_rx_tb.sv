// Top-level testbench of dptun_rx

`timescale 1ns/1ps

module dptun_rx_tb;
  import dptun_ref::*;

  // run options
  string  test_name;
  int     seed;
  real    core_period;
  real    core_half;
  real    core_drive;
  real    hclk_drive;
  rng     random;
  longint core_cycle;
  longint hclk_cycle;

  // lane ports
  logic        lane_valid [LANES];
  logic        lane_sop   [LANES];
  logic        lane_eop   [LANES];
  logic [31:0] lane_data  [LANES];

  // stream egress
  logic         strm_valid;
  logic         strm_ready;
  logic [127:0] strm_data;
  logic [15:0]  strm_be;
  logic         strm_sop;
  logic         strm_eop;
  logic [1:0]   strm_id;

  // audio egress
  logic        aud_valid [STREAMS];
  logic        aud_ready [STREAMS];
  logic [63:0] aud_data  [STREAMS];
  logic [1:0]  aud_pair  [STREAMS];

  // SDP egress
  logic        sdp_valid;
  logic        sdp_ready;
  logic [63:0] sdp_data;
  logic        sdp_sop;
  logic        sdp_eop;
  logic [1:0]  sdp_id;

  // AHB
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // clocks, resets, test
  logic        clk_core;
  logic        rst_core_n;
  logic        hclk;
  logic        hresetn;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_en;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  // DUT inputs are copied from the bench's requests by module processes only: Verilator does not
  // re-evaluate the DUT's input logic reliably when a class method writes the inputs directly.
  logic        pin_lane_valid [LANES];
  logic        pin_lane_sop   [LANES];
  logic        pin_lane_eop   [LANES];
  logic [31:0] pin_lane_data  [LANES];
  logic        pin_strm_ready;
  logic        pin_aud_ready  [STREAMS];
  logic        pin_sdp_ready;
  logic        pin_hsel;
  logic [11:0] pin_haddr;
  logic [1:0]  pin_htrans;
  logic        pin_hwrite;
  logic [2:0]  pin_hsize;
  logic [2:0]  pin_hburst;
  logic [3:0]  pin_hprot;
  logic [31:0] pin_hwdata;
  logic        pin_rst_core_n;
  logic        pin_hresetn;
  logic        pin_test_mode;
  logic        pin_scan_en;
  logic [15:0] pin_scan_in;
  logic        pin_mbist_en;
  logic        pin_mbist_start;
  event        pins_changed;

  function automatic void apply_pins();
    for (int l = 0; l < LANES; l++) begin
      pin_lane_valid[l] = lane_valid[l];
      pin_lane_sop[l] = lane_sop[l];
      pin_lane_eop[l] = lane_eop[l];
      pin_lane_data[l] = lane_data[l];
    end
    pin_strm_ready = strm_ready;
    for (int s = 0; s < STREAMS; s++) pin_aud_ready[s] = aud_ready[s];
    pin_sdp_ready = sdp_ready;
    pin_hsel = hsel;
    pin_haddr = haddr;
    pin_htrans = htrans;
    pin_hwrite = hwrite;
    pin_hsize = hsize;
    pin_hburst = hburst;
    pin_hprot = hprot;
    pin_hwdata = hwdata;
    pin_rst_core_n = rst_core_n;
    pin_hresetn = hresetn;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    pin_mbist_en = mbist_en;
    pin_mbist_start = mbist_start;
  endfunction

  assign hready = hreadyout;

  dptun_rx dut (
    .lane0_valid (pin_lane_valid[0]),
    .lane0_sop   (pin_lane_sop[0]),
    .lane0_eop   (pin_lane_eop[0]),
    .lane0_data  (pin_lane_data[0]),
    .lane1_valid (pin_lane_valid[1]),
    .lane1_sop   (pin_lane_sop[1]),
    .lane1_eop   (pin_lane_eop[1]),
    .lane1_data  (pin_lane_data[1]),
    .lane2_valid (pin_lane_valid[2]),
    .lane2_sop   (pin_lane_sop[2]),
    .lane2_eop   (pin_lane_eop[2]),
    .lane2_data  (pin_lane_data[2]),
    .strm_valid  (strm_valid),
    .strm_ready  (pin_strm_ready),
    .strm_data   (strm_data),
    .strm_be     (strm_be),
    .strm_sop    (strm_sop),
    .strm_eop    (strm_eop),
    .strm_id     (strm_id),
    .aud0_valid  (aud_valid[0]),
    .aud0_ready  (pin_aud_ready[0]),
    .aud0_data   (aud_data[0]),
    .aud0_pair   (aud_pair[0]),
    .aud1_valid  (aud_valid[1]),
    .aud1_ready  (pin_aud_ready[1]),
    .aud1_data   (aud_data[1]),
    .aud1_pair   (aud_pair[1]),
    .aud2_valid  (aud_valid[2]),
    .aud2_ready  (pin_aud_ready[2]),
    .aud2_data   (aud_data[2]),
    .aud2_pair   (aud_pair[2]),
    .aud3_valid  (aud_valid[3]),
    .aud3_ready  (pin_aud_ready[3]),
    .aud3_data   (aud_data[3]),
    .aud3_pair   (aud_pair[3]),
    .sdp_valid   (sdp_valid),
    .sdp_ready   (pin_sdp_ready),
    .sdp_data    (sdp_data),
    .sdp_sop     (sdp_sop),
    .sdp_eop     (sdp_eop),
    .sdp_id      (sdp_id),
    .hsel        (pin_hsel),
    .haddr       (pin_haddr),
    .htrans      (pin_htrans),
    .hwrite      (pin_hwrite),
    .hsize       (pin_hsize),
    .hburst      (pin_hburst),
    .hprot       (pin_hprot),
    .hwdata      (pin_hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .clk_core    (clk_core),
    .rst_core_n  (pin_rst_core_n),
    .hclk        (hclk),
    .hresetn     (pin_hresetn),
    .test_mode   (pin_test_mode),
    .scan_en     (pin_scan_en),
    .scan_in     (pin_scan_in),
    .scan_out    (scan_out),
    .mbist_en    (pin_mbist_en),
    .mbist_start (pin_mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;
  localparam int       READY_PORTS   = 6;
  localparam real      HCLK_HALF     = 1.25;
  localparam real      HCLK_PHASE    = 0.37;

  typedef struct {
    bit        valid;
    bit        sop;
    bit        eop;
    bit [31:0] data;
    int        uid;
    int        index;
  } lane_slot_t;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] wdata;
  } ahb_op_t;

  // counters as read on AHB
  typedef struct {
    int hdr_err[LANES];
    int drop[LANES];
    int discard[LANES];
    int trunc[LANES];
    int overlen[LANES];
    int late;
    int skip;
    int parity;
    int frag;
    int full;
    int underflow[STREAMS];
    int overflow[STREAMS];
  } counters_t;

  // Every bench task is a method of this class: Verilator would otherwise inline each task at every call.
  class bench;
    int errors;
    int error_prints;

    function new();
      make_lists();
    endfunction

    function void error(string message);
      errors++;
      if (error_prints < 40) begin
        $display("ERROR @%0d: %s", core_cycle, message);
        error_prints++;
      end else if (error_prints == 40) begin
        $display("ERROR: further errors not printed");
        error_prints++;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", core_cycle, message);
    endfunction

    `include "dptun_rx_drive.svh"
    `include "dptun_rx_monitor.svh"
    `include "dptun_rx_ahb.svh"
    `include "dptun_rx_traffic.svh"
    `include "dptun_rx_check.svh"
    `include "dptun_rx_tests.svh"
    `include "dptun_rx_cut_latency.svh"

    task run();
      errors = 0;
      error_prints = 0;
      note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
      power_on_reset();
      case (test_name)
        "workload":  test_workload();
        "ready":     test_ready();
        "lanes":     test_lanes();
        "shapes":    test_shapes();
        "resets":    test_resets();
        "sdp":       test_sdp();
        "audio":     test_audio();
        "ahb":       test_ahb();
        "bist":      test_bist(0);
        "bist_fail": test_bist(1);
        default:     error($sformatf("unknown test %s", test_name));
      endcase
      check_audio_end();
      $display("SUMMARY test %s seed %0d: %0d core cycles, %0d phases, %0d video packets, %0d SDPs, %0d audio frames, %0d AHB transfers, %0d errors",
               test_name, seed, core_cycle, phase_count, total_video, total_sdp, total_frames, ahb_transfers, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    endtask
  endclass

  bench tb;

  // read options, start clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    core_half = core_period / 2.0;
    core_drive = core_period / 10.0;
    hclk_drive = 0.25;
    random = new(64'(seed) * 64'd7919 + 64'd17);
    tb = new();
    tb.init_ports();
    apply_pins();
    clk_core = 1'b0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // hclk at 2.5 ns, at an odd phase to clk_core
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // count cycles: core cycle N is the edge that samples what was driven after edge N-1
  initial begin
    core_cycle = 0;
    forever begin
      @(posedge clk_core);
      core_cycle = core_cycle + 1;
      #(core_drive);
      if (tb != null) begin
        tb.drive_lanes();
        tb.drive_readies();
      end
      apply_pins();
    end
  end

  // apply AHB requests just after each hclk edge, other inputs when they are announced
  initial begin
    forever begin
      @(posedge hclk);
      #(hclk_drive + 0.01);
      apply_pins();
    end
  end

  always @(pins_changed) apply_pins();

  initial begin
    hclk_cycle = 0;
    forever begin
      @(posedge hclk);
      hclk_cycle = hclk_cycle + 1;
    end
  end

  // sample outputs half a cycle ahead of the edge that moves them
  always @(negedge clk_core) begin
    if (tb != null) tb.sample_core();
  end

  always @(negedge hclk) begin
    if (tb != null) tb.sample_hclk();
  end

  // watchdog
  initial begin
    wait (core_cycle > 10);
    while (core_cycle < 400000) begin
      @(posedge clk_core);
    end
    $display("ERROR: watchdog expired after %0d core cycles in test %s", core_cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // run the selected test
  initial begin
    #(0.01);
    tb.run();
    $finish;
  end

endmodule
