// Audio NCO testbench

`timescale 1ns/1ps

module audio_nco_tb;

  localparam integer RUN_CYCLES = 120000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  integer carries = 0;
  integer seed = 11;

  reg  [31:0] freq_init = 32'd0;
  reg         upd = 1'b0;
  reg  [39:0] upd_word = 40'd0;
  wire [39:0] freq;
  wire        carry;
  wire [23:0] count;

  audio_nco dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .freq_init (freq_init),
    .upd       (upd),
    .upd_word  (upd_word),
    .freq      (freq),
    .carry     (carry),
    .count     (count)
  );

  // expected word and the exact sum of all words added since reset
  reg         owned = 1'b0;
  reg  [39:0] word_expected = 40'd0;
  reg  [55:0] sum = 56'd0;
  reg  [55:0] held;
  reg  [23:0] count_expected;

  // accumulate the word that the NCO adds at this edge
  always @(posedge clk) begin
    if (rst) begin
      sum <= 56'd0;
    end else begin
      sum <= sum + {16'd0, freq};
      if (carry)
        carries = carries + 1;
    end
  end

  // check the word, the count and the held phase after an edge
  // The phase, the carries still in flight and the carry count together must
  // hold the exact sum, so a flipped or lost accumulator bit shows at once even
  // where the paced rate barely moves.
  task check_edge;
    begin
      if (freq !== word_expected) begin
        errors = errors + 1;
        if (errors < 10)
          $display("audio_nco_tb: FAIL word %h, expected %h at cycle %0d", freq, word_expected, cycle);
      end

      held = {dut.frames + {15'd0, dut.carry_q}, dut.phase}
           + ({55'd0, dut.carry_mid} << 27) + ({55'd0, dut.carry_low} << 14);
      if (held !== sum) begin
        errors = errors + 1;
        if (errors < 10)
          $display("audio_nco_tb: FAIL accumulator holds %h, sum of words %h at cycle %0d", held, sum, cycle);
      end

      count_expected = sum[55:32];
      if (count !== count_expected && count !== count_expected - 24'd1) begin
        errors = errors + 1;
        if (errors < 10)
          $display("audio_nco_tb: FAIL count %h, expected %h or one less at cycle %0d", count, count_expected, cycle);
      end
    end
  endtask

  // pick a word for a phase of the run
  function [39:0] pick_word(input integer phase_index);
    case (phase_index % 6)
      0: pick_word = {$random(seed), $random(seed)} & 40'h00_FFFF_FFFF;
      1: pick_word = {40{1'b1}};
      2: pick_word = 40'h00_0000_3FFF;
      3: pick_word = {$random(seed), $random(seed)};
      4: pick_word = 40'h00_07FF_C000;
      default: pick_word = 40'h00_0284_3EBF;
    endcase
  endfunction

  integer k;
  integer next_change;

  initial begin
    $display("audio_nco_tb: %0d cycles, FREQ_INIT writes then loop updates", RUN_CYCLES);

    // start from FREQ_INIT and change it while the loop does not own the word
    freq_init = 32'hFFFF_FFFF;
    word_expected = {8'd0, freq_init};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    next_change = 5000;
    k = 0;

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_edge;
      upd = 1'b0;

      if (cycle == next_change) begin
        k = k + 1;
        next_change = next_change + 3000 + ($random(seed) & 4095);

        // FREQ_INIT writes take effect until the first update, later ones are ignored
        if (k < 4 || (k % 5 == 0)) begin
          freq_init = pick_word(k);
          if (!owned)
            word_expected = {8'd0, freq_init};
        end else begin
          upd = 1'b1;
          upd_word = pick_word(k);
          word_expected = upd_word;
          owned = 1'b1;
        end
      end

      if (cycle % 20000 == 0)
        $display("audio_nco_tb: cycle %0d, %0d carries, word %h", cycle, carries, freq);
    end

    if (carries == 0) begin
      errors = errors + 1;
      $display("audio_nco_tb: FAIL no carry in the run");
    end

    $display("audio_nco_tb: %0d carries, count %h", carries, count);
    if (errors == 0)
      $display("audio_nco_tb: PASS");
    else
      $display("audio_nco_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
