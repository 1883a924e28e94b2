// March C- BIST controller

module mbist_ctrl (
  input         clk,
  input         rst,

  // start sources
  input         mbist_en,
  input         mbist_start,
  input         reg_start,

  // broadcast to the collars
  output        bist_active,
  output        bist_clear,
  output        bist_req,
  output        bist_we,
  output        bist_cmp,
  output        bist_data,
  output [7:0]  bist_addr,
  input  [17:0] bist_fail,

  // results
  output        mbist_done,
  output        mbist_fail,
  output [17:0] result
);

  // Cycles after the last read before the result is taken: two broadcast
  // stages, three of read latency, the collar compare, the fail register
  // here and two spare for a register on the fail return path.
  localparam [2:0] DRAIN_LAST = 3'd7;

  // synchronize the pins and take the rising edge of the start pin
  wire en_pin;
  wire start_pin;
  reg  start_pin_seen_q;

  sync_2ff #(.WIDTH(2)) pin_sync (
    .clk (clk),
    .rst (rst),
    .d   ({mbist_en, mbist_start}),
    .q   ({en_pin, start_pin})
  );

  always_ff @(posedge clk) begin
    if (rst)
      start_pin_seen_q <= 1'b0;
    else
      start_pin_seen_q <= start_pin;
  end

  reg  active_q;
  wire start = ((en_pin & start_pin & ~start_pin_seen_q) | reg_start) & ~active_q;

  // step through the six March elements
  reg  [2:0] element_q;
  reg        phase_q;
  reg  [7:0] addr_q;
  reg        req_q;

  wire       down        = (element_q == 3'd3) | (element_q == 3'd4);
  wire       single_op   = (element_q == 3'd0) | (element_q == 3'd5);
  wire       op_end      = single_op | phase_q;
  wire       addr_end    = down ? (addr_q == 8'h00) : (addr_q == 8'hFF);
  wire       element_end = op_end & addr_end;
  wire       last_op     = element_end & (element_q == 3'd5);

  reg  [2:0] next_element;
  reg        next_phase;
  reg  [7:0] next_addr;

  always_comb begin
    next_element = element_q;
    next_phase   = ~op_end;
    next_addr    = addr_q;
    if (element_end) begin
      next_element = element_q + 3'd1;
      next_addr    = ((element_q == 3'd2) | (element_q == 3'd3)) ? 8'hFF : 8'h00;
    end else if (op_end) begin
      next_addr = down ? addr_q - 8'd1 : addr_q + 8'd1;
    end
  end

  // Phase 0 of an element is its read (or the lone write of element 0),
  // phase 1 its write. Reads expect 1 in elements 2 and 4, writes store 1
  // in elements 1 and 3.
  wire next_we   = (next_element == 3'd0) | next_phase;
  wire next_data = next_phase ? ((next_element == 3'd1) | (next_element == 3'd3))
                              : ((next_element == 3'd2) | (next_element == 3'd4));

  reg       we_q;
  reg       cmp_q;
  reg       data_q;
  reg       clear_q;
  reg [2:0] drain_q;
  reg       done_q;
  reg       fail_q;
  reg [17:0] fail_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q  <= 1'b0;
      req_q     <= 1'b0;
      clear_q   <= 1'b0;
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      addr_q    <= 8'h00;
      we_q      <= 1'b0;
      cmp_q     <= 1'b0;
      data_q    <= 1'b0;
      drain_q   <= 3'd0;
      done_q    <= 1'b0;
      fail_q    <= 1'b0;
      fail_in_q <= 18'd0;
    end else begin
      fail_in_q <= bist_fail;
      clear_q   <= start;

      if (start) begin
        active_q  <= 1'b1;
        req_q     <= 1'b1;
        element_q <= 3'd0;
        phase_q   <= 1'b0;
        addr_q    <= 8'h00;
        we_q      <= 1'b1;
        cmp_q     <= 1'b0;
        data_q    <= 1'b0;
        drain_q   <= 3'd0;
        done_q    <= 1'b0;
        fail_q    <= 1'b0;
      end else if (req_q) begin
        if (last_op) begin
          req_q <= 1'b0;
          we_q  <= 1'b0;
          cmp_q <= 1'b0;
        end else begin
          element_q <= next_element;
          phase_q   <= next_phase;
          addr_q    <= next_addr;
          we_q      <= next_we;
          cmp_q     <= ~next_we;
          data_q    <= next_data;
        end
      end else if (active_q) begin
        drain_q <= drain_q + 3'd1;
        if (drain_q == DRAIN_LAST) begin
          active_q <= 1'b0;
          done_q   <= 1'b1;
          fail_q   <= |fail_in_q;
        end
      end
    end
  end

  assign bist_active  = active_q;
  assign bist_clear   = clear_q;
  assign bist_req     = req_q;
  assign bist_we      = we_q;
  assign bist_cmp     = cmp_q;
  assign bist_data    = data_q;
  assign bist_addr    = addr_q;
  assign mbist_done   = done_q;
  assign mbist_fail   = fail_q;
  assign result = fail_in_q;

endmodule
