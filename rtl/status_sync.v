// Status snapshot crossing

module status_sync (
  // clk_core side
  input          clk_core,
  input          core_link_rst,
  input          test_en,
  input  [556:0] core_status,

  // hclk side
  input          hclk,
  input          hclk_link_rst,
  input          crst_in_hclk,
  output [556:0] status,
  output         status_valid
);

  // take a snapshot each time the previous one has been acknowledged
  reg  req_q;
  reg  ack_q;
  wire ack_core;
  wire start = ~req_q & ~ack_core;

  always_ff @(posedge clk_core) begin
    if (core_link_rst)
      req_q <= 1'b0;
    else
      req_q <= ~ack_core;
  end

  wire         snap_clk;
  reg  [556:0] snap_q;

  clk_gate snap_gate (
    .clk     (clk_core),
    .en      (start),
    .test_en (test_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk)
    snap_q <= core_status;

  sync_2ff #(.WIDTH(1)) ack_sync (
    .clk (clk_core),
    .rst (core_link_rst),
    .d   (ack_q),
    .q   (ack_core)
  );

  // copy the snapshot on the rising synchronized request
  wire req_hclk;
  wire capture = req_hclk & ~ack_q;

  sync_2ff #(.WIDTH(1)) req_sync (
    .clk (hclk),
    .rst (hclk_link_rst),
    .d   (req_q),
    .q   (req_hclk)
  );

  always_ff @(posedge hclk) begin
    if (hclk_link_rst)
      ack_q <= 1'b0;
    else
      ack_q <= req_hclk;
  end

  wire         copy_clk;
  reg  [556:0] copy_q;

  clk_gate copy_gate (
    .clk     (hclk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk)
    copy_q <= snap_q;

  // The copy itself has no reset. Reads show zero from a core reset until
  // the first snapshot taken after it arrives, because the counters restart.
  reg valid_q;

  always_ff @(posedge hclk) begin
    if (crst_in_hclk)
      valid_q <= 1'b0;
    else if (capture)
      valid_q <= 1'b1;
  end

  assign status       = copy_q;
  assign status_valid = valid_q;

endmodule
