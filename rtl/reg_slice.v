// Valid/ready register slice

module reg_slice #(
  parameter WIDTH = 64,
  parameter CTRL  = 0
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

  localparam DATA = WIDTH - CTRL;

  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg             skid_valid_q;
  reg [WIDTH-1:0] skid_data_q;

  // out_ready feeds only these load enables
  wire out_load  = ~out_valid_q | out_ready;
  wire out_take  = out_load & (skid_valid_q | in_valid);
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
    if (out_take) begin
      out_data_q[DATA-1:0] <= skid_valid_q ? skid_data_q[DATA-1:0] : in_data[DATA-1:0];
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_data_q[DATA-1:0] <= in_data[DATA-1:0];
    end
  end

  // The top CTRL bits (sop, eop, id) are reset, so that no control output is unknown before the first transfer.
  generate
    if (CTRL > 0) begin : g_ctrl
      always @(posedge clk) begin
        if (rst) begin
          out_data_q[WIDTH-1:DATA] <= {CTRL{1'b0}};
        end else if (out_take) begin
          out_data_q[WIDTH-1:DATA] <= skid_valid_q ? skid_data_q[WIDTH-1:DATA] : in_data[WIDTH-1:DATA];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          skid_data_q[WIDTH-1:DATA] <= {CTRL{1'b0}};
        end else if (skid_load) begin
          skid_data_q[WIDTH-1:DATA] <= in_data[WIDTH-1:DATA];
        end
      end
    end
  endgenerate

  assign in_ready  = ~skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
