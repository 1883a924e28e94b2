// AHB-Lite master and register helpers

  ahb_op_t   ahb_ops[$];
  bit [31:0] ahb_rdata[$];
  int        ahb_waits[$];
  bit        ahb_check_waits;
  int        ahb_transfers;

  bit        ahb_ready_sampled;
  bit [31:0] ahb_rdata_sampled;

  function bit ahb_active(ahb_op_t op);
    return op.sel && (op.trans == HTRANS_NONSEQ || op.trans == HTRANS_SEQ);
  endfunction

  function bit is_config_register(bit [11:0] addr);
    return addr >= REG_CTRL && addr <= REG_FREQ_INIT + 12 && addr[1:0] == 0;
  endfunction

  function ahb_op_t ahb_op(bit write, bit [11:0] addr, bit [31:0] data);
    ahb_op_t op;
    op.sel = 1;
    op.trans = HTRANS_NONSEQ;
    op.write = write;
    op.addr = addr;
    op.size = 3'd2;
    op.burst = 3'd0;
    op.wdata = data;
    return op;
  endfunction

  function ahb_op_t ahb_idle();
    ahb_op_t op;
    op = ahb_op(0, 12'h0, 0);
    op.trans = HTRANS_IDLE;
    op.sel = random.chance(50);
    op.addr = 12'(random.next());
    op.write = random.chance(50);
    return op;
  endfunction

  function void ahb_present(ahb_op_t op);
    hsel = op.sel;
    htrans = op.trans;
    hwrite = op.write;
    haddr = op.addr;
    hsize = op.size;
    hburst = op.burst;
    hprot = 4'b0011;
  endfunction

  // run ahb_ops as one pipelined sequence, from just after an hclk edge when aligned is set
  task ahb_run(bit aligned = 0);
    int n;
    int next_index;
    int address_index;
    int data_index;
    int stuck;
    n = ahb_ops.size();
    stuck = 0;
    ahb_rdata.delete();
    ahb_waits.delete();
    for (int i = 0; i < n; i++) begin
      ahb_rdata.push_back(32'h0);
      ahb_waits.push_back(0);
    end
    if (!aligned) begin
      @(posedge hclk);
      #(hclk_drive);
    end
    ahb_present(ahb_ops[0]);
    address_index = 0;
    next_index = 1;
    data_index = -1;
    forever begin
      @(posedge hclk);
      #(hclk_drive);
      if (ahb_ready_sampled) begin
        stuck = 0;
        if (data_index >= 0 && ahb_active(ahb_ops[data_index]) && !ahb_ops[data_index].write) begin
          ahb_rdata[data_index] = ahb_rdata_sampled;
        end
        data_index = address_index;
        if (data_index >= 0 && ahb_active(ahb_ops[data_index]) && ahb_ops[data_index].write) begin
          hwdata = ahb_ops[data_index].wdata;
        end else begin
          hwdata = random.next();
        end
        if (next_index < n) begin
          ahb_present(ahb_ops[next_index]);
          address_index = next_index;
          next_index++;
        end else begin
          ahb_present(ahb_idle());
          htrans = HTRANS_IDLE;
          address_index = -1;
        end
        if (data_index < 0) break;
      end else begin
        stuck++;
        if (data_index >= 0) ahb_waits[data_index]++;
        if (stuck > 16) begin
          error("AHB transfer stuck with hreadyout low");
          break;
        end
      end
    end
    ahb_transfers += n;

    // wait states: one only for a read of the register written in the data phase before
    if (ahb_check_waits) begin
      for (int i = 0; i < n; i++) begin
        int expected_waits;
        expected_waits = -1;
        if (!ahb_active(ahb_ops[i]) || ahb_ops[i].write) begin
          expected_waits = 0;
        end else if (i == 0 || !ahb_active(ahb_ops[i-1]) || !ahb_ops[i-1].write) begin
          expected_waits = 0;
        end else if (ahb_ops[i-1].addr[11:2] != ahb_ops[i].addr[11:2]) begin
          expected_waits = 0;
        end else if (is_config_register(ahb_ops[i].addr) && ahb_ops[i].size == 2 && ahb_ops[i-1].size == 2) begin
          expected_waits = 1;
        end
        if (expected_waits >= 0 && ahb_waits[i] != expected_waits) begin
          error($sformatf("AHB %s of %h: %0d wait states, %0d expected", ahb_ops[i].write ? "write" : "read",
                          ahb_ops[i].addr, ahb_waits[i], expected_waits));
        end
      end
    end
    ahb_ops.delete();
  endtask

  task ahb_write(bit [11:0] addr, bit [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, addr, data));
    ahb_run();
  endtask

  task ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(0, addr, 0));
    ahb_run();
    data = ahb_rdata[0];
  endtask

  // back-to-back reads of a list of registers
  task ahb_read_list(int addrs[$], output bit [31:0] values[$]);
    ahb_ops.delete();
    foreach (addrs[i]) ahb_ops.push_back(ahb_op(0, 12'(addrs[i]), 0));
    ahb_run();
    values = ahb_rdata;
  endtask

  task expect_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      error($sformatf("%s: register %h reads %h, %h expected", what, addr, value, expected));
    end
  endtask

  // hclk-side copy of the configuration registers
  bit [31:0] shadow[int];

  function void shadow_reset();
    shadow.delete();
    shadow[REG_CTRL] = 32'h1;
    shadow[REG_HOPID] = 32'h0;
    shadow[REG_STREAM_EN] = 32'hF;
    shadow[REG_GAP_LIMIT] = 32'd16;
    shadow[REG_SKEW_TIMEOUT] = 32'd256;
    shadow[REG_AUD_START] = 32'd128;
    shadow[REG_DPLL_GAIN] = 32'h000C0804;
    for (int s = 0; s < STREAMS; s++) shadow[REG_FREQ_INIT + 4 * s] = 32'h0;
  endfunction

  function bit [31:0] register_mask(int addr);
    case (addr)
      REG_CTRL:         return 32'h1;
      REG_HOPID:        return 32'hFF;
      REG_STREAM_EN:    return 32'hF;
      REG_GAP_LIMIT:    return 32'hFF;
      REG_SKEW_TIMEOUT: return 32'hFFFF;
      REG_AUD_START:    return 32'h1FF;
      REG_DPLL_GAIN:    return 32'h001F1F1F;
      default:          return 32'hFFFFFFFF;
    endcase
  endfunction

  task config_write(int addr, bit [31:0] data);
    ahb_write(12'(addr), data);
    shadow[addr] = data & register_mask(addr);
  endtask

  function void on_hclk_reset();
    shadow_reset();
  endfunction

  // the image reaches the core: wait for the snapshot to show it loaded and nothing pending
  task wait_image(string what = "configuration");
    bit [31:0] status;
    int        polls;
    hclk_cycles(70);
    polls = 0;
    forever begin
      ahb_read(REG_CFG_STATUS, status);
      if (status[1:0] == 2'b01) break;
      polls++;
      if (polls > 300) begin
        error($sformatf("%s: CFG_STATUS stays %h", what, status));
        break;
      end
      hclk_cycles(4);
    end
    hclk_cycles(8);
    model_take_config();
  endtask

  function void model_take_config();
    core_config image;
    image = model.config_image;
    image.rx_en = shadow[REG_CTRL][0];
    image.hop_id = shadow[REG_HOPID][7:0];
    image.stream_en = shadow[REG_STREAM_EN][3:0];
    image.gap_limit = shadow[REG_GAP_LIMIT][7:0];
    image.skew_timeout = shadow[REG_SKEW_TIMEOUT][15:0];
    image.start_level = shadow[REG_AUD_START][8:0];
    image.kp_shift = shadow[REG_DPLL_GAIN][4:0];
    image.ki_shift = shadow[REG_DPLL_GAIN][12:8];
    image.kl_shift = shadow[REG_DPLL_GAIN][20:16];
    for (int s = 0; s < STREAMS; s++) image.freq_init[s] = shadow[REG_FREQ_INIT + 4 * s];
  endfunction
  task read_counters(output counters_t counters);
    int        addrs[$];
    bit [31:0] values[$];
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) addrs.push_back(REG_LANE + 16 * l + 4 * k);
    end
    addrs.push_back(REG_LANE_OVERLEN);
    addrs.push_back(REG_MERGE_LATE);
    addrs.push_back(REG_MERGE_SKIP);
    addrs.push_back(REG_SDP_ERR);
    for (int s = 0; s < STREAMS; s++) addrs.push_back(REG_AUD_ERR + 4 * s);
    ahb_read_list(addrs, values);
    for (int l = 0; l < LANES; l++) begin
      counters.hdr_err[l] = values[4 * l][15:0];
      counters.drop[l] = values[4 * l + 1][15:0];
      counters.discard[l] = values[4 * l + 2][15:0];
      counters.trunc[l] = values[4 * l + 3][15:0];
      counters.overlen[l] = values[12][8 * l +: 8];
    end
    counters.late = values[13][15:0];
    counters.skip = values[14][15:0];
    counters.parity = values[15][7:0];
    counters.frag = values[15][15:8];
    counters.full = values[15][23:16];
    for (int s = 0; s < STREAMS; s++) begin
      counters.underflow[s] = values[16 + s][7:0];
      counters.overflow[s] = values[16 + s][15:8];
    end
  endtask

  task read_audio_status(int s, output int level, output bit running, output longint freq);
    int        addrs[$];
    bit [31:0] values[$];
    addrs.push_back(REG_AUD_LEVEL + 4 * s);
    addrs.push_back(REG_AUD_FREQ + 8 * s);
    addrs.push_back(REG_AUD_FREQ + 8 * s + 4);
    ahb_read_list(addrs, values);
    level = values[0][8:0];
    running = values[0][31];
    freq = {values[2][7:0], values[1]};
  endtask
