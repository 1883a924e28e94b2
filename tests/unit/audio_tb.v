// Audio unit testbench

`timescale 1ns/1ps

module audio_tb;

  localparam integer RUN_CYCLES   = 66000;
  localparam integer START_LEVEL  = 24;
  localparam integer FRAMES_PKT   = 4;
  localparam integer TS_FRAMES    = 16;
  localparam integer LOCK_LIMIT   = 60000;
  localparam integer S2_LOCK      = 8000;
  localparam integer S2_RELOCK    = 46000;
  localparam integer S1_STALL     = 36000;
  localparam integer S1_STALL_LEN = 18000;
  localparam integer S2_STEP      = 8000;
  localparam integer S2_PAUSE     = 56000;
  localparam integer S2_PAUSE_LEN = 6000;
  localparam integer S3_SWITCH    = 15000;
  localparam integer LEVEL_SLACK  = 16;
  localparam real    TWO40        = 1099511627776.0;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.4 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  integer seed = 7;

  // loop gains, the register reset values unless +kp= +ki= +kl= are given
  integer kp = 4;
  integer ki = 8;
  integer kl = 12;

  // unit ports
  reg           a_valid = 1'b0;
  reg  [127:0]  a_data = 128'd0;
  reg           a_half = 1'b0;
  reg  [1:0]    a_stream = 2'd0;
  reg           a_err = 1'b0;
  reg           ts_valid = 1'b0;
  reg  [1:0]    ts_stream = 2'd0;
  reg  [31:0]   ts_maud = 32'd0;
  reg  [31:0]   ts_naud = 32'd0;
  wire [7:0]    jm_req;
  wire [7:0]    jm_we;
  wire [63:0]   jm_addr;
  wire [1023:0] jm_wdata;
  wire [1023:0] jm_rdata;
  reg  [127:0]  freq_init = 128'd0;
  wire [3:0]    o_valid;
  reg  [3:0]    o_ready = 4'd0;
  wire [255:0]  o_data;
  wire [7:0]    o_pair;
  wire [35:0]   level;
  wire [159:0]  freq;
  wire [3:0]    running;
  wire [3:0]    ev_underflow;
  wire [3:0]    ev_overflow;

  audio_unit dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .a_valid         (a_valid),
    .a_data          (a_data),
    .a_half          (a_half),
    .a_stream        (a_stream),
    .a_err           (a_err),
    .ts_valid        (ts_valid),
    .ts_stream       (ts_stream),
    .ts_maud         (ts_maud),
    .ts_naud         (ts_naud),
    .jm_req          (jm_req),
    .jm_we           (jm_we),
    .jm_addr         (jm_addr),
    .jm_wdata        (jm_wdata),
    .jm_rdata        (jm_rdata),
    .cfg_start_level (START_LEVEL[8:0]),
    .cfg_kp_shift    (kp[4:0]),
    .cfg_ki_shift    (ki[4:0]),
    .cfg_kl_shift    (kl[4:0]),
    .cfg_freq_init   (freq_init),
    .o_valid         (o_valid),
    .o_ready         (o_ready),
    .o_data          (o_data),
    .o_pair          (o_pair),
    .level           (level),
    .freq            (freq),
    .running         (running),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow)
  );

  // behavioural jitter memories, read data from the third cycle after the request
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_mem
      reg [127:0] array [0:255];
      reg         write_q = 1'b0;
      reg         read_q = 1'b0;
      reg         read_qq = 1'b0;
      reg [7:0]   addr_q = 8'd0;
      reg [127:0] wdata_q = 128'd0;
      reg [127:0] stage_q = 128'd0;
      reg [127:0] rdata_q = 128'd0;

      always @(posedge clk) begin
        write_q <= jm_req[m] & jm_we[m];
        read_q <= jm_req[m] & ~jm_we[m];
        read_qq <= read_q;
        if (jm_req[m])
          addr_q <= jm_addr[8*m +: 8];
        if (jm_req[m] & jm_we[m])
          wdata_q <= jm_wdata[128*m +: 128];
        if (write_q)
          array[addr_q] <= wdata_q;
        if (read_q)
          stage_q <= array[addr_q];
        if (read_qq)
          rdata_q <= stage_q;
      end

      assign jm_rdata[128*m +: 128] = rdata_q;
    end
  endgenerate

  // peeks into the pacers
  wire [3:0] pace_carry;
  wire [3:0] pace_run;
  wire [3:0] pace_under;
  wire [3:0] pace_read;
  wire [3:0] pace_want;
  wire [3:0] pace_write;
  wire [3:0] pace_busy;
  wire [15:0] pace_owed;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_peek
      assign pace_carry[m] = dut.g_stream[m].u_pace.carry;
      assign pace_run[m] = dut.g_stream[m].u_pace.running_q;
      assign pace_under[m] = dut.g_stream[m].u_pace.underflow;
      assign pace_read[m] = dut.g_stream[m].u_pace.read;
      assign pace_want[m] = dut.g_stream[m].u_pace.want;
      assign pace_write[m] = dut.g_stream[m].u_pace.write;
      assign pace_busy[m] = dut.g_stream[m].u_pace.busy;
      assign pace_owed[4*m +: 4] = dut.g_stream[m].u_pace.owed;
    end
  endgenerate

  // sources
  real    period [0:3];
  real    next_time [0:3];
  integer produced [0:3];
  integer ts_on [0:3];

  // packets in the tunnel
  integer pkt_first [0:3][0:63];
  integer pkt_count [0:3][0:63];
  integer pkt_err [0:3][0:63];
  integer pkt_due [0:3][0:63];
  integer pkt_head [0:3];
  integer pkt_tail [0:3];
  integer pkt_frames [0:3];
  integer pkt_start [0:3];
  integer pkt_last_due [0:3];
  integer pkt_serial [0:3];

  // timestamps in the tunnel
  integer ts_m [0:3][0:63];
  integer ts_n [0:3][0:63];
  integer ts_due [0:3][0:63];
  integer ts_head [0:3];
  integer ts_tail [0:3];

  // frames written and not yet out
  integer exp_frame [0:3][0:1023];
  integer exp_head [0:3];
  integer exp_tail [0:3];

  // results
  integer pushed [0:3];
  integer push_cycle [0:3];
  integer out_frames [0:3];
  integer next_pair [0:3];
  integer underflows [0:3];
  integer overflows [0:3];
  integer lost_pkts [0:3];
  integer err_pkts [0:3];
  integer lock_out [0:3];
  integer relock_out = S2_STEP;
  integer lvl_min [0:3];
  integer lvl_max [0:3];
  integer carries_run [0:3];
  integer carries_lost [0:3];
  integer reads [0:3];
  integer owed_peak [0:3];
  integer collisions [0:3];
  integer ts_pairs = 0;
  integer ts_prev = -10;
  integer s3_pushed_switch = -1;
  integer s3_over_switch = -1;
  integer s3_level_switch = -1;
  integer s2_under_cycle = -1;
  integer s2_restart_cycle = -1;

  // lane word driver
  integer cur_stream = -1;
  integer cur_first = 0;
  integer cur_count = 0;
  integer cur_err = 0;
  integer cur_word = 0;
  integer rr_word = 0;
  integer rr_ts = 0;

  integer i;
  integer s;
  integer k;
  integer p;
  integer f;
  integer c;
  integer held;
  integer rnd;
  real    ratio;
  reg [63:0] want;

  function automatic [31:0] channel_word(input integer st, input integer frame, input integer ch);
    channel_word = {st[1:0], frame[25:0], ch[3:0]};
  endfunction

  function automatic in_pause(input integer st, input integer now);
    in_pause = (st == 2) && (now >= S2_PAUSE) && (now < S2_PAUSE + S2_PAUSE_LEN);
  endfunction

  // Timestamps of equal index share their delay, so streams 0 and 1 arrive
  // back to back. The delay is up to 6 % of a frame period, as it would be for
  // a slow stream with a few tens of cycles of tunnel delay variation.
  function automatic integer ts_delay(input integer index, input real frame_period);
    ts_delay = $rtoi(((index * 7919 + 131) % 61) * frame_period / 1000.0);
  endfunction

  task automatic queue_packet(input integer st);
    begin
      pkt_serial[st] = pkt_serial[st] + 1;
      if (in_pause(st, cycle)) begin
        lost_pkts[st] = lost_pkts[st] + 1;
      end else begin
        k = pkt_tail[st] % 64;
        pkt_first[st][k] = pkt_start[st];
        pkt_count[st][k] = pkt_frames[st];
        pkt_err[st][k] = (st == 2) && (pkt_serial[st] == 100 || pkt_serial[st] == 101);
        err_pkts[st] = err_pkts[st] + pkt_err[st][k];
        rnd = $unsigned($random(seed)) % 200;
        pkt_due[st][k] = (cycle + rnd > pkt_last_due[st]) ? cycle + rnd : pkt_last_due[st];
        pkt_last_due[st] = pkt_due[st][k];
        pkt_tail[st] = pkt_tail[st] + 1;
      end
      pkt_frames[st] = 0;
    end
  endtask

  task automatic produce(input integer st);
    begin
      if (pkt_frames[st] == 0)
        pkt_start[st] = produced[st];
      produced[st] = produced[st] + 1;
      pkt_frames[st] = pkt_frames[st] + 1;
      if (pkt_frames[st] == FRAMES_PKT)
        queue_packet(st);
      if (ts_on[st] != 0 && produced[st] % TS_FRAMES == 0 && !in_pause(st, cycle)) begin
        k = ts_tail[st] % 64;
        ts_m[st][k] = produced[st];
        ts_n[st][k] = $rtoi(next_time[st]);
        ts_due[st][k] = cycle + ts_delay(produced[st] / TS_FRAMES, period[st]);
        ts_tail[st] = ts_tail[st] + 1;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("kp=%d", kp))
      $display("audio_tb: kp_shift from plusarg");
    if ($value$plusargs("ki=%d", ki))
      $display("audio_tb: ki_shift from plusarg");
    if ($value$plusargs("kl=%d", kl))
      $display("audio_tb: kl_shift from plusarg");
    for (i = 0; i < 4; i = i + 1) begin
      next_time[i] = 1000.0;
      produced[i] = 0;
      ts_on[i] = (i != 3);
      pkt_head[i] = 0;
      pkt_tail[i] = 0;
      pkt_frames[i] = 0;
      pkt_last_due[i] = 0;
      pkt_serial[i] = 0;
      ts_head[i] = 0;
      ts_tail[i] = 0;
      exp_head[i] = 0;
      exp_tail[i] = 0;
      pushed[i] = 0;
      push_cycle[i] = -1;
      out_frames[i] = 0;
      next_pair[i] = 0;
      underflows[i] = 0;
      overflows[i] = 0;
      lost_pkts[i] = 0;
      err_pkts[i] = 0;
      lock_out[i] = 0;
      lvl_min[i] = 999;
      lvl_max[i] = -1;
      carries_run[i] = 0;
      carries_lost[i] = 0;
      reads[i] = 0;
      owed_peak[i] = 0;
      collisions[i] = 0;
    end
    period[0] = 1000.0;
    period[1] = 1000.0;
    period[2] = 50.0;
    period[3] = 40.0;
    freq_init[63:32] = $rtoi(1.25 * TWO40 / 1000.0);
    freq_init[95:64] = 32'hffff_ffff;
    $display("audio_tb: gains kp %0d ki %0d kl %0d, start level %0d, %0d cycles", kp, ki, kl, START_LEVEL, RUN_CYCLES);
    $display("audio_tb: stream 0 one frame per 1000 cycles from word 0, stream 1 the same from 1.25 times its word");
    $display("audio_tb: stream 2 one frame per 50 cycles from the largest initial word, step, errored packets, pause");
    $display("audio_tb: stream 3 fills with no pacing, then one frame per 12 cycles");
    repeat (10) @(posedge clk);
    rst <= 1'b0;
  end

  // check the cycle that just ended, then drive the next one
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin

      // events and channel pairs
      for (s = 0; s < 4 && |(ev_overflow | ev_underflow | (o_valid & o_ready)); s = s + 1) begin
        if (ev_overflow[s]) begin
          overflows[s] = overflows[s] + 1;
          exp_tail[s] = exp_tail[s] - 1;
        end
        if (ev_underflow[s]) begin
          underflows[s] = underflows[s] + 1;
          if (s == 2 && s2_under_cycle < 0)
            s2_under_cycle = cycle;
        end
        if (o_valid[s] && o_ready[s]) begin
          if (o_pair[2*s +: 2] != next_pair[s][1:0]) begin
            $display("audio_tb: FAIL stream %0d pair %0d, expected %0d at cycle %0d", s, o_pair[2*s +: 2], next_pair[s], cycle);
            errors = errors + 1;
          end
          if (exp_head[s] == exp_tail[s]) begin
            $display("audio_tb: FAIL stream %0d sent a pair with no frame held at cycle %0d", s, cycle);
            errors = errors + 1;
          end else begin
            f = exp_frame[s][exp_head[s] % 1024];
            c = 2 * o_pair[2*s +: 2];
            want = {channel_word(s, f, c + 1), channel_word(s, f, c)};
            if (o_data[64*s +: 64] !== want) begin
              if (errors < 20)
                $display("audio_tb: FAIL stream %0d frame %0d pair %0d data %h, expected %h at cycle %0d",
                         s, f, o_pair[2*s +: 2], o_data[64*s +: 64], want, cycle);
              errors = errors + 1;
            end
          end
          next_pair[s] = (next_pair[s] + 1) % 4;
          if (o_pair[2*s +: 2] == 2'd3) begin
            exp_head[s] = exp_head[s] + 1;
            out_frames[s] = out_frames[s] + 1;
          end
        end
      end

      // carries, reads and owed frames inside the pacers
      if (|(pace_carry | pace_read | (pace_want & pace_write))) begin
        for (s = 0; s < 4; s = s + 1) begin
          if (pace_carry[s] & pace_run[s] & ~pace_under[s]) begin
            carries_run[s] = carries_run[s] + 1;
            if (pace_owed[4*s +: 4] == 4'd15)
              carries_lost[s] = carries_lost[s] + 1;
          end
          reads[s] = reads[s] + pace_read[s];
          collisions[s] = collisions[s] + (pace_want[s] & pace_write[s]);
          if (pace_owed[4*s +: 4] > owed_peak[s])
            owed_peak[s] = pace_owed[4*s +: 4];
        end
      end
      if (s2_under_cycle >= 0 && s2_restart_cycle < 0 && running[2])
        s2_restart_cycle = cycle;

      // frequency within 0.1 % of the source
      if (cycle % 16 == 0) begin
        for (s = 0; s < 3; s = s + 1) begin
          ratio = freq[40*s +: 40] * period[s] / TWO40 - 1.0;
          if (ratio > 1.0e-3 || ratio < -1.0e-3) begin
            if (s != 2 || cycle < S2_STEP)
              lock_out[s] = cycle;
            else if (cycle < S2_PAUSE)
              relock_out = cycle;
          end
        end
      end

      // level once settled
      for (s = 0; s < 3 && cycle % 8 == 0; s = s + 1) begin
        if ((s == 0 && cycle >= 40000) ||
            (s == 1 && cycle >= 30000 && cycle < S1_STALL) ||
            (s == 2 && cycle >= 5000 && cycle < S2_PAUSE)) begin
          k = level[9*s +: 9];
          if (k < lvl_min[s])
            lvl_min[s] = k;
          if (k > lvl_max[s])
            lvl_max[s] = k;
        end
      end

      // stream 3 overflow count, then its fast phase
      if (cycle == S3_SWITCH) begin
        s3_pushed_switch = pushed[3];
        s3_over_switch = overflows[3];
        s3_level_switch = level[27 +: 9];
        period[3] = 12.0;
        ts_on[3] = 1;
        $display("audio_tb: cycle %0d stream 3 wrote %0d frames, %0d overflows, level %0d", cycle, pushed[3], overflows[3], level[27 +: 9]);
      end

      // stream 2 source frequency step
      if (cycle == S2_STEP) begin
        period[2] = 50.25;
        $display("audio_tb: cycle %0d stream 2 source slows by 0.5 percent", cycle);
      end

      // produce frames
      for (s = 0; s < 4; s = s + 1) begin
        while ($itor(cycle) >= next_time[s]) begin
          produce(s);
          next_time[s] = next_time[s] + period[s];
        end
      end

      // drive one lane word, with random gaps
      a_valid <= 1'b0;
      if (cur_stream < 0) begin
        for (i = 0; i < 4; i = i + 1) begin
          k = (rr_word + i) % 4;
          if (cur_stream < 0 && pkt_head[k] != pkt_tail[k] && pkt_due[k][pkt_head[k] % 64] <= cycle) begin
            cur_stream = k;
            cur_first = pkt_first[k][pkt_head[k] % 64];
            cur_count = pkt_count[k][pkt_head[k] % 64];
            cur_err = pkt_err[k][pkt_head[k] % 64];
            cur_word = 0;
            pkt_head[k] = pkt_head[k] + 1;
            rr_word = (k + 1) % 4;
          end
        end
      end
      rnd = $random(seed);
      if (cur_stream >= 0 && rnd[2:0] != 3'd0) begin
        f = cur_first + cur_word / 2;
        p = cur_word % 2;
        a_valid <= 1'b1;
        a_half <= p[0];
        a_stream <= cur_stream[1:0];
        a_err <= cur_err[0];
        a_data <= {channel_word(cur_stream, f, 4*p + 3), channel_word(cur_stream, f, 4*p + 2),
                   channel_word(cur_stream, f, 4*p + 1), channel_word(cur_stream, f, 4*p)};
        if (p == 1 && cur_err == 0) begin
          exp_frame[cur_stream][exp_tail[cur_stream] % 1024] = f;
          exp_tail[cur_stream] = exp_tail[cur_stream] + 1;
          pushed[cur_stream] = pushed[cur_stream] + 1;
          push_cycle[cur_stream] = cycle;
        end
        cur_word = cur_word + 1;
        if (cur_word == 2 * cur_count)
          cur_stream = -1;
      end

      // drive one timestamp
      ts_valid <= 1'b0;
      k = -1;
      for (i = 0; i < 4; i = i + 1) begin
        s = (rr_ts + i) % 4;
        if (k < 0 && ts_head[s] != ts_tail[s] && ts_due[s][ts_head[s] % 64] <= cycle)
          k = s;
      end
      if (k >= 0) begin
        ts_valid <= 1'b1;
        ts_stream <= k[1:0];
        ts_maud <= ts_m[k][ts_head[k] % 64];
        ts_naud <= ts_n[k][ts_head[k] % 64];
        ts_head[k] = ts_head[k] + 1;
        rr_ts = (k + 1) % 4;
        if (ts_prev == cycle - 1)
          ts_pairs = ts_pairs + 1;
        ts_prev = cycle;
      end

      // ready high three cycles in four, stream 1 stalled for a while
      o_ready <= (rnd[7:4] | rnd[11:8]) & {2'b11, !(cycle >= S1_STALL && cycle < S1_STALL + S1_STALL_LEN), 1'b1};

      if (cycle % 10000 == 0) begin
        $display("audio_tb: cycle %0d levels %0d %0d %0d %0d running %b word ratios %.5f %.5f %.5f",
                 cycle, level[8:0], level[17:9], level[26:18], level[35:27], running,
                 freq[39:0] * period[0] / TWO40, freq[79:40] * period[1] / TWO40, freq[119:80] * period[2] / TWO40);
      end

      if (cycle == RUN_CYCLES)
        finish_run();
    end
  end

  task automatic finish_run;
    begin
      $display("audio_tb: word within 0.1 percent from cycle %0d (stream 0), %0d (stream 1), %0d (stream 2)",
               lock_out[0] + 16, lock_out[1] + 16, lock_out[2] + 16);
      $display("audio_tb: stream 2 back within 0.1 percent %0d cycles after the step", relock_out + 16 - S2_STEP);
      for (s = 0; s < 4; s = s + 1) begin
        $display("audio_tb: stream %0d wrote %0d frames, sent %0d, level %0d, underflows %0d, overflows %0d, lost packets %0d, errored packets %0d, owed peak %0d, collisions %0d",
                 s, pushed[s], out_frames[s], level[9*s +: 9], underflows[s], overflows[s],
                 lost_pkts[s], err_pkts[s], owed_peak[s], collisions[s]);
      end
      $display("audio_tb: settled level ranges %0d..%0d, %0d..%0d, %0d..%0d on streams 0 to 2",
               lvl_min[0], lvl_max[0], lvl_min[1], lvl_max[1], lvl_min[2], lvl_max[2]);
      $display("audio_tb: back-to-back timestamps %0d", ts_pairs);

      // lock times
      for (s = 0; s < 2; s = s + 1) begin
        if (lock_out[s] + 16 > LOCK_LIMIT) begin
          $display("audio_tb: FAIL stream %0d word settled at cycle %0d, limit %0d", s, lock_out[s] + 16, LOCK_LIMIT);
          errors = errors + 1;
        end
      end
      if (lock_out[2] + 16 > S2_LOCK) begin
        $display("audio_tb: FAIL stream 2 word settled at cycle %0d, limit %0d", lock_out[2] + 16, S2_LOCK);
        errors = errors + 1;
      end
      if (relock_out + 16 - S2_STEP > S2_RELOCK) begin
        $display("audio_tb: FAIL stream 2 took %0d cycles to follow the step", relock_out + 16 - S2_STEP);
        errors = errors + 1;
      end

      // level near the start level
      for (s = 0; s < 3; s = s + 1) begin
        if (lvl_min[s] < START_LEVEL - LEVEL_SLACK || lvl_max[s] > START_LEVEL + LEVEL_SLACK) begin
          $display("audio_tb: FAIL stream %0d level range %0d..%0d", s, lvl_min[s], lvl_max[s]);
          errors = errors + 1;
        end
      end

      // every frame written and not overflowed is out or still held
      // A frame driven in the last cycle has not reached the level yet.
      for (s = 0; s < 4; s = s + 1) begin
        held = exp_tail[s] - exp_head[s] - (push_cycle[s] == cycle - 1);
        k = level[9*s +: 9] + pace_busy[s];
        if (held != k) begin
          $display("audio_tb: FAIL stream %0d holds %0d frames, bench expects %0d", s, k, held);
          errors = errors + 1;
        end
      end

      // carries while running are read, still owed or lost to the saturated count
      for (s = 0; s < 2; s = s + 1) begin
        k = pace_owed[4*s +: 4];
        if (carries_run[s] - carries_lost[s] != reads[s] + k) begin
          $display("audio_tb: FAIL stream %0d carries %0d lost %0d reads %0d owed %0d", s, carries_run[s], carries_lost[s], reads[s], k);
          errors = errors + 1;
        end
      end
      $display("audio_tb: stream 1 %0d carries while running, %0d lost at the saturated owed count", carries_run[1], carries_lost[1]);
      if (owed_peak[1] != 15 || carries_lost[1] == 0) begin
        $display("audio_tb: FAIL stream 1 stall did not saturate the owed count");
        errors = errors + 1;
      end

      // events
      if (underflows[0] != 0 || underflows[1] != 0 || overflows[0] != 0 || overflows[1] != 0 || overflows[2] != 0) begin
        $display("audio_tb: FAIL unexpected underflow or overflow on streams 0 to 2");
        errors = errors + 1;
      end
      if (underflows[2] != 1 || s2_under_cycle < S2_PAUSE || s2_under_cycle >= S2_PAUSE + S2_PAUSE_LEN || s2_restart_cycle < 0) begin
        $display("audio_tb: FAIL stream 2 underflows %0d at cycle %0d, restart at cycle %0d", underflows[2], s2_under_cycle, s2_restart_cycle);
        errors = errors + 1;
      end else begin
        $display("audio_tb: stream 2 underflow at cycle %0d, output restarted at cycle %0d", s2_under_cycle, s2_restart_cycle);
      end
      if (s3_level_switch != 256 || s3_over_switch != s3_pushed_switch - 256) begin
        $display("audio_tb: FAIL stream 3 overflows %0d for %0d frames written, level %0d", s3_over_switch, s3_pushed_switch, s3_level_switch);
        errors = errors + 1;
      end
      if (collisions[3] == 0) begin
        $display("audio_tb: FAIL no frame write met a paced read on stream 3");
        errors = errors + 1;
      end
      if (ts_pairs == 0) begin
        $display("audio_tb: FAIL no back-to-back timestamps");
        errors = errors + 1;
      end

      if (errors == 0)
        $display("audio_tb: PASS");
      else
        $display("audio_tb: FAIL with %0d errors", errors);
      $finish;
    end
  endtask

endmodule
