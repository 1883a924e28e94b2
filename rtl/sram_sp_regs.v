// Single-port SRAM collar and port registers

module sram_sp_regs #(
  parameter WIDTH = 128,
  parameter ABITS = 8
) (
  input          clk,
  input          rst,
  input          req,
  input          we,
  input  [ABITS-1:0] addr,
  input  [WIDTH-1:0] wdata,
  output [WIDTH-1:0] rdata,
  input          bist_active,
  input          bist_clear,
  input          bist_req,
  input          bist_we,
  input          bist_cmp,
  input          bist_data,
  input  [7:0]   bist_addr,
  output         bist_fail,
  output         mem_ce,
  output         mem_we,
  output [ABITS-1:0] mem_addr,
  output [WIDTH-1:0] mem_wdata,
  input  [WIDTH-1:0] mem_rdata
);

  wire         m_we;
  wire [ABITS-1:0] m_waddr;
  wire [WIDTH-1:0] m_wdata;
  wire         m_re;
  wire [ABITS-1:0] m_raddr;

  reg          ce_q;
  reg          we_q;
  reg  [ABITS-1:0] addr_q;
  reg  [WIDTH-1:0] wdata_q;
  reg          rvalid_q;
  reg  [WIDTH-1:0] rdata_q;

  mbist_collar #(
    .WIDTH (WIDTH),
    .ABITS (ABITS)
  ) u_collar (
    .clk         (clk),
    .rst         (rst),
    .f_we        (req & we),
    .f_waddr     (addr),
    .f_wdata     (wdata),
    .f_re        (req & ~we),
    .f_raddr     (addr),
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
      ce_q     <= 1'b0;
      we_q     <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      ce_q     <= m_we | m_re;
      we_q     <= m_we;
      rvalid_q <= m_re;
    end
  end

  // hold address and data flops between accesses
  always @(posedge clk) begin
    if (m_we | m_re) begin
      addr_q <= m_we ? m_waddr : m_raddr;
    end
  end

  always @(posedge clk) begin
    if (m_we) begin
      wdata_q <= m_wdata;
    end
  end

  assign mem_ce    = ce_q;
  assign mem_we    = we_q;
  assign mem_addr  = addr_q;
  assign mem_wdata = wdata_q;

  // capture read data beside the macro
  reg rcapture_q;

  always @(posedge clk) begin
    if (rst) begin
      rcapture_q <= 1'b0;
    end else begin
      rcapture_q <= rvalid_q;
    end
  end

  always @(posedge clk) begin
    if (rcapture_q) begin
      rdata_q <= mem_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
