// Valid/ready register slice

module reg_slice #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg             skid_valid_q;
  reg [WIDTH-1:0] skid_data_q;

  // out_ready feeds only these load enables
  wire out_load  = ~out_valid_q | out_ready;
  wire skid_load = in_valid & ~skid_valid_q & ~out_load;

  always @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= skid_valid_q | in_valid;
      skid_valid_q <= 1'b0;
    end else if (skid_load) begin
      skid_valid_q <= 1'b1;
    end
  end

  // drain the skid entry first
  always @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready  = ~skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
