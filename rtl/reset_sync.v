// Reset release synchronizer

module reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out
);

  reg [1:0] stage;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the raw reset is passed on, so the tester controls every reset directly.
  assign rst_out = test_mode ? ~rst_in_n : ~stage[1];

endmodule
