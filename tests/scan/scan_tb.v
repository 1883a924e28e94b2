// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS  = 16;
  localparam STRIPES = 64;
  localparam TAIL    = 48;

  reg               tester_clk;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Each word is {parity, length} for one chain, from the chain description.
  reg  [31:0] expected [0:CHAINS-1];
  reg  [8*256-1:0] expect_file;
  integer length [0:CHAINS-1];
  reg     parity [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer last_one [0:CHAINS-1];
  reg     previous [0:CHAINS-1];
  reg     older [0:CHAINS-1];
  integer chain, cycle, cycles, longest, failed;
  reg     want, seen;

  // In shift mode one tester clock drives both domains.
  dptun_rx dut (
    .lane0_valid (1'b0), .lane0_sop (1'b0), .lane0_eop (1'b0), .lane0_data (32'b0),
    .lane1_valid (1'b0), .lane1_sop (1'b0), .lane1_eop (1'b0), .lane1_data (32'b0),
    .lane2_valid (1'b0), .lane2_sop (1'b0), .lane2_eop (1'b0), .lane2_data (32'b0),
    .strm_ready  (1'b1),
    .aud0_ready  (1'b1), .aud1_ready (1'b1), .aud2_ready (1'b1), .aud3_ready (1'b1),
    .sdp_ready   (1'b1),
    .hsel        (1'b0), .haddr (12'b0), .htrans (2'b0), .hwrite (1'b0), .hsize (3'b0),
    .hburst      (3'b0), .hprot (4'b0), .hwdata (32'b0), .hready (1'b1),
    .clk_core    (tester_clk),
    .rst_core_n  (1'b1),
    .hclk        (tester_clk),
    .hresetn     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_start (1'b0)
  );

  // The stripes (0011) come first, then each chain gets a single one at its
  // own cycle, so that two chains crossed over show up too.
  function pattern(input integer index, input integer step);
    begin
      if (step <= STRIPES) begin
        pattern = ((step - 1) / 2) % 2;
      end else begin
        pattern = step == STRIPES + 3 + 2 * index;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("scan_sim: FAIL, no +expect= file given");
      $finish(0);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      expected[chain] = 32'hxxxxxxxx;
    end
    $readmemh(expect_file, expected);

    // read the expected lengths and parities
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^expected[chain] === 1'bx || expected[chain][30:0] == 0) begin
        $display("scan_sim: FAIL, chain %0d has no expected length", chain);
        failed = 1;
      end
      length[chain] = expected[chain][30:0];
      parity[chain] = expected[chain][31];
      errors[chain] = 0;
      first_error[chain] = 0;
      inverted[chain] = 0;
      compared[chain] = 0;
      last_one[chain] = 0;
      previous[chain] = 1'bx;
      older[chain] = 1'bx;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (failed) begin
      $finish(0);
    end
    cycles = longest + STRIPES + TAIL;
    $display("scan_sim: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);
    $fflush;

    // Shift on the rising edge, drive and sample on the falling one.
    tester_clk = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = pattern(chain, 1);
    end
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      #5 tester_clk = 1'b1;
      #5 tester_clk = 1'b0;

      // compare every scan_out with the bit shifted in length cycles ago
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen = scan_out[chain];
        if (cycle < length[chain]) begin
          want = 1'bx;
        end else begin
          want = pattern(chain, cycle - length[chain] + 1) ^ parity[chain];
        end
        if (seen !== want) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
            $display("scan_sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, want);
          end
          errors[chain] = errors[chain] + 1;
        end
        if (want !== 1'bx) begin
          compared[chain] = compared[chain] + 1;
          if (seen === !want) begin
            inverted[chain] = inverted[chain] + 1;
          end
        end
        // A bit unlike both its neighbours can only be the single one, the stripes come in pairs.
        if ((older[chain] === 1'b0 || older[chain] === 1'b1) && previous[chain] === !older[chain] && seen === older[chain]) begin
          last_one[chain] = cycle - 1;
        end
        older[chain] = previous[chain];
        previous[chain] = seen;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern(chain, cycle + 1);
      end
      if (cycle % 200 == 0) begin
        $display("scan_sim: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
    end

    // report each chain, with the length that the single one gives
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) begin
        $display("scan_sim: chain %0d: %0d flops, parity %0d, ok", chain, length[chain], parity[chain]);
      end else begin
        failed = failed + 1;
        if (inverted[chain] == compared[chain]) begin
          $display("scan_sim: chain %0d: FAIL, every bit arrived inverted, so the parity is wrong", chain);
        end else if (last_one[chain] == 0) begin
          $display("scan_sim: chain %0d: FAIL, %0d mismatches from cycle %0d, the single one never came out",
                   chain, errors[chain], first_error[chain]);
        end else begin
          $display("scan_sim: chain %0d: FAIL, %0d mismatches from cycle %0d, the single one came out after %0d cycles, expected %0d",
                   chain, errors[chain], first_error[chain], last_one[chain] - (STRIPES + 3 + 2 * chain) + 1, length[chain]);
        end
      end
    end
    if (failed) begin
      $display("scan_sim: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_sim: PASS, %0d chains", CHAINS);
    end
    $finish(0);
  end

endmodule
