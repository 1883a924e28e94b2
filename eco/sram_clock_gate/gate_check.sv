// Release 1.2 gate checks: assertions bound into each macro model, which
// run with the held testbench (the sign-off configuration's extra bench).
//
// The plan (Release 1.2) says that each macro clock pin sees exactly the
// edges that access its macro, and that a core reset closes every gate:
// the wrappers' registered enables (we_q, re_q, ce_q) are reset to 0, so
// from the second clk_core edge after rst_core_n falls no macro clock pin
// has an edge until the reset is released. In test_mode or scan_en the
// gates' test input passes every edge, and neither rule applies.
//
// The checks read only the macro's own pins and the testbench's clock,
// reset and test pins, so they run the same on the RTL and on any netlist
// that keeps the macro instances.

module gate_check (
  input clk,  // the macro clock pin
  input en    // the enable of that pin's port: ce_in, wen_in or ren_in
);

  // clk_core edges seen while rst_core_n was low, up to the present edge
  int unsigned reset_edges = 0;

  always @(posedge dptun_rx_tb.clk_core) begin
    reset_edges <= dptun_rx_tb.pin_rst_core_n ? 0 : reset_edges + 1;
  end

  // Read before this time step's register updates, as the macro reads its pins.
  always @(posedge clk) begin
    if (!(dptun_rx_tb.pin_test_mode || dptun_rx_tb.pin_scan_en)) begin
      if (en !== 1'b1) begin
        $error("gate check: %m: a macro clock edge with its enable at %b", en);
      end
      if (!dptun_rx_tb.pin_rst_core_n && reset_edges >= 1) begin
        $error("gate check: %m: a macro clock edge at clk_core edge %0d of a core reset", reset_edges + 1);
      end
    end
  end

endmodule

bind fakeregfile_128x64 gate_check u_gate_check_w (.clk (wclk), .en (wen_in));
bind fakeregfile_128x64 gate_check u_gate_check_r (.clk (rclk), .en (ren_in));
bind fakeram7_128x64 gate_check u_gate_check (.clk (clk), .en (ce_in));
bind fakeram_256x128 gate_check u_gate_check (.clk (clk), .en (ce_in));
