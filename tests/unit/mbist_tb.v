// Memory BIST controller unit bench
`timescale 1ps/1ps

module mbist_tb;

  reg clk = 1'b0;
  always #400 clk = ~clk;

  reg rst         = 1'b1;
  reg mbist_en    = 1'b0;
  reg mbist_start = 1'b0;
  reg reg_start   = 1'b0;

  wire        bist_active;
  wire        bist_clear;
  wire        bist_req;
  wire        bist_we;
  wire        bist_cmp;
  wire        bist_data;
  wire [7:0]  bist_addr;
  wire [17:0] bist_fail;
  wire        mbist_done;
  wire        mbist_fail;
  wire [17:0] mbist_result;

  mbist_ctrl dut (
    .clk          (clk),
    .rst          (rst),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .reg_start    (reg_start),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .result       (mbist_result)
  );

  // second broadcast stage, as the top adds it
  reg       pipe_active;
  reg       pipe_clear;
  reg       pipe_req;
  reg       pipe_we;
  reg       pipe_cmp;
  reg       pipe_data;
  reg [7:0] pipe_addr;

  always @(posedge clk) begin
    if (rst) begin
      pipe_active <= 1'b0;
      pipe_clear  <= 1'b0;
      pipe_req    <= 1'b0;
      pipe_we     <= 1'b0;
      pipe_cmp    <= 1'b0;
    end else begin
      pipe_active <= bist_active;
      pipe_clear  <= bist_clear;
      pipe_req    <= bist_req;
      pipe_we     <= bist_we;
      pipe_cmp    <= bist_cmp;
    end
    pipe_data <= bist_data;
    pipe_addr <= bist_addr;
  end

  // behavioural collars: 6 reorder, 8 jitter, 4 SDP store
  genvar m;
  generate
    for (m = 0; m < 18; m = m + 1) begin : macro
      localparam DEPTH = (m >= 6 && m < 14) ? 256 : 128;
      localparam WIDTH = (m >= 6 && m < 14) ? 128 : 64;

      collar_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) collar (
        .clk    (clk),
        .rst    (rst),
        .clear  (pipe_clear),
        .req    (pipe_req),
        .we     (pipe_we),
        .cmp    (pipe_cmp),
        .data   (pipe_data),
        .addr   (pipe_addr),
        .fail   (bist_fail[m])
      );
    end
  endgenerate

  integer errors = 0;

  task fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      $display("mbist_tb: ERROR at %0t ps: %0s", $time, what);
    end
  endtask

  // expected March C- operation list
  reg [7:0] exp_addr [0:2559];
  reg       exp_we   [0:2559];
  reg       exp_data [0:2559];

  integer e;
  integer a;
  integer n;

  task add_expected(input integer addr, input we, input data);
    begin
      exp_addr[n] = addr;
      exp_we[n]   = we;
      exp_data[n] = data;
      n = n + 1;
    end
  endtask

  task build_expected;
    begin
      n = 0;
      for (a = 0; a < 256; a = a + 1)
        add_expected(a, 1'b1, 1'b0);
      for (a = 0; a < 256; a = a + 1) begin
        add_expected(a, 1'b0, 1'b0);
        add_expected(a, 1'b1, 1'b1);
      end
      for (a = 0; a < 256; a = a + 1) begin
        add_expected(a, 1'b0, 1'b1);
        add_expected(a, 1'b1, 1'b0);
      end
      for (a = 255; a >= 0; a = a - 1) begin
        add_expected(a, 1'b0, 1'b0);
        add_expected(a, 1'b1, 1'b1);
      end
      for (a = 255; a >= 0; a = a - 1) begin
        add_expected(a, 1'b0, 1'b1);
        add_expected(a, 1'b1, 1'b0);
      end
      for (a = 0; a < 256; a = a + 1)
        add_expected(a, 1'b0, 1'b0);
    end
  endtask

  // check every operation at the controller outputs
  integer ops     = 0;
  integer clears  = 0;
  reg     down_only = 1'b0;

  always @(posedge clk) begin
    if (!rst && bist_clear)
      clears = clears + 1;
    if (!rst && bist_req) begin
      if (!bist_active)
        fail("request outside bist_active");
      if (ops < 2560) begin
        if (bist_addr !== exp_addr[ops] || bist_we !== exp_we[ops] || bist_data !== exp_data[ops] || bist_cmp !== ~exp_we[ops]) begin
          errors = errors + 1;
          $display("mbist_tb: ERROR op %0d: addr %0d we %0d data %0d cmp %0d, expected addr %0d we %0d data %0d",
                   ops, bist_addr, bist_we, bist_data, bist_cmp, exp_addr[ops], exp_we[ops], exp_data[ops]);
        end
      end
      if (ops == 1290 && down_only && bist_fail[16] !== 1'b0)
        fail("down-element fault found by an up element");
      ops = ops + 1;
    end
  end

  // run one pass and count cycles from the start pulse to done
  integer cycles;
  reg     started;

  task run_pass(input from_pin, input [17:0] expect_result);
    begin
      ops    = 0;
      clears = 0;
      @(posedge clk);
      #100;
      if (from_pin)
        mbist_start = 1'b1;
      else
        reg_start = 1'b1;
      cycles = 0;
      @(posedge clk);
      #100;
      reg_start = 1'b0;
      cycles = 1;
      started = bist_active;
      while ((!started || mbist_done !== 1'b1) && cycles < 5000) begin
        @(posedge clk);
        #100;
        cycles = cycles + 1;
        if (bist_active)
          started = 1'b1;
        if (cycles == 100 && mbist_done !== 1'b0)
          fail("done not cleared by start");
        if (cycles == 1000) begin
          reg_start = 1'b1;
          @(posedge clk);
          #100;
          reg_start = 1'b0;
          cycles = cycles + 1;
        end
      end
      mbist_start = 1'b0;
      if (cycles >= 4000)
        fail("BIST took 4000 cycles or more");
      if (ops != 2560)
        fail("operation count");
      if (clears != 1)
        fail("bist_clear count");
      if (bist_active !== 1'b0)
        fail("bist_active still high at done");
      if (mbist_result !== expect_result)
        fail("result");
      if (mbist_fail !== (expect_result != 18'd0))
        fail("fail flag");
      $display("mbist_tb: pass from %0s: %0d cycles start to done, %0d operations, fail %0d, result %05h",
               from_pin ? "pin" : "register", cycles, ops, mbist_fail, mbist_result);
      repeat (50) @(posedge clk);
      if (mbist_done !== 1'b1)
        fail("done not sticky");
    end
  endtask

  initial begin
    build_expected;
    repeat (4) @(posedge clk);
    #100;
    rst = 1'b0;

    // pin start is ignored without mbist_en
    $display("mbist_tb: pin start without mbist_en");
    mbist_start = 1'b1;
    repeat (20) @(posedge clk);
    if (bist_active !== 1'b0 || ops != 0)
      fail("pin started BIST with mbist_en low");
    #100;
    mbist_start = 1'b0;
    repeat (5) @(posedge clk);

    $display("mbist_tb: clean pass from the register");
    run_pass(1'b0, 18'd0);

    // stuck-at-0 in a jitter macro and an address fault in a reorder macro
    $display("mbist_tb: failing macros from the pin");
    macro[9].collar.stuck_enable = 1'b1;
    macro[9].collar.stuck_addr   = 200;
    macro[9].collar.stuck_bit    = 77;
    macro[3].collar.alias_enable = 1'b1;
    macro[3].collar.alias_from   = 5;
    macro[3].collar.alias_to     = 70;
    mbist_en = 1'b1;
    run_pass(1'b1, 18'h0_0208);

    // only a down element finds a write into the next lower address
    $display("mbist_tb: address fault that only a down element detects");
    macro[9].collar.stuck_enable = 1'b0;
    macro[3].collar.alias_enable = 1'b0;
    macro[16].collar.alias_enable = 1'b1;
    macro[16].collar.alias_from   = 40;
    macro[16].collar.alias_to     = 39;
    down_only = 1'b1;
    run_pass(1'b0, 18'h1_0000);
    down_only = 1'b0;

    // the last read of the pass must still reach the result
    $display("mbist_tb: fault found by the last read only");
    macro[16].collar.alias_enable = 1'b0;
    macro[13].collar.reads     = 0;
    macro[13].collar.flip_read = 1279;
    run_pass(1'b0, 18'h0_2000);
    macro[13].collar.flip_read = -1;

    $display("mbist_tb: clean pass clears the result");
    run_pass(1'b0, 18'd0);

    // a reset in the middle stops the pass
    $display("mbist_tb: reset during a pass");
    @(posedge clk);
    #100;
    reg_start = 1'b1;
    @(posedge clk);
    #100;
    reg_start = 1'b0;
    repeat (300) @(posedge clk);
    #100;
    rst = 1'b1;
    @(posedge clk);
    #100;
    rst = 1'b0;
    if (bist_active !== 1'b0 || bist_req !== 1'b0 || mbist_done !== 1'b0)
      fail("reset did not stop BIST");
    repeat (50) @(posedge clk);
    if (bist_active !== 1'b0)
      fail("BIST restarted after reset");

    if (errors == 0)
      $display("mbist_tb: PASS");
    else
      $display("mbist_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("mbist_tb: FAIL (time-out)");
    $finish;
  end

endmodule

// Behavioural collar: 3-cycle read latency, sticky fail, addresses past the
// depth ignored. Faults: a stuck-at-0 bit, an address alias, and an inverted
// read picked by its number in the pass.
module collar_model #(
  parameter DEPTH = 128,
  parameter WIDTH = 64
) (
  input       clk,
  input       rst,
  input       clear,
  input       req,
  input       we,
  input       cmp,
  input       data,
  input [7:0] addr,
  output reg  fail
);

  reg         stuck_enable = 1'b0;
  integer     stuck_addr   = 0;
  integer     stuck_bit    = 0;
  reg         alias_enable = 1'b0;
  integer     alias_from   = 0;
  integer     alias_to     = 0;
  integer     flip_read    = -1;
  integer     reads        = 0;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // input flops
  reg       req1;
  reg       we1;
  reg       cmp1;
  reg       data1;
  reg [7:0] addr1;

  always @(posedge clk) begin
    req1  <= rst ? 1'b0 : req;
    we1   <= we;
    cmp1  <= rst ? 1'b0 : (req & cmp & (addr < DEPTH));
    data1 <= data;
    addr1 <= addr;
  end

  // array, then the read data flop
  reg [WIDTH-1:0] macro_q;
  reg [WIDTH-1:0] rdata_q;
  reg             cmp2;
  reg             cmp3;
  reg             data2;
  reg             data3;
  reg [WIDTH-1:0] word;

  always @(posedge clk) begin
    if (req1 && addr1 < DEPTH) begin
      if (we1) begin
        word = {WIDTH{data1}};
        if (stuck_enable && addr1 == stuck_addr)
          word[stuck_bit] = 1'b0;
        mem[addr1] <= word;
        if (alias_enable && addr1 == alias_from)
          mem[alias_to] <= word;
      end else begin
        macro_q <= (reads == flip_read) ? ~mem[addr1] : mem[addr1];
        reads = reads + 1;
      end
    end
    rdata_q <= macro_q;
    cmp2    <= rst ? 1'b0 : cmp1;
    cmp3    <= rst ? 1'b0 : cmp2;
    data2   <= data1;
    data3   <= data2;
  end

  always @(posedge clk) begin
    if (rst || clear)
      fail <= 1'b0;
    else if (cmp3 && rdata_q !== {WIDTH{data3}})
      fail <= 1'b1;
  end

endmodule
