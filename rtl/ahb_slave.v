// AHB-Lite register slave

module ahb_slave (
  input              hclk,
  input              hresetn,
  input              hclk_link_rst,
  input              test_en,

  // AHB-Lite
  input              hsel,
  input      [11:0]  haddr,
  input              htrans_active,
  input              hwrite,
  input      [2:0]   hsize,
  input      [31:0]  hwdata,
  input              hready,
  output             hreadyout,
  output     [31:0]  hrdata,
  output             hresp,

  // configuration registers
  output             image_write,
  output             rx_en,
  output     [7:0]   hop_id,
  output     [3:0]   stream_en,
  output     [7:0]   gap_limit,
  output     [15:0]  skew_timeout,
  output     [8:0]   start_level,
  output     [4:0]   kp_shift,
  output     [4:0]   ki_shift,
  output     [4:0]   kl_shift,
  output     [127:0] freq_init,
  input              cfg_loaded,
  input              cfg_pending,

  // BIST start request
  output             bist_toggle,

  // status snapshot
  input              status_valid,
  input      [47:0]  hdr_err_count,
  input      [47:0]  drop_count,
  input      [47:0]  discard_count,
  input      [47:0]  trunc_count,
  input      [23:0]  overlen_count,
  input      [15:0]  late_count,
  input      [15:0]  skip_total,
  input      [7:0]   parity_count,
  input      [7:0]   frag_count,
  input      [7:0]   full_count,
  input      [31:0]  underflow_count,
  input      [31:0]  overflow_count,
  input      [35:0]  level,
  input      [3:0]   aud_running,
  input      [159:0] freq,
  input              bist_done,
  input              bist_fail,
  input              bist_running,
  input      [17:0]  bist_result
);

  localparam [31:0] ID_VALUE = 32'h4454_5258;

  localparam [5:0] CTRL         = 6'd1;
  localparam [5:0] HOPID        = 6'd2;
  localparam [5:0] STREAM_EN    = 6'd3;
  localparam [5:0] GAP_LIMIT    = 6'd4;
  localparam [5:0] SKEW_TIMEOUT = 6'd5;
  localparam [5:0] AUD_START    = 6'd6;
  localparam [5:0] DPLL_GAIN    = 6'd7;
  localparam [5:0] FREQ_INIT0   = 6'd8;
  localparam [5:0] FREQ_INIT3   = 6'd11;
  localparam [5:0] BIST_CTRL    = 6'd13;

  wire hrst = ~hresetn;

  // decode the address phase
  wire       transfer     = hsel & htrans_active & hready;
  wire       word_access  = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (haddr[11:8] == 4'd0);
  wire [5:0] index        = haddr[7:2];
  wire       config_index = (index >= CTRL) & (index <= FREQ_INIT3);
  wire       read_word    = transfer & ~hwrite & word_access;
  wire       write_config = transfer & hwrite & word_access & config_index;
  wire       write_bist   = transfer & hwrite & word_access & (index == BIST_CTRL);

  // hold a read that meets the data phase of a write to the same register
  reg        write_q;
  reg  [3:0] write_index_q;
  wire       hazard = read_word & write_q & (index == {2'b00, write_index_q});

  reg        bist_write_q;
  reg        wait_q;
  reg        hreadyout_q;
  reg  [5:0] read_index_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      write_q      <= 1'b0;
      bist_write_q <= 1'b0;
      wait_q       <= 1'b0;
      hreadyout_q  <= 1'b1;
    end else begin
      write_q      <= write_config;
      bist_write_q <= write_bist;
      wait_q       <= hazard;
      hreadyout_q  <= ~hazard;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_config)
      write_index_q <= index[3:0];
    if (read_word)
      read_index_q <= index;
  end

  // write the configuration registers in the data phase
  wire [11:1] write_sel;

  genvar i;
  generate
    for (i = 1; i < 12; i = i + 1) begin : decode
      assign write_sel[i] = write_q & (write_index_q == i);
    end
  endgenerate

  reg        rx_en_q;
  reg  [7:0] hop_id_q;
  reg  [3:0] stream_en_q;
  reg  [7:0] gap_limit_q;
  reg  [8:0] start_level_q;
  reg  [4:0] kp_shift_q;
  reg  [4:0] ki_shift_q;
  reg  [4:0] kl_shift_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      rx_en_q       <= 1'b1;
      hop_id_q      <= 8'h00;
      stream_en_q   <= 4'hF;
      gap_limit_q   <= 8'd16;
      start_level_q <= 9'd128;
      kp_shift_q    <= 5'd4;
      ki_shift_q    <= 5'd8;
      kl_shift_q    <= 5'd12;
    end else begin
      if (write_sel[CTRL])
        rx_en_q <= hwdata[0];
      if (write_sel[HOPID])
        hop_id_q <= hwdata[7:0];
      if (write_sel[STREAM_EN])
        stream_en_q <= hwdata[3:0];
      if (write_sel[GAP_LIMIT])
        gap_limit_q <= hwdata[7:0];
      if (write_sel[AUD_START])
        start_level_q <= hwdata[8:0];
      if (write_sel[DPLL_GAIN]) begin
        kp_shift_q <= hwdata[4:0];
        ki_shift_q <= hwdata[12:8];
        kl_shift_q <= hwdata[20:16];
      end
    end
  end

  // gate the wide registers, which change only on their own writes
  wire        skew_clk;
  reg  [15:0] skew_timeout_q;

  clk_gate skew_gate (
    .clk     (hclk),
    .en      (write_sel[SKEW_TIMEOUT] | hrst),
    .test_en (test_en),
    .gclk    (skew_clk)
  );

  always_ff @(posedge skew_clk) begin
    if (hrst)
      skew_timeout_q <= 16'd256;
    else
      skew_timeout_q <= hwdata[15:0];
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : freq_reg
      wire        freq_clk;
      reg  [31:0] freq_init_q;

      clk_gate freq_gate (
        .clk     (hclk),
        .en      (write_sel[FREQ_INIT0 + i] | hrst),
        .test_en (test_en),
        .gclk    (freq_clk)
      );

      always_ff @(posedge freq_clk) begin
        if (hrst)
          freq_init_q <= 32'd0;
        else
          freq_init_q <= hwdata;
      end

      assign freq_init[32*i +: 32] = freq_init_q;
    end
  endgenerate

  // toggle the BIST request on a write of 1
  reg bist_toggle_q;

  always_ff @(posedge hclk) begin
    if (hclk_link_rst)
      bist_toggle_q <= 1'b0;
    else if (bist_write_q & hwdata[0])
      bist_toggle_q <= ~bist_toggle_q;
  end

  // select the read data
  wire [5:0] read_index = wait_q ? read_index_q : index;
  reg [31:0] config_word;
  reg [31:0] status_word;

  always @(*) begin
    config_word = 32'd0;
    case (read_index)
      6'd0:  config_word = ID_VALUE;
      6'd1:  config_word = {31'd0, rx_en_q};
      6'd2:  config_word = {24'd0, hop_id_q};
      6'd3:  config_word = {28'd0, stream_en_q};
      6'd4:  config_word = {24'd0, gap_limit_q};
      6'd5:  config_word = {16'd0, skew_timeout_q};
      6'd6:  config_word = {23'd0, start_level_q};
      6'd7:  config_word = {11'd0, kl_shift_q, 3'd0, ki_shift_q, 3'd0, kp_shift_q};
      6'd8:  config_word = freq_init[31:0];
      6'd9:  config_word = freq_init[63:32];
      6'd10: config_word = freq_init[95:64];
      6'd11: config_word = freq_init[127:96];
      6'd12: config_word = {30'd0, cfg_pending | write_q, cfg_loaded};
      default: config_word = 32'd0;
    endcase
  end

  always @(*) begin
    status_word = 32'd0;
    case (read_index)
      6'd14: status_word = {29'd0, bist_running, bist_fail, bist_done};
      6'd15: status_word = {14'd0, bist_result};
      6'd16: status_word = {16'd0, hdr_err_count[15:0]};
      6'd17: status_word = {16'd0, drop_count[15:0]};
      6'd18: status_word = {16'd0, discard_count[15:0]};
      6'd19: status_word = {16'd0, trunc_count[15:0]};
      6'd20: status_word = {16'd0, hdr_err_count[31:16]};
      6'd21: status_word = {16'd0, drop_count[31:16]};
      6'd22: status_word = {16'd0, discard_count[31:16]};
      6'd23: status_word = {16'd0, trunc_count[31:16]};
      6'd24: status_word = {16'd0, hdr_err_count[47:32]};
      6'd25: status_word = {16'd0, drop_count[47:32]};
      6'd26: status_word = {16'd0, discard_count[47:32]};
      6'd27: status_word = {16'd0, trunc_count[47:32]};
      6'd28: status_word = {8'd0, overlen_count};
      6'd29: status_word = {16'd0, late_count};
      6'd30: status_word = {16'd0, skip_total};
      6'd31: status_word = {8'd0, full_count, frag_count, parity_count};
      6'd32: status_word = {16'd0, overflow_count[7:0], underflow_count[7:0]};
      6'd33: status_word = {16'd0, overflow_count[15:8], underflow_count[15:8]};
      6'd34: status_word = {16'd0, overflow_count[23:16], underflow_count[23:16]};
      6'd35: status_word = {16'd0, overflow_count[31:24], underflow_count[31:24]};
      6'd36: status_word = {aud_running[0], 22'd0, level[8:0]};
      6'd37: status_word = {aud_running[1], 22'd0, level[17:9]};
      6'd38: status_word = {aud_running[2], 22'd0, level[26:18]};
      6'd39: status_word = {aud_running[3], 22'd0, level[35:27]};
      6'd40: status_word = freq[31:0];
      6'd41: status_word = {24'd0, freq[39:32]};
      6'd42: status_word = freq[71:40];
      6'd43: status_word = {24'd0, freq[79:72]};
      6'd44: status_word = freq[111:80];
      6'd45: status_word = {24'd0, freq[119:112]};
      6'd46: status_word = freq[151:120];
      6'd47: status_word = {24'd0, freq[159:152]};
      default: status_word = 32'd0;
    endcase
  end

  // load hrdata at the end of the address phase, or in the wait state
  reg [31:0] hrdata_q;

  always_ff @(posedge hclk) begin
    if (hrst)
      hrdata_q <= 32'd0;
    else if (wait_q | read_word)
      hrdata_q <= config_word | (status_word & {32{status_valid}});
    else if (transfer & ~hwrite)
      hrdata_q <= 32'd0;
  end

  assign hreadyout    = hreadyout_q;
  assign hrdata       = hrdata_q;
  assign hresp        = 1'b0;

  assign image_write  = write_q;
  assign rx_en        = rx_en_q;
  assign hop_id       = hop_id_q;
  assign stream_en    = stream_en_q;
  assign gap_limit    = gap_limit_q;
  assign skew_timeout = skew_timeout_q;
  assign start_level  = start_level_q;
  assign kp_shift     = kp_shift_q;
  assign ki_shift     = ki_shift_q;
  assign kl_shift     = kl_shift_q;
  assign bist_toggle  = bist_toggle_q;

endmodule
