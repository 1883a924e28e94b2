// SDP header array

module sdp_hdr_array (
  input         clk,
  input         rst,
  input         test_en,

  // write, one cycle after the request
  input         we,
  input  [6:0]  waddr,
  input  [31:0] wdata,

  // read, address {stream, slot}
  input  [6:0]  raddr,
  output [31:0] rdata
);

  reg [127:0] en_q;
  reg [31:0]  data_q;

  // register the one-hot entry enable for the clock gates
  always @(posedge clk) begin
    if (rst) begin
      en_q <= 128'd0;
    end else begin
      en_q <= {127'd0, we} << waddr;
    end
  end

  always @(posedge clk) begin
    data_q <= wdata;
  end

  wire [32*128-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : g_entry
      wire       gclk;
      reg [31:0] word_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (en_q[i]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        word_q <= data_q;
      end

      assign entries[32*i +: 32] = word_q;
    end
  endgenerate

  assign rdata = entries[32*raddr +: 32];

endmodule
