// BIST broadcast pipeline stage

module mbist_pipe (
  input        clk,
  input        rst,
  input        in_active,
  input        in_clear,
  input        in_req,
  input        in_we,
  input        in_cmp,
  input        in_data,
  input  [7:0] in_addr,
  output       out_active,
  output       out_clear,
  output       out_req,
  output       out_we,
  output       out_cmp,
  output       out_data,
  output [7:0] out_addr
);

  reg       active_q;
  reg       clear_q;
  reg       req_q;
  reg       we_q;
  reg       cmp_q;
  reg       data_q;
  reg [7:0] addr_q;

  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      clear_q  <= 1'b0;
      req_q    <= 1'b0;
      we_q     <= 1'b0;
      cmp_q    <= 1'b0;
      data_q   <= 1'b0;
      addr_q   <= 8'd0;
    end else begin
      active_q <= in_active;
      clear_q  <= in_clear;
      req_q    <= in_req;
      we_q     <= in_we;
      cmp_q    <= in_cmp;
      data_q   <= in_data;
      addr_q   <= in_addr;
    end
  end

  assign out_active = active_q;
  assign out_clear  = clear_q;
  assign out_req    = req_q;
  assign out_we     = we_q;
  assign out_cmp    = cmp_q;
  assign out_data   = data_q;
  assign out_addr   = addr_q;

endmodule
