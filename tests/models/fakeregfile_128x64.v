// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:127];
  reg [8*32-1:0] fault_name;
  reg        stuck;
  integer    bit_index;

  // +sram_fault=NAME holds bit 3 of every word at 1 in each instance of that macro
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      stuck = fault_name == "fakeregfile_128x64";
    end
  end

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index]) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // read returns the old word when both ports meet on one address
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | ({64{stuck}} & 64'h8);
    end
  end

endmodule
