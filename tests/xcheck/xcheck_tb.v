// Four-state X check of dptun_rx

`timescale 1ns/1ps

module xcheck_tb;

  reg          clk_core;
  reg          hclk;
  reg          rst_core_n;
  reg          hresetn;

  reg  [2:0]   lane_valid;
  reg  [2:0]   lane_sop;
  reg  [2:0]   lane_eop;
  reg  [31:0]  lane_data [0:2];

  reg          strm_ready;
  reg  [3:0]   aud_ready;
  reg          sdp_ready;

  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [31:0]  hwdata;
  reg          mbist_en;
  reg          mbist_start;

  wire         strm_valid;
  wire [127:0] strm_data;
  wire [15:0]  strm_be;
  wire         strm_sop;
  wire         strm_eop;
  wire [1:0]   strm_id;
  wire [3:0]   aud_valid;
  wire [63:0]  aud_data [0:3];
  wire [1:0]   aud_pair [0:3];
  wire         sdp_valid;
  wire [63:0]  sdp_data;
  wire         sdp_sop;
  wire         sdp_eop;
  wire [1:0]   sdp_id;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire [15:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  dptun_rx dut (
    .lane0_valid (lane_valid[0]),
    .lane0_sop   (lane_sop[0]),
    .lane0_eop   (lane_eop[0]),
    .lane0_data  (lane_data[0]),
    .lane1_valid (lane_valid[1]),
    .lane1_sop   (lane_sop[1]),
    .lane1_eop   (lane_eop[1]),
    .lane1_data  (lane_data[1]),
    .lane2_valid (lane_valid[2]),
    .lane2_sop   (lane_sop[2]),
    .lane2_eop   (lane_eop[2]),
    .lane2_data  (lane_data[2]),
    .strm_valid  (strm_valid),
    .strm_ready  (strm_ready),
    .strm_data   (strm_data),
    .strm_be     (strm_be),
    .strm_sop    (strm_sop),
    .strm_eop    (strm_eop),
    .strm_id     (strm_id),
    .aud0_valid  (aud_valid[0]),
    .aud0_ready  (aud_ready[0]),
    .aud0_data   (aud_data[0]),
    .aud0_pair   (aud_pair[0]),
    .aud1_valid  (aud_valid[1]),
    .aud1_ready  (aud_ready[1]),
    .aud1_data   (aud_data[1]),
    .aud1_pair   (aud_pair[1]),
    .aud2_valid  (aud_valid[2]),
    .aud2_ready  (aud_ready[2]),
    .aud2_data   (aud_data[2]),
    .aud2_pair   (aud_pair[2]),
    .aud3_valid  (aud_valid[3]),
    .aud3_ready  (aud_ready[3]),
    .aud3_data   (aud_data[3]),
    .aud3_pair   (aud_pair[3]),
    .sdp_valid   (sdp_valid),
    .sdp_ready   (sdp_ready),
    .sdp_data    (sdp_data),
    .sdp_sop     (sdp_sop),
    .sdp_eop     (sdp_eop),
    .sdp_id      (sdp_id),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'd2),
    .hburst      (3'd0),
    .hprot       (4'b0011),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // clocks: 0.8 ns core, 2.5 ns bus at an odd phase
  initial begin
    clk_core = 1'b0;
    forever #0.4 clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // unknown-value checks, armed once the resets have had a few edges
  integer core_cycle;
  integer failures;
  reg     core_armed;
  reg     hclk_armed;
  reg     read_phase;

  // the first cycle each output is seen unknown, and how often
  reg [8*24-1:0] names [0:15];
  integer        counts [0:15];
  integer        kinds;

  task report(input [8*24-1:0] name);
    integer k;
    integer found;
    begin
      failures = failures + 1;
      found = -1;
      for (k = 0; k < kinds; k = k + 1) begin
        if (names[k] == name) found = k;
      end
      if (found < 0 && kinds < 16) begin
        $display("xcheck: %0s unknown at %0t (core cycle %0d)", name, $realtime, core_cycle);
        names[kinds] = name;
        counts[kinds] = 0;
        found = kinds;
        kinds = kinds + 1;
      end
      if (found >= 0) counts[found] = counts[found] + 1;
    end
  endtask

  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (core_armed) begin
      if (strm_valid !== 1'b0 && strm_valid !== 1'b1) report("strm_valid");
      if (^{strm_sop, strm_eop} === 1'bx) report("strm_sop/eop");
      if (strm_valid === 1'b1 && ^{strm_data, strm_be, strm_id} === 1'bx) report("strm_data/be/id");
      if (sdp_valid !== 1'b0 && sdp_valid !== 1'b1) report("sdp_valid");
      if (^{sdp_sop, sdp_eop} === 1'bx) report("sdp_sop/eop");
      if (sdp_valid === 1'b1 && ^{sdp_data, sdp_id} === 1'bx) report("sdp_data/id");
      if (^aud_valid === 1'bx) report("audN_valid");
      if (aud_valid[0] === 1'b1 && ^{aud_data[0], aud_pair[0]} === 1'bx) report("aud0_data/pair");
      if (aud_valid[1] === 1'b1 && ^{aud_data[1], aud_pair[1]} === 1'bx) report("aud1_data/pair");
      if (aud_valid[2] === 1'b1 && ^{aud_data[2], aud_pair[2]} === 1'bx) report("aud2_data/pair");
      if (aud_valid[3] === 1'b1 && ^{aud_data[3], aud_pair[3]} === 1'bx) report("aud3_data/pair");
      if (^{mbist_done, mbist_fail} === 1'bx) report("mbist_done/fail");
      if (^scan_out === 1'bx) report("scan_out");
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      if (^{hreadyout, hresp} === 1'bx) report("hreadyout/hresp");
      if (read_phase && hreadyout === 1'b1 && ^hrdata === 1'bx) report("hrdata");
    end
  end

  // AHB single transfers
  task ahb_transfer(input write, input [11:0] addr, input [31:0] data, output [31:0] rdata);
    begin
      @(posedge hclk);
      #0.25;
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = addr;
      @(posedge hclk);
      while (hreadyout !== 1'b1) @(posedge hclk);
      #0.25;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = write ? data : 32'h0;
      read_phase = !write;
      @(posedge hclk);
      while (hreadyout !== 1'b1) @(posedge hclk);
      rdata = hrdata;
      #0.25;
      read_phase = 1'b0;
    end
  endtask

  reg [31:0] value;

  task ahb_write(input [11:0] addr, input [31:0] data);
    ahb_transfer(1'b1, addr, data, value);
  endtask

  task wait_open;
    integer polls;
    begin
      repeat (70) @(posedge hclk);
      polls = 0;
      value = 0;
      while (value[1:0] !== 2'b01 && polls < 400) begin
        ahb_transfer(1'b0, 12'h030, 32'h0, value);
        polls = polls + 1;
      end
      if (value[1:0] !== 2'b01) begin
        $display("xcheck: CFG_STATUS stays %h", value);
        failures = failures + 1;
      end
    end
  endtask

  // tunnel packets
  function [7:0] hec8(input [23:0] bits);
    integer i;
    reg [7:0] crc;
    reg       feedback;
    begin
      crc = 8'h00;
      for (i = 23; i >= 0; i = i - 1) begin
        feedback = crc[7] ^ bits[i];
        crc = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h07;
      end
      hec8 = crc;
    end
  endfunction

  task automatic lane_word(input integer l, input sop, input eop, input [31:0] data);
    begin
      @(posedge clk_core);
      #0.1;
      lane_valid[l] = 1'b1;
      lane_sop[l] = sop;
      lane_eop[l] = eop;
      lane_data[l] = data;
      @(posedge clk_core);
      #0.1;
      lane_valid[l] = 1'b0;
      lane_sop[l] = 1'b0;
      lane_eop[l] = 1'b0;
    end
  endtask

  // payload words: the sub-header word first where the type has one, then a running pattern
  task automatic send_packet(input integer l, input [7:0] hop, input [7:0] seq, input [1:0] ptype, input [1:0] stream,
                             input [7:0] length, input [31:0] first_word, input [31:0] second_word);
    integer   w;
    integer   words;
    reg [31:0] header;
    begin
      header = {hop, length, 4'h1, 4'h0, 8'h00};
      header[7:0] = hec8(header[31:8]);
      words = (length + 3) / 4;
      @(posedge clk_core);
      #0.1;
      lane_valid[l] = 1'b1;
      lane_sop[l] = 1'b1;
      lane_eop[l] = 1'b0;
      lane_data[l] = header;
      @(posedge clk_core);
      #0.1;
      lane_sop[l] = 1'b0;
      lane_data[l] = {seq, ptype, stream, 20'h0};
      for (w = 0; w < words; w = w + 1) begin
        @(posedge clk_core);
        #0.1;
        lane_eop[l] = w == words - 1;
        lane_data[l] = w == 0 ? first_word : w == 1 ? second_word : {seq, 8'(w), 8'(l), 8'hA5};
      end
      @(posedge clk_core);
      #0.1;
      lane_valid[l] = 1'b0;
      lane_eop[l] = 1'b0;
    end
  endtask

  // three packets a lane, then the next three
  task automatic traffic_round(input [7:0] base, input [7:0] hop);
    fork
      begin
        send_packet(0, hop, base, 2'd0, 2'd0, 8'd240, 32'h0, 32'h0);
        send_packet(0, hop, base + 3, 2'd1, 2'd1, 8'd40, 32'h44332211, 32'h00008000);
        send_packet(0, hop, base + 6, 2'd0, 2'd2, 8'd7, 32'h0, 32'h0);
      end
      begin
        send_packet(1, hop, base + 1, 2'd2, 2'd0, 8'd68, 32'h00000002, 32'h0);
        send_packet(1, hop, base + 4, 2'd0, 2'd3, 8'd100, 32'h0, 32'h0);
        send_packet(1, hop, base + 7, 2'd3, 2'd1, 8'd8, 32'd16, 32'd16000);
      end
      begin
        send_packet(2, hop, base + 2, 2'd0, 2'd1, 8'd33, 32'h0, 32'h0);
        send_packet(2, hop ^ 8'h01, base + 5, 2'd0, 2'd0, 8'd20, 32'h0, 32'h0);
        send_packet(2, hop, base + 8, 2'd0, 2'd0, 8'd252, 32'h0, 32'h0);
      end
    join
  endtask

  integer round;

  initial begin
    failures = 0;
    kinds = 0;
    core_cycle = 0;
    core_armed = 1'b0;
    hclk_armed = 1'b0;
    read_phase = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    lane_valid = 3'b000;
    lane_sop = 3'b000;
    lane_eop = 3'b000;
    lane_data[0] = 32'h0;
    lane_data[1] = 32'h0;
    lane_data[2] = 32'h0;
    strm_ready = 1'b1;
    aud_ready = 4'hF;
    sdp_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;

    // resets act, then outputs must be known
    $display("xcheck: resets asserted");
    repeat (4) @(posedge hclk);
    hclk_armed = 1'b1;
    repeat (6) @(posedge clk_core);
    core_armed = 1'b1;
    repeat (10) @(posedge clk_core);
    @(posedge hclk);
    #0.25;
    hresetn = 1'b1;
    #0.5;
    rst_core_n = 1'b1;
    $display("xcheck: resets released");

    // configuration
    ahb_write(12'h008, 32'h3A);
    ahb_write(12'h018, 32'd1);
    ahb_write(12'h020, 32'hFFFF_FFFF);
    ahb_write(12'h024, 32'h8000_0000);
    wait_open;
    $display("xcheck: image loaded, traffic starts");

    // traffic with a stalled egress now and then
    for (round = 0; round < 4; round = round + 1) begin
      strm_ready = round != 2;
      sdp_ready = round != 1;
      traffic_round(8'(9 * round), 8'h3A);
      repeat (40) @(posedge clk_core);
      strm_ready = 1'b1;
      sdp_ready = 1'b1;
      repeat (40) @(posedge clk_core);
    end

    // counters and status on AHB
    repeat (80) @(posedge hclk);
    ahb_transfer(1'b0, 12'h040, 32'h0, value);
    ahb_transfer(1'b0, 12'h078, 32'h0, value);
    ahb_transfer(1'b0, 12'h07C, 32'h0, value);
    ahb_transfer(1'b0, 12'h090, 32'h0, value);
    $display("xcheck: traffic done, audio pacing");
    repeat (1500) @(posedge clk_core);

    // a BIST pass from the pin
    mbist_en = 1'b1;
    repeat (4) @(posedge clk_core);
    mbist_start = 1'b1;
    repeat (6) @(posedge clk_core);
    mbist_start = 1'b0;
    repeat (3000) @(posedge clk_core);
    if (mbist_done !== 1'b1) begin
      $display("xcheck: mbist_done %b after the pass", mbist_done);
      failures = failures + 1;
    end
    ahb_transfer(1'b0, 12'h038, 32'h0, value);
    mbist_en = 1'b0;

    for (round = 0; round < kinds; round = round + 1) begin
      $display("xcheck: %0s unknown in %0d samples", names[round], counts[round]);
    end
    $display("xcheck: %0d core cycles, %0d unknown samples", core_cycle, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
