// Register bank unit bench
`timescale 1ps/1ps

module regs_tb;

  // clocks, asynchronous to each other
  reg hclk     = 1'b0;
  reg clk_core = 1'b0;

  always #1250 hclk = ~hclk;

  initial begin
    #137;
    forever #400 clk_core = ~clk_core;
  end

  localparam HCLK_PS = 2500;
  localparam CORE_PS = 800;

  // resets
  reg  hresetn    = 1'b0;
  reg  rst_core_n = 1'b0;
  wire core_rst;
  wire hrst_in_core;
  wire crst_in_hclk;

  reset_sync core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out   (core_rst)
  );

  reset_sync hclk_reset_to_core (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out   (hrst_in_core)
  );

  reset_sync core_reset_to_hclk (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out   (crst_in_hclk)
  );

  // AHB master signals
  reg         hsel   = 1'b0;
  reg  [11:0] haddr  = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize  = 3'd2;
  reg  [2:0]  hburst = 3'd0;
  reg  [3:0]  hprot  = 4'd3;
  reg  [31:0] hwdata = 32'd0;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;

  // core-side inputs
  reg  [2:0]   ev_hdr_err   = 3'd0;
  reg  [2:0]   ev_drop      = 3'd0;
  reg  [2:0]   ev_discard   = 3'd0;
  reg  [2:0]   ev_trunc     = 3'd0;
  reg  [2:0]   ev_overlen   = 3'd0;
  reg          ev_late      = 1'b0;
  reg          ev_skip      = 1'b0;
  reg  [7:0]   skip_count   = 8'd0;
  reg          ev_parity    = 1'b0;
  reg          ev_frag      = 1'b0;
  reg          ev_full      = 1'b0;
  reg  [3:0]   ev_underflow = 4'd0;
  reg  [3:0]   ev_overflow  = 4'd0;
  reg  [35:0]  level        = {9'd300, 9'd17, 9'd256, 9'd5};
  reg  [159:0] freq         = {40'hA5_1234_5678, 40'h00_0000_0001, 40'hFF_FFFF_FFFF, 40'h12_8765_4321};
  reg  [3:0]   aud_running  = 4'b1010;
  reg          mbist_done   = 1'b1;
  reg          mbist_fail   = 1'b0;
  reg          mbist_running = 1'b1;
  reg  [17:0]  mbist_result = 18'h2_A5C3;

  wire         cfg_open;
  wire         cfg_rx_en;
  wire [7:0]   cfg_hop_id;
  wire [3:0]   cfg_stream_en;
  wire [7:0]   cfg_gap_limit;
  wire [15:0]  cfg_skew_timeout;
  wire [8:0]   cfg_start_level;
  wire [4:0]   cfg_kp_shift;
  wire [4:0]   cfg_ki_shift;
  wire [4:0]   cfg_kl_shift;
  wire [127:0] cfg_freq_init;
  wire         mbist_reg_start;

  ahb_regs dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .crst_in_hclk     (crst_in_hclk),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .hrst_in_core     (hrst_in_core),
    .test_en          (1'b0),
    .cfg_open         (cfg_open),
    .cfg_rx_en        (cfg_rx_en),
    .cfg_hop_id       (cfg_hop_id),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_skew_timeout (cfg_skew_timeout),
    .cfg_start_level  (cfg_start_level),
    .cfg_kp_shift     (cfg_kp_shift),
    .cfg_ki_shift     (cfg_ki_shift),
    .cfg_kl_shift     (cfg_kl_shift),
    .cfg_freq_init    (cfg_freq_init),
    .ev_hdr_err       (ev_hdr_err),
    .ev_drop          (ev_drop),
    .ev_discard       (ev_discard),
    .ev_trunc         (ev_trunc),
    .ev_overlen       (ev_overlen),
    .ev_late          (ev_late),
    .ev_skip          (ev_skip),
    .skip_count       (skip_count),
    .ev_parity        (ev_parity),
    .ev_frag          (ev_frag),
    .ev_full          (ev_full),
    .ev_underflow     (ev_underflow),
    .ev_overflow      (ev_overflow),
    .aud_level        (level),
    .aud_freq         (freq),
    .aud_running      (aud_running),
    .bist_start_req   (mbist_reg_start),
    .bist_done        (mbist_done),
    .bist_fail_any    (mbist_fail),
    .bist_running     (mbist_running),
    .bist_result      (mbist_result)
  );

  integer errors = 0;

  task fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      $display("regs_tb: ERROR at %0t ps: %0s", $time, what);
    end
  endtask

  // register offsets
  localparam [11:0] A_ID        = 12'h000;
  localparam [11:0] A_CTRL      = 12'h004;
  localparam [11:0] A_HOPID     = 12'h008;
  localparam [11:0] A_STREAM_EN = 12'h00C;
  localparam [11:0] A_GAP       = 12'h010;
  localparam [11:0] A_SKEW      = 12'h014;
  localparam [11:0] A_AUD_START = 12'h018;
  localparam [11:0] A_DPLL      = 12'h01C;
  localparam [11:0] A_FREQ0     = 12'h020;
  localparam [11:0] A_CFG_STAT  = 12'h030;
  localparam [11:0] A_BIST_CTRL = 12'h034;
  localparam [11:0] A_BIST_STAT = 12'h038;
  localparam [11:0] A_BIST_RES  = 12'h03C;
  localparam [11:0] A_LATE      = 12'h074;

  // shadow of the configuration registers
  reg [31:0] shadow [0:11];

  function [31:0] reg_mask(input integer index);
    case (index)
      1:  reg_mask = 32'h0000_0001;
      2:  reg_mask = 32'h0000_00FF;
      3:  reg_mask = 32'h0000_000F;
      4:  reg_mask = 32'h0000_00FF;
      5:  reg_mask = 32'h0000_FFFF;
      6:  reg_mask = 32'h0000_01FF;
      7:  reg_mask = 32'h001F_1F1F;
      8, 9, 10, 11: reg_mask = 32'hFFFF_FFFF;
      default: reg_mask = 32'h0;
    endcase
  endfunction

  task shadow_reset;
    begin
      shadow[0]  = 32'h4454_5258;
      shadow[1]  = 32'd1;
      shadow[2]  = 32'h00;
      shadow[3]  = 32'hF;
      shadow[4]  = 32'd16;
      shadow[5]  = 32'd256;
      shadow[6]  = 32'd128;
      shadow[7]  = {11'd0, 5'd12, 3'd0, 5'd8, 3'd0, 5'd4};
      shadow[8]  = 32'd0;
      shadow[9]  = 32'd0;
      shadow[10] = 32'd0;
      shadow[11] = 32'd0;
    end
  endtask

  // transfer queue for the pipelined master
  localparam OP_IDLE  = 0;
  localparam OP_READ  = 1;
  localparam OP_WRITE = 2;
  localparam OP_OTHER = 3;

  integer    op_count = 0;
  integer    op_kind     [0:511];
  reg [11:0] op_addr     [0:511];
  reg [31:0] op_wdata    [0:511];
  reg [2:0]  op_size     [0:511];
  reg        op_seq      [0:511];
  reg        op_check    [0:511];
  reg [31:0] op_expect   [0:511];
  integer    op_exp_wait [0:511];
  reg [31:0] op_rdata    [0:511];
  integer    op_waits    [0:511];
  time       op_time     [0:511];

  function mapped_word(input [11:0] addr, input [2:0] size);
    mapped_word = (size == 3'd2) & (addr[1:0] == 2'b00) & (addr[11:8] == 4'd0);
  endfunction

  task add_op(input integer kind, input [11:0] addr, input [31:0] data, input [2:0] size);
    begin
      op_kind[op_count]     = kind;
      op_addr[op_count]     = addr;
      op_wdata[op_count]    = data;
      op_size[op_count]     = size;
      op_seq[op_count]      = $random;
      op_check[op_count]    = 1'b0;
      op_expect[op_count]   = 32'd0;
      op_exp_wait[op_count] = 0;
      op_waits[op_count]    = 0;
      op_count = op_count + 1;
    end
  endtask

  // queue a write and update the shadow
  task add_write(input [11:0] addr, input [31:0] data, input [2:0] size);
    integer index;
    begin
      add_op(OP_WRITE, addr, data, size);
      index = addr[7:2];
      if (mapped_word(addr, size) && index >= 1 && index <= 11)
        shadow[index] = data & reg_mask(index);
    end
  endtask

  // queue a read of a configuration register, checked against the shadow
  task add_read(input [11:0] addr, input [2:0] size);
    integer index;
    integer prev;
    begin
      add_op(OP_READ, addr, 32'd0, size);
      index = addr[7:2];
      op_check[op_count-1] = 1'b1;
      if (mapped_word(addr, size) && index <= 11)
        op_expect[op_count-1] = shadow[index];
      else
        op_expect[op_count-1] = 32'd0;
      prev = op_count - 2;
      if (prev >= 0 && op_kind[prev] == OP_WRITE && mapped_word(addr, size) &&
          mapped_word(op_addr[prev], op_size[prev]) && op_addr[prev] == addr && index >= 1 && index <= 11)
        op_exp_wait[op_count-1] = 1;
    end
  endtask

  task add_read_expect(input [11:0] addr, input [31:0] value);
    begin
      add_op(OP_READ, addr, 32'd0, 3'd2);
      op_check[op_count-1]  = 1'b1;
      op_expect[op_count-1] = value;
    end
  endtask

  task drive_address(input integer a);
    begin
      if (a < op_count) begin
        haddr  = op_addr[a];
        hsize  = op_size[a];
        hwrite = (op_kind[a] == OP_WRITE);
        hburst = $random;
        hprot  = $random;
        case (op_kind[a])
          OP_IDLE: begin
            hsel   = 1'b1;
            htrans = 2'b00;
          end
          OP_OTHER: begin
            hsel   = 1'b0;
            htrans = 2'b10;
          end
          default: begin
            hsel   = 1'b1;
            htrans = op_seq[a] ? 2'b11 : 2'b10;
          end
        endcase
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr  = $random;
      end
    end
  endtask

  // Run the queue with address and data phases overlapped. The call must
  // start 200 ps after an hclk edge; it returns at the same point.
  task run_ops;
    integer a;
    integer d;
    integer n;
    begin
      a = 0;
      d = -1;
      drive_address(a);
      while (a < op_count || d >= 0) begin
        @(posedge hclk);
        if (hresp !== 1'b0)
          fail("hresp not OKAY");
        if (hreadyout) begin
          if (d >= 0) begin
            op_rdata[d] = hrdata;
            op_time[d]  = $time;
          end
          d = (a < op_count) ? a : -1;
          if (a < op_count)
            a = a + 1;
        end else if (d >= 0) begin
          op_waits[d] = op_waits[d] + 1;
        end
        #200;
        drive_address(a);
        if (d >= 0 && op_kind[d] == OP_WRITE)
          hwdata = op_wdata[d];
        else
          hwdata = $random;
      end
      for (n = 0; n < op_count; n = n + 1) begin
        if (op_kind[n] == OP_READ && op_check[n] && op_rdata[n] !== op_expect[n]) begin
          errors = errors + 1;
          $display("regs_tb: ERROR read %03h gave %08h, expected %08h", op_addr[n], op_rdata[n], op_expect[n]);
        end
        if (op_kind[n] != OP_OTHER && op_waits[n] != op_exp_wait[n]) begin
          errors = errors + 1;
          $display("regs_tb: ERROR transfer %0d at %03h had %0d wait states, expected %0d", n, op_addr[n], op_waits[n], op_exp_wait[n]);
        end
      end
    end
  endtask

  task clear_ops;
    op_count = 0;
  endtask

  task hclk_cycles(input integer n);
    repeat (n) @(posedge hclk);
  endtask

  task align_hclk;
    begin
      @(posedge hclk);
      #200;
    end
  endtask

  // read one register and return its value
  reg [31:0] read_value;

  task read_reg(input [11:0] addr);
    begin
      clear_ops;
      add_op(OP_READ, addr, 32'd0, 3'd2);
      run_ops;
      read_value = op_rdata[0];
    end
  endtask

  // poll CFG_STATUS until the image is loaded and nothing is pending
  task wait_loaded;
    integer polls;
    begin
      polls = 0;
      read_reg(A_CFG_STAT);
      while (read_value !== 32'd1 && polls < 200) begin
        read_reg(A_CFG_STAT);
        polls = polls + 1;
      end
      if (read_value !== 32'd1)
        fail("image never loaded");
    end
  endtask

  // compare the core's configuration with the shadow
  task check_image;
    begin
      if (cfg_open !== 1'b1)
        fail("cfg_open low after load");
      if (cfg_rx_en !== shadow[1][0])
        fail("cfg_rx_en");
      if (cfg_hop_id !== shadow[2][7:0])
        fail("cfg_hop_id");
      if (cfg_stream_en !== shadow[3][3:0])
        fail("cfg_stream_en");
      if (cfg_gap_limit !== shadow[4][7:0])
        fail("cfg_gap_limit");
      if (cfg_skew_timeout !== shadow[5][15:0])
        fail("cfg_skew_timeout");
      if (cfg_start_level !== shadow[6][8:0])
        fail("cfg_start_level");
      if (cfg_kp_shift !== shadow[7][4:0] || cfg_ki_shift !== shadow[7][12:8] || cfg_kl_shift !== shadow[7][20:16])
        fail("cfg shifts");
      if (cfg_freq_init !== {shadow[11], shadow[10], shadow[9], shadow[8]})
        fail("cfg_freq_init");
    end
  endtask

  // queue a read of every configuration register
  task add_read_all;
    integer index;
    begin
      for (index = 0; index <= 11; index = index + 1)
        add_read(index * 4, 3'd2);
    end
  endtask

  // watch cfg_open and the BIST start pulses
  integer open_falls   = 0;
  integer bist_pulses  = 0;
  reg     open_seen    = 1'b0;

  always @(posedge clk_core) begin
    if (open_seen && !cfg_open)
      open_falls = open_falls + 1;
    open_seen = cfg_open;
    if (mbist_reg_start === 1'b1)
      bist_pulses = bist_pulses + 1;
  end

  // hreadyout must be high once an hclk edge has seen hresetn low
  always @(negedge hclk) begin
    if (!hresetn && hreadyout !== 1'b1)
      fail("hreadyout low in reset");
  end

  // expected counts, index as in the register map
  integer exp_wide   [0:13];
  integer exp_narrow [0:13];
  integer k;

  task clear_expected;
    for (k = 0; k < 14; k = k + 1) begin
      exp_wide[k]   = 0;
      exp_narrow[k] = 0;
    end
  endtask

  // drive random event pulses for a number of core cycles
  task random_events(input integer cycles);
    integer c;
    integer l;
    begin
      for (c = 0; c < cycles; c = c + 1) begin
        @(posedge clk_core);
        #100;
        for (l = 0; l < 3; l = l + 1) begin
          ev_hdr_err[l] = (($random & 3) == 0);
          ev_drop[l]    = (($random & 3) == 0);
          ev_discard[l] = (($random & 3) == 0);
          ev_trunc[l]   = (($random & 3) == 0);
          ev_overlen[l] = (($random & 3) == 0);
          exp_wide[4*l]     = exp_wide[4*l] + ev_hdr_err[l];
          exp_wide[4*l + 1] = exp_wide[4*l + 1] + ev_drop[l];
          exp_wide[4*l + 2] = exp_wide[4*l + 2] + ev_discard[l];
          exp_wide[4*l + 3] = exp_wide[4*l + 3] + ev_trunc[l];
          exp_narrow[l]     = exp_narrow[l] + ev_overlen[l];
        end
        ev_late    = (($random & 3) == 0);
        ev_skip    = (($random & 3) == 0);
        skip_count = $random;
        exp_wide[12] = exp_wide[12] + ev_late;
        if (ev_skip)
          exp_wide[13] = exp_wide[13] + skip_count;
        ev_parity = (($random & 3) == 0);
        ev_frag   = (($random & 3) == 0);
        ev_full   = (($random & 3) == 0);
        exp_narrow[3] = exp_narrow[3] + ev_parity;
        exp_narrow[4] = exp_narrow[4] + ev_frag;
        exp_narrow[5] = exp_narrow[5] + ev_full;
        for (l = 0; l < 4; l = l + 1) begin
          ev_underflow[l] = (($random & 3) == 0);
          ev_overflow[l]  = (($random & 3) == 0);
          exp_narrow[6 + l]  = exp_narrow[6 + l] + ev_underflow[l];
          exp_narrow[10 + l] = exp_narrow[10 + l] + ev_overflow[l];
        end
      end
      @(posedge clk_core);
      #100;
      quiet_events;
    end
  endtask

  task quiet_events;
    begin
      ev_hdr_err   = 3'd0;
      ev_drop      = 3'd0;
      ev_discard   = 3'd0;
      ev_trunc     = 3'd0;
      ev_overlen   = 3'd0;
      ev_late      = 1'b0;
      ev_skip      = 1'b0;
      ev_parity    = 1'b0;
      ev_frag      = 1'b0;
      ev_full      = 1'b0;
      ev_underflow = 4'd0;
      ev_overflow  = 4'd0;
    end
  endtask

  // read back every counter register and compare
  task check_counters;
    integer l;
    integer s;
    begin
      clear_ops;
      for (l = 0; l < 3; l = l + 1) begin
        add_read_expect(12'h040 + 16*l,     exp_wide[4*l] % 65536);
        add_read_expect(12'h040 + 16*l + 4, exp_wide[4*l + 1] % 65536);
        add_read_expect(12'h040 + 16*l + 8, exp_wide[4*l + 2] % 65536);
        add_read_expect(12'h040 + 16*l + 12, exp_wide[4*l + 3] % 65536);
      end
      add_read_expect(12'h070, {8'd0, exp_narrow[2][7:0], exp_narrow[1][7:0], exp_narrow[0][7:0]});
      add_read_expect(12'h074, exp_wide[12] % 65536);
      add_read_expect(12'h078, exp_wide[13] % 65536);
      add_read_expect(12'h07C, {8'd0, exp_narrow[5][7:0], exp_narrow[4][7:0], exp_narrow[3][7:0]});
      for (s = 0; s < 4; s = s + 1)
        add_read_expect(12'h080 + 4*s, {16'd0, exp_narrow[10 + s][7:0], exp_narrow[6 + s][7:0]});
      run_ops;
    end
  endtask

  // read back the live status values passed through the snapshot
  task check_live_status;
    integer s;
    begin
      clear_ops;
      add_read_expect(A_BIST_STAT, {29'd0, mbist_running, mbist_fail, mbist_done});
      add_read_expect(A_BIST_RES, {14'd0, mbist_result});
      add_read_expect(A_BIST_CTRL, 32'd0);
      for (s = 0; s < 4; s = s + 1) begin
        add_read_expect(12'h090 + 4*s, {aud_running[s], 22'd0, level[9*s +: 9]});
        add_read_expect(12'h0A0 + 8*s, freq[40*s +: 32]);
        add_read_expect(12'h0A4 + 8*s, {24'd0, freq[40*s + 32 +: 8]});
      end
      run_ops;
    end
  endtask

  // Measure the staleness of MERGE_LATE: pulse ev_late once while reading
  // it back to back, and take the latest read that still shows the old value.
  integer worst_age_ps = 0;

  task age_probe(input integer offset_ps);
    reg [31:0] old_value;
    time       event_time;
    integer    n;
    integer    age;
    begin
      read_reg(A_LATE);
      old_value = read_value;
      clear_ops;
      for (n = 0; n < 60; n = n + 1)
        add_op(OP_READ, A_LATE, 32'd0, 3'd2);
      fork
        run_ops;
        begin
          #(20 * HCLK_PS + offset_ps);
          @(posedge clk_core);
          #100;
          ev_late = 1'b1;
          @(posedge clk_core);
          event_time = $time;
          #100;
          ev_late = 1'b0;
          exp_wide[12] = exp_wide[12] + 1;
        end
      join
      for (n = 0; n < 60; n = n + 1) begin
        if (op_rdata[n] == old_value && op_time[n] > event_time) begin
          age = op_time[n] - event_time;
          if (age > worst_age_ps)
            worst_age_ps = age;
        end
      end
      if (op_rdata[59] !== old_value + 1)
        fail("MERGE_LATE did not advance");
    end
  endtask

  // measure write-to-core latency of one HOPID write
  time    commit_time;
  time    core_time;
  time    loaded_time;

  task latency_probe(input [7:0] value);
    begin
      clear_ops;
      add_write(A_HOPID, value, 3'd2);
      run_ops;
      commit_time = op_time[0];
      wait (cfg_hop_id === value);
      core_time = $time;
      wait (dut.cfg_pending === 1'b0);
      loaded_time = $time;
      align_hclk;
    end
  endtask

  integer  i;
  integer  n;
  integer  falls_before;
  integer  pulses_before;
  integer  discard_expect;
  reg      counting_discard = 1'b0;
  reg [7:0] hop_trace [0:63];
  integer  hop_changes;
  reg [7:0] last_hop;

  // count core edges that see ev_discard[0] outside reset
  always @(posedge clk_core) begin
    if (counting_discard && !core_rst && ev_discard[0])
      discard_expect = discard_expect + 1;
  end

  // record every value cfg_hop_id takes
  always @(posedge clk_core) begin
    if (cfg_hop_id !== last_hop) begin
      if (hop_changes < 64)
        hop_trace[hop_changes] = cfg_hop_id;
      hop_changes = hop_changes + 1;
      last_hop = cfg_hop_id;
    end
  end

  initial begin
    hop_changes = 0;
    last_hop    = 8'h00;
    shadow_reset;
    clear_expected;

    // power-up with both resets
    $display("regs_tb: reset both domains");
    #(7 * HCLK_PS);
    rst_core_n = 1'b1;
    #(3 * HCLK_PS);
    align_hclk;
    if (cfg_open !== 1'b0)
      fail("cfg_open high before any image");

    // first address phase in the cycle hresetn rises
    $display("regs_tb: first-cycle access after hresetn");
    clear_ops;
    add_read(A_ID, 3'd2);
    add_read(A_CTRL, 3'd2);
    add_read_all;
    hresetn = 1'b1;
    run_ops;

    wait_loaded;
    check_image;
    $display("regs_tb: reset image loaded, cfg_open %0d", cfg_open);

    // back-to-back writes and reads, read-after-write hazards, IDLE
    $display("regs_tb: back-to-back writes and reads");
    clear_ops;
    add_write(A_CTRL, 32'hFFFF_FFFE, 3'd2);
    add_write(A_HOPID, 32'h1234_56A7, 3'd2);
    add_write(A_STREAM_EN, 32'h0000_0005, 3'd2);
    add_write(A_GAP, 32'h0000_0021, 3'd2);
    add_write(A_SKEW, 32'hABCD_0400, 3'd2);
    add_write(A_AUD_START, 32'h0000_FF40, 3'd2);
    add_write(A_DPLL, 32'hFFFF_FFFF, 3'd2);
    add_write(A_FREQ0, 32'h0034_5678, 3'd2);
    add_write(A_FREQ0 + 4, 32'h8000_0001, 3'd2);
    add_write(A_FREQ0 + 8, 32'h0F0F_F0F0, 3'd2);
    add_write(A_FREQ0 + 12, 32'hDEAD_BEEF, 3'd2);
    add_read_all;
    add_write(A_HOPID, 32'h0000_0033, 3'd2);
    add_read(A_HOPID, 3'd2);
    add_read(A_HOPID, 3'd2);
    add_write(A_FREQ0, 32'h1111_2222, 3'd2);
    add_read(A_FREQ0, 3'd2);
    add_write(A_FREQ0 + 4, 32'h3333_4444, 3'd2);
    add_read(A_FREQ0, 3'd2);
    add_write(A_GAP, 32'h0000_0009, 3'd2);
    add_op(OP_IDLE, A_GAP, 32'd0, 3'd2);
    add_read(A_GAP, 3'd2);
    add_write(A_SKEW, 32'h0000_0777, 3'd2);
    add_write(A_SKEW, 32'h0000_0888, 3'd2);
    add_read(A_SKEW, 3'd2);
    add_write(A_DPLL, 32'h0003_0201, 3'd2);
    add_op(OP_OTHER, A_DPLL, 32'd0, 3'd2);
    add_read(A_DPLL, 3'd2);
    add_op(OP_IDLE, 12'h000, 32'd0, 3'd2);
    add_op(OP_IDLE, 12'h004, 32'd0, 3'd2);
    add_write(A_CTRL, 32'h0000_0001, 3'd2);
    add_read(A_CTRL, 3'd2);
    add_write(A_CTRL, 32'h0000_0000, 3'd2);
    add_read(A_HOPID, 3'd2);
    add_read(A_CTRL, 3'd2);
    run_ops;
    wait_loaded;
    check_image;
    if (cfg_rx_en !== 1'b0 || cfg_open !== 1'b1)
      fail("rx_en 0 not seen with cfg_open 1");

    // sizes, alignment, unmapped and read-only offsets
    $display("regs_tb: other sizes, unmapped and read-only offsets");
    clear_ops;
    add_write(A_HOPID, 32'h0000_00EE, 3'd0);
    add_read(A_HOPID, 3'd2);
    add_write(A_HOPID, 32'h0000_00EE, 3'd1);
    add_read(A_HOPID, 3'd0);
    add_read(A_HOPID, 3'd2);
    add_write(A_HOPID + 1, 32'h0000_00EE, 3'd2);
    add_read(A_HOPID + 1, 3'd2);
    add_write(12'h108, 32'h0000_00EE, 3'd2);
    add_read(12'h108, 3'd2);
    add_read(A_HOPID, 3'd2);
    add_write(A_ID, 32'h0, 3'd2);
    add_read(A_ID, 3'd2);
    add_write(12'h0C0, 32'hFFFF_FFFF, 3'd2);
    add_read(12'h0C0, 3'd2);
    add_read(12'h0FC, 3'd2);
    add_read(12'h800, 3'd2);
    add_read(A_ID, 3'd3);
    add_write(A_CFG_STAT, 32'hFFFF_FFFF, 3'd2);
    add_read_expect(A_BIST_CTRL, 32'd0);
    run_ops;

    // coalesced image updates
    $display("regs_tb: coalesced image updates");
    hop_changes = 0;
    clear_ops;
    for (i = 0; i < 24; i = i + 1)
      add_write(A_HOPID, 32'h40 + i, 3'd2);
    run_ops;
    wait_loaded;
    check_image;
    if (hop_changes > 64)
      fail("too many hop_id changes");
    for (i = 0; i < hop_changes && i < 64; i = i + 1)
      if ((i > 0 && hop_trace[i] <= hop_trace[i-1]) || hop_trace[i] < 8'h40 || hop_trace[i] > 8'h57)
        fail("hop_id took a value out of order");
    $display("regs_tb: 24 writes gave %0d image loads, last hop_id %02h", hop_changes, cfg_hop_id);

    // second write of a pair at every offset from the transfer start
    for (i = 0; i < 10; i = i + 1) begin
      clear_ops;
      add_write(A_GAP, 32'h80 + i, 3'd2);
      for (n = 0; n < i; n = n + 1)
        add_op(OP_IDLE, A_GAP, 32'd0, 3'd2);
      add_write(A_GAP, 32'hC0 + i, 3'd2);
      run_ops;
      wait_loaded;
      check_image;
    end

    // handshake latency
    $display("regs_tb: handshake latency");
    for (i = 0; i < 6; i = i + 1) begin
      latency_probe(8'h5A + i);
      $display("regs_tb: write commit to core output %0d ps (%0.2f hclk, %0.2f core cycles), to loaded %0d ps (%0.2f hclk)",
               core_time - commit_time, (core_time - commit_time) / 2500.0, (core_time - commit_time) / 800.0,
               loaded_time - commit_time, (loaded_time - commit_time) / 2500.0);
      hclk_cycles(i);
      #(i * 97);
      align_hclk;
    end

    // counters and live status
    $display("regs_tb: counters and status");
    random_events(500);
    hclk_cycles(80);
    align_hclk;
    check_counters;
    check_live_status;
    mbist_done    = 1'b0;
    mbist_fail    = 1'b1;
    mbist_running = 1'b0;
    mbist_result  = 18'h1_0001;
    level[8:0]    = 9'd256;
    hclk_cycles(80);
    align_hclk;
    check_live_status;

    // 8-bit wrap
    for (i = 0; i < 300; i = i + 1) begin
      @(posedge clk_core);
      #100;
      ev_overlen[1] = 1'b1;
    end
    @(posedge clk_core);
    #100;
    ev_overlen[1] = 1'b0;
    exp_narrow[1] = exp_narrow[1] + 300;
    hclk_cycles(80);
    align_hclk;
    check_counters;

    // snapshot age
    $display("regs_tb: snapshot age");
    for (i = 0; i < 24; i = i + 1)
      age_probe(i * 311);
    $display("regs_tb: oldest value read %0d ps after the event (%0d hclk cycles, limit 64)", worst_age_ps, (worst_age_ps + HCLK_PS - 1) / HCLK_PS);
    if (worst_age_ps > 64 * HCLK_PS)
      fail("snapshot older than 64 hclk cycles");

    // BIST start requests
    $display("regs_tb: BIST start requests");
    pulses_before = bist_pulses;
    clear_ops;
    add_write(A_BIST_CTRL, 32'h0, 3'd2);
    add_op(OP_IDLE, 12'h0, 32'd0, 3'd2);
    add_write(A_BIST_CTRL, 32'h1, 3'd2);
    add_op(OP_IDLE, 12'h0, 32'd0, 3'd2);
    add_op(OP_IDLE, 12'h0, 32'd0, 3'd2);
    add_write(A_BIST_CTRL, 32'h3, 3'd2);
    add_write(A_BIST_CTRL, 32'h2, 3'd2);
    run_ops;
    hclk_cycles(10);
    align_hclk;
    if (bist_pulses - pulses_before != 2)
      fail("BIST start pulse count");
    $display("regs_tb: 2 start writes gave %0d pulses", bist_pulses - pulses_before);

    // core reset alone during configuration traffic
    $display("regs_tb: core reset alone during configuration traffic");
    falls_before  = open_falls;
    pulses_before = bist_pulses;
    clear_ops;
    for (i = 0; i < 30; i = i + 1) begin
      add_write(A_FREQ0 + 4 * (i % 4), 32'h0100_0000 * i + i, 3'd2);
      add_write(A_STREAM_EN, i, 3'd2);
    end
    add_read_all;
    fork
      run_ops;
      begin
        #(13 * HCLK_PS + 321);
        rst_core_n = 1'b0;
        #(4 * HCLK_PS);
        if (cfg_open !== 1'b0 || cfg_hop_id !== 8'h00 || cfg_stream_en !== 4'hF)
          fail("core copy not reset by core reset");
        rst_core_n = 1'b1;
      end
    join
    clear_expected;
    read_reg(A_LATE);
    if (read_value !== 32'd0)
      fail("counter not clear after core reset");
    wait_loaded;
    check_image;
    if (open_falls - falls_before != 1)
      fail("cfg_open did not fall once on core reset");
    if (bist_pulses != pulses_before)
      fail("BIST start from a core reset");
    hclk_cycles(40);
    align_hclk;
    check_counters;

    // hresetn alone during configuration traffic
    $display("regs_tb: hresetn alone during configuration traffic");
    random_events(200);
    hclk_cycles(40);
    align_hclk;
    check_counters;
    falls_before  = open_falls;
    pulses_before = bist_pulses;
    clear_ops;
    add_write(A_SKEW, 32'h0000_1234, 3'd2);
    add_write(A_FREQ0 + 12, 32'h7777_7777, 3'd2);
    run_ops;
    hclk_cycles(1);
    #200;
    hresetn = 1'b0;
    shadow_reset;
    hclk_cycles(3);
    #200;
    if (cfg_open !== 1'b0)
      fail("cfg_open high in hresetn");
    clear_ops;
    add_read_all;
    add_read(A_CFG_STAT + 12'h000, 3'd3);
    hresetn = 1'b1;
    run_ops;
    check_counters;
    wait_loaded;
    check_image;
    if (open_falls - falls_before != 1)
      fail("cfg_open did not fall once on hresetn");
    if (bist_pulses != pulses_before)
      fail("BIST start from hresetn");

    // discard counting from the first cycle after a core reset
    $display("regs_tb: discard count across a core reset and a 16-bit wrap");
    @(posedge clk_core);
    #100;
    ev_discard[0]    = 1'b1;
    discard_expect   = 0;
    counting_discard = 1'b1;
    rst_core_n = 1'b0;
    #(3 * HCLK_PS + 77);
    rst_core_n = 1'b1;
    clear_expected;
    repeat (66000) @(posedge clk_core);
    #100;
    ev_discard[0] = 1'b0;
    @(posedge clk_core);
    counting_discard = 1'b0;
    exp_wide[2] = discard_expect;
    hclk_cycles(40);
    align_hclk;
    check_counters;
    $display("regs_tb: %0d discard cycles after reset, register reads %0d", discard_expect, op_rdata[2]);
    wait_loaded;
    check_image;

    if (errors == 0)
      $display("regs_tb: PASS");
    else
      $display("regs_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #(200_000_000);
    $display("regs_tb: FAIL (time-out)");
    $finish;
  end

endmodule
