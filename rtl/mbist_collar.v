// Memory BIST collar

module mbist_collar #(
  parameter WIDTH = 64,
  parameter ABITS = 7
) (
  input              clk,
  input              rst,

  // functional side
  input              f_we,
  input  [ABITS-1:0] f_waddr,
  input  [WIDTH-1:0] f_wdata,
  input              f_re,
  input  [ABITS-1:0] f_raddr,

  // to the macro input flops
  output             m_we,
  output [ABITS-1:0] m_waddr,
  output [WIDTH-1:0] m_wdata,
  output             m_re,
  output [ABITS-1:0] m_raddr,

  // read data flops of the wrapper
  input  [WIDTH-1:0] rdata_q,

  // broadcast
  input              bist_active,
  input              bist_clear,
  input              bist_req,
  input              bist_we,
  input              bist_cmp,
  input              bist_data,
  input  [7:0]       bist_addr,
  output             bist_fail
);

  // ignore addresses past the macro depth
  wire in_range = (bist_addr >> ABITS) == 8'd0;
  wire b_op     = bist_req & in_range;

  assign m_we    = bist_active ? (b_op & bist_we) : f_we;
  assign m_waddr = bist_active ? bist_addr[ABITS-1:0] : f_waddr;
  assign m_wdata = bist_active ? {WIDTH{bist_data}} : f_wdata;
  assign m_re    = bist_active ? (b_op & ~bist_we) : f_re;
  assign m_raddr = bist_active ? bist_addr[ABITS-1:0] : f_raddr;

  // delay the compare to the read data flops (three cycles)
  reg [2:0] cmp_pipe;
  reg [2:0] exp_pipe;
  reg       fail_q;

  always @(posedge clk) begin
    if (rst) begin
      cmp_pipe <= 3'b000;
      exp_pipe <= 3'b000;
    end else begin
      cmp_pipe <= {cmp_pipe[1:0], bist_active & b_op & ~bist_we & bist_cmp};
      exp_pipe <= {exp_pipe[1:0], bist_data};
    end
  end

  wire mismatch = rdata_q != {WIDTH{exp_pipe[2]}};

  // sticky fail bit, cleared at each start
  always @(posedge clk) begin
    if (rst | bist_clear) begin
      fail_q <= 1'b0;
    end else if (cmp_pipe[2] & mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
