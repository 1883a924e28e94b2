// Configuration image crossing

module cfg_sync (
  // hclk side
  input              hclk,
  input              hclk_link_rst,
  input              test_en,
  input              image_write,
  input              rx_en,
  input      [7:0]   hop_id,
  input      [3:0]   stream_en,
  input      [7:0]   gap_limit,
  input      [15:0]  skew_timeout,
  input      [8:0]   start_level,
  input      [4:0]   kp_shift,
  input      [4:0]   ki_shift,
  input      [4:0]   kl_shift,
  input      [127:0] freq_init,
  output             loaded,
  output             pending,

  // clk_core side
  input              clk_core,
  input              core_link_rst,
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
  output     [127:0] cfg_freq_init
);

  // image without rx_en, which the core keeps only combined with cfg_open
  localparam IMAGE_BITS = 188;
  localparam [IMAGE_BITS-1:0] IMAGE_RESET = {8'h00, 4'hF, 8'd16, 16'd256, 9'd128, 5'd4, 5'd8, 5'd12, 128'd0};

  wire [IMAGE_BITS-1:0] image = {hop_id, stream_en, gap_limit, skew_timeout, start_level, kp_shift, ki_shift, kl_shift, freq_init};

  // send the image whenever it has changed and the link is idle
  reg  dirty_q;
  reg  req_q;
  reg  loaded_q;
  reg  ack_q;
  wire ack_hclk;
  wire start = dirty_q & ~req_q & ~ack_hclk;

  always_ff @(posedge hclk) begin
    if (hclk_link_rst) begin
      dirty_q  <= 1'b1;
      req_q    <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      dirty_q <= image_write | (dirty_q & ~start);
      req_q   <= start | (req_q & ~ack_hclk);
      if (req_q & ack_hclk)
        loaded_q <= 1'b1;
    end
  end

  // hold the image steady while the request is out
  wire                  hold_clk;
  reg                   hold_rx_en_q;
  reg  [IMAGE_BITS-1:0] hold_q;

  clk_gate hold_gate (
    .clk     (hclk),
    .en      (start),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_rx_en_q <= rx_en;
    hold_q       <= image;
  end

  sync_2ff #(.WIDTH(1)) ack_sync (
    .clk (hclk),
    .rst (hclk_link_rst),
    .d   (ack_q),
    .q   (ack_hclk)
  );

  // capture on the rising synchronized request, then acknowledge
  wire req_core;
  reg  open_q;
  reg  rx_en_q;
  wire capture = req_core & ~ack_q;

  sync_2ff #(.WIDTH(1)) req_sync (
    .clk (clk_core),
    .rst (core_link_rst),
    .d   (req_q),
    .q   (req_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      ack_q   <= 1'b0;
      open_q  <= 1'b0;
      rx_en_q <= 1'b0;
    end else begin
      ack_q <= req_core;
      if (capture) begin
        open_q  <= 1'b1;
        rx_en_q <= hold_rx_en_q;
      end
    end
  end

  wire                  image_clk;
  reg  [IMAGE_BITS-1:0] image_q;

  clk_gate image_gate (
    .clk     (clk_core),
    .en      (capture | core_link_rst),
    .test_en (test_en),
    .gclk    (image_clk)
  );

  always_ff @(posedge image_clk) begin
    if (core_link_rst)
      image_q <= IMAGE_RESET;
    else
      image_q <= hold_q;
  end

  assign loaded    = loaded_q;
  assign pending   = dirty_q | req_q;
  assign cfg_open  = open_q;
  assign cfg_rx_en = rx_en_q;
  assign {cfg_hop_id, cfg_stream_en, cfg_gap_limit, cfg_skew_timeout, cfg_start_level, cfg_kp_shift, cfg_ki_shift, cfg_kl_shift, cfg_freq_init} = image_q;

endmodule
