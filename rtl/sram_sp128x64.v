// SDP store wrapper, 128 x 64 single port

module sram_sp128x64 (
  input          clk,
  input          rst,
  input          req,
  input          we,
  input  [6:0]   addr,
  input  [63:0] wdata,
  output [63:0] rdata,
  input          bist_active,
  input          bist_clear,
  input          bist_req,
  input          bist_we,
  input          bist_cmp,
  input          bist_data,
  input  [7:0]   bist_addr,
  output         bist_fail
);

  wire         mem_ce;
  wire         mem_we;
  wire [6:0]   mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  sram_sp_regs #(
    .WIDTH (64),
    .ABITS (7)
  ) u_regs (
    .clk         (clk),
    .rst         (rst),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_cmp    (bist_cmp),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (mem_rdata)
  );

endmodule
