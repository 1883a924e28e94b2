// Lane, ready and reset drivers

  list #(lane_slot_t) lane_slots[LANES];
  word_list           lane_log[LANES];
  bit         idle_junk;
  longint     lane_next_edge;

  // ready patterns: 0 stream, 1 SDP, 2 to 5 audio streams
  int ready_percent  [READY_PORTS];
  int ready_hold_max [READY_PORTS];
  int ready_hold     [READY_PORTS];
  bit ready_level    [READY_PORTS];

  // resets
  bit     core_reset_active;
  longint core_reset_cycle;
  longint core_release_cycle;
  bit     hclk_reset_active;

  // every per-lane and per-stream queue is a boxed list
  function void make_lists();
    for (int l = 0; l < LANES; l++) begin
      lane_slots[l] = new();
      lane_log[l] = new();
    end
    for (int s = 0; s < STREAMS; s++) begin
      seen_sdp[s] = new();
      seen_frames[s] = new();
      audio_expected[s] = new();
      fragment_queue[s] = new();
    end
  endfunction

  // present one slot per lane
  function void drive_lanes();
    for (int l = 0; l < LANES; l++) begin
      if (lane_slots[l].size() > 0) begin
        lane_slot_t slot;
        slot = lane_slots[l].pop();
        lane_valid[l] = slot.valid;
        if (slot.valid) begin
          lane_word_t word;
          lane_sop[l] = slot.sop;
          lane_eop[l] = slot.eop;
          lane_data[l] = slot.data;
          word.cycle = core_cycle + 1;
          word.sop = slot.sop;
          word.eop = slot.eop;
          word.data = slot.data;
          word.uid = slot.uid;
          word.index = slot.index;
          lane_log[l].push(word);
        end else begin
          drive_idle_lane(l);
        end
      end else begin
        lane_valid[l] = 1'b0;
        drive_idle_lane(l);
      end
    end
    lane_next_edge = core_cycle + 2;
  endfunction

  function void drive_idle_lane(int l);
    if (idle_junk) begin
      lane_sop[l] = random.chance(20);
      lane_eop[l] = random.chance(20);
      lane_data[l] = random.next();
    end else begin
      lane_sop[l] = 1'b0;
      lane_eop[l] = 1'b0;
      lane_data[l] = 32'h0;
    end
  endfunction

  function void drive_readies();
    for (int i = 0; i < READY_PORTS; i++) begin
      if (ready_percent[i] >= 100) begin
        ready_level[i] = 1'b1;
      end else if (ready_percent[i] <= 0) begin
        ready_level[i] = 1'b0;
      end else begin
        if (ready_hold[i] <= 0) begin
          ready_level[i] = random.chance(ready_percent[i]);
          ready_hold[i] = random.range(1, ready_hold_max[i]);
        end
        ready_hold[i]--;
      end
    end
    strm_ready = ready_level[0];
    sdp_ready = ready_level[1];
    for (int s = 0; s < STREAMS; s++) aud_ready[s] = ready_level[2 + s];
  endfunction

  function void set_ready(int port, int percent, int hold_max);
    ready_percent[port] = percent;
    ready_hold_max[port] = hold_max < 1 ? 1 : hold_max;
    ready_hold[port] = 0;
  endfunction

  function void set_all_ready(int percent, int hold_max);
    for (int i = 0; i < READY_PORTS; i++) set_ready(i, percent, hold_max);
  endfunction

  // queue an idle stretch on a lane
  function void lane_idle(int l, int cycles);
    lane_slot_t slot;
    slot.valid = 0;
    slot.sop = 0;
    slot.eop = 0;
    slot.data = 0;
    slot.uid = -1;
    slot.index = -1;
    repeat (cycles) lane_slots[l].push(slot);
  endfunction

  // queue a raw word that belongs to no packet
  function void lane_raw(int l, bit sop, bit eop, bit [31:0] data);
    lane_slot_t slot;
    slot.valid = 1;
    slot.sop = sop;
    slot.eop = eop;
    slot.data = data;
    slot.uid = -1;
    slot.index = -1;
    lane_slots[l].push(slot);
  endfunction

  function bit lanes_empty();
    for (int l = 0; l < LANES; l++) begin
      if (lane_slots[l].size() > 0) return 0;
    end
    return 1;
  endfunction

  // set every input to a known level
  task init_ports();
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_sop[l] = 1'b0;
      lane_eop[l] = 1'b0;
      lane_data[l] = 32'h0;
      lane_slots[l].clear();
      lane_log[l].clear();
    end
    monitor_on = 1'b0;
    idle_junk = 1'b0;
    lane_next_edge = 1;
    for (int i = 0; i < READY_PORTS; i++) begin
      ready_percent[i] = 100;
      ready_hold_max[i] = 1;
      ready_hold[i] = 0;
      ready_level[i] = 1'b1;
    end
    strm_ready = 1'b1;
    sdp_ready = 1'b1;
    for (int s = 0; s < STREAMS; s++) aud_ready[s] = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    hclk_reset_active = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
  endtask

  // assert rst_core_n at an odd point of the cycle
  task core_reset_assert();
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    -> pins_changed;
    core_reset_active = 1'b1;
    core_reset_cycle = core_cycle;
    on_core_reset();
  endtask

  task core_reset_release();
    @(posedge clk_core);
    #(core_period * 0.61);
    rst_core_n = 1'b1;
    -> pins_changed;
    core_reset_active = 1'b0;
    core_release_cycle = core_cycle + 1;
  endtask

  task core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk_core);
    core_reset_release();
  endtask

  // hresetn moves just after an hclk edge, as the system releases it
  task hclk_reset_assert();
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b0;
    -> pins_changed;
    hclk_reset_active = 1'b1;
    on_hclk_reset();
  endtask

  task hclk_reset_release();
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    -> pins_changed;
    hclk_reset_active = 1'b0;
  endtask

  task core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task hclk_cycles(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask
