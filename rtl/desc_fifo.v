// Lane descriptor FIFO

module desc_fifo #(
  parameter DEPTH = 40
) (
  input         clk,
  input         rst,
  input         test_en,
  input         push,
  input  [26:0] push_desc,
  input         push_err,
  input         err_set,
  input         pop,
  output        head_valid,
  output [27:0] head_desc,
  output        next_valid,
  output [27:0] next_desc
);

  localparam CW = $clog2(DEPTH + 1);

  // Every descriptor is written into the ring, and the two oldest are also held
  // in output registers, so a pop from the merge shows the new head and next at
  // the next edge. The ring slot stays allocated until the pop.
  wire [27*DEPTH-1:0] ring;
  reg  [DEPTH-1:0] err_bits;
  reg  [DEPTH-1:0] wr_hot;
  reg  [DEPTH-1:0] third_hot;
  reg  [CW-1:0]    count;
  reg              has1;
  reg              has2;
  reg              has3;
  reg  [26:0]      head_q;
  reg  [26:0]      next_q;

  wire [DEPTH-1:0] head_hot  = {third_hot[1:0], third_hot[DEPTH-1:2]};
  wire [DEPTH-1:0] next_hot  = {third_hot[0], third_hot[DEPTH-1:1]};
  wire [DEPTH-1:0] young_hot = {wr_hot[0], wr_hot[DEPTH-1:1]};
  wire             pop_ok    = pop & has1;

  // ring entries, one clock gate each
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire        gclk;
      reg  [26:0] entry_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (push & wr_hot[i]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        entry_q <= push_desc;
      end

      assign ring[27*i +: 27] = entry_q;
    end
  endgenerate

  // err bits: set on the open packet, which is always the youngest entry
  always_ff @(posedge clk) begin
    if (rst)
      err_bits <= {DEPTH{1'b0}};
    else if (push)
      err_bits <= (err_bits & ~wr_hot) | (wr_hot & {DEPTH{push_err | err_set}});
    else if (err_set)
      err_bits <= err_bits | young_hot;
  end

  // read the third entry for the refill of next
  reg [26:0] third_desc;
  always_comb begin
    third_desc = 27'd0;
    for (int k = 0; k < DEPTH; k = k + 1)
      third_desc = third_desc | (ring[27*k +: 27] & {27{third_hot[k]}});
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_hot    <= {{(DEPTH-1){1'b0}}, 1'b1};
      third_hot <= {{(DEPTH-3){1'b0}}, 3'b100};
      count     <= {CW{1'b0}};
    end else begin
      if (push)
        wr_hot <= {wr_hot[DEPTH-2:0], wr_hot[DEPTH-1]};
      if (pop_ok)
        third_hot <= {third_hot[DEPTH-2:0], third_hot[DEPTH-1]};
      if (push & ~pop_ok)
        count <= count + 1'b1;
      else if (pop_ok & ~push)
        count <= count - 1'b1;
    end
  end

  // occupancy flags for the next cycle, both outcomes of pop prepared
  wire has1_stay = has1 | push;
  wire has2_stay = has2 | (has1 & push);
  wire has3_stay = has3 | (has2 & push);
  wire has1_pop  = has2 | push;
  wire has2_pop  = has3 | (has2 & push);
  wire has3_pop  = (count > 3) | ((count == 3) & push);

  always_ff @(posedge clk) begin
    if (rst) begin
      has1 <= 1'b0;
      has2 <= 1'b0;
      has3 <= 1'b0;
    end else if (pop_ok) begin
      has1 <= has1_pop;
      has2 <= has2_pop;
      has3 <= has3_pop;
    end else begin
      has1 <= has1_stay;
      has2 <= has2_stay;
      has3 <= has3_stay;
    end
  end

  // head and next registers
  always_ff @(posedge clk) begin
    if (pop_ok) begin
      if (has2)
        head_q <= next_q;
      else if (push)
        head_q <= push_desc;
      if (has3)
        next_q <= third_desc;
      else if (has2 & push)
        next_q <= push_desc;
    end else if (push) begin
      if (~has1)
        head_q <= push_desc;
      else if (~has2)
        next_q <= push_desc;
    end
  end

  assign head_valid = has1;
  assign next_valid = has2;
  assign head_desc  = {|(err_bits & head_hot), head_q};
  assign next_desc  = {|(err_bits & next_hot), next_q};

endmodule
