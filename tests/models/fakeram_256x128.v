// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];
  reg [8*32-1:0] fault_name;
  reg        stuck;

  // +sram_fault=NAME holds bit 3 of every word at 1 in each instance of that macro
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      stuck = fault_name == "fakeram_256x128";
    end
  end

  // read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | ({128{stuck}} & 128'h8);
    end
  end

endmodule
