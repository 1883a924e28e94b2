// Reorder memory wrapper, 128 x 64 two-port register file

module sram_rf128x64 (
  input         clk,
  input         rst,
  input         we,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         re,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         bist_active,
  input         bist_clear,
  input         bist_req,
  input         bist_we,
  input         bist_cmp,
  input         bist_data,
  input  [7:0]  bist_addr,
  output        bist_fail
);

  wire        m_we;
  wire [6:0]  m_waddr;
  wire [63:0] m_wdata;
  wire        m_re;
  wire [6:0]  m_raddr;

  reg         we_q;
  reg  [6:0]  waddr_q;
  reg  [63:0] wdata_q;
  reg         re_q;
  reg  [6:0]  raddr_q;
  reg         rvalid_q;
  reg  [63:0] rdata_q;
  wire [63:0] rd_out;

  mbist_collar #(
    .WIDTH (64),
    .ABITS (7)
  ) u_collar (
    .clk         (clk),
    .rst         (rst),
    .f_we        (we),
    .f_waddr     (waddr),
    .f_wdata     (wdata),
    .f_re        (re),
    .f_raddr     (raddr),
    .m_we        (m_we),
    .m_waddr     (m_waddr),
    .m_wdata     (m_wdata),
    .m_re        (m_re),
    .m_raddr     (m_raddr),
    .rdata_q     (rdata_q),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail)
  );

  // register every macro input
  always @(posedge clk) begin
    if (rst) begin
      we_q     <= 1'b0;
      re_q     <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      we_q     <= m_we;
      re_q     <= m_re;
      rvalid_q <= re_q;
    end
  end

  // hold address and data flops between accesses
  always @(posedge clk) begin
    if (m_we) begin
      waddr_q <= m_waddr;
      wdata_q <= m_wdata;
    end
  end

  always @(posedge clk) begin
    if (m_re) begin
      raddr_q <= m_raddr;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (rd_out)
  );

  // capture read data beside the macro
  always @(posedge clk) begin
    if (rvalid_q) begin
      rdata_q <= rd_out;
    end
  end

  assign rdata = rdata_q;

endmodule
