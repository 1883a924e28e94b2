// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];
  reg [8*32-1:0] fault_name;
  reg        stuck;

  // +sram_fault=NAME holds bit 3 of every word at 1 in each instance of that macro
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      stuck = fault_name == "fakeram7_128x64";
    end
  end

  // read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | ({64{stuck}} & 64'h8);
    end
  end

endmodule
