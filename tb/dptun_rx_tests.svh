// Test scenarios

  // bring both domains out of reset and wait for the image
  task power_on_reset();
    model = new();
    init_monitors();
    init_traffic();
    shadow_reset();
    ahb_check_waits = 1;
    ahb_transfers = 0;
    phase_count = 0;
    phase_name = "";
    foreach (audio_drain_required[s]) audio_drain_required[s] = 0;
    latency_from = NEVER;
    latency_worst = 0;
    latency_count = 0;
    foreach (sdp_sent[s]) begin
      sdp_sent[s] = 0;
      frames_sent[s] = 0;
    end
    core_model_reset();
    core_cycles(6);
    monitor_on = 1;
    core_cycles(14);
    hclk_reset_release();
    core_reset_release();
    wait_image("power-on");
    note("both domains out of reset, image loaded");
  endtask

  task set_hop(bit [7:0] hop);
    config_write(REG_HOPID, hop);
    traffic_hop = hop;
  endtask

  // worst first-bytes latency over packets that nothing was ahead of
  int     latency_worst;
  int     latency_count;
  longint latency_from;

  function void measure_latency();
    longint busy;
    int     v;
    busy = 0;
    v = 0;
    foreach (model.merge.delivered[i]) begin
      rx_packet p;
      p = model.merge.delivered[i];
      if (p.ptype == TYPE_VIDEO) begin
        if (v < seen_video.size()) begin
          if (busy < p.first_cycle && p.first_cycle >= latency_from && !p.err && !bad_uid.exists(p.uid)) begin
            int latency;
            latency = int'(seen_video[v].sop_cycle - p.first_cycle);
            latency_count++;
            if (latency > latency_worst) latency_worst = latency;
          end
          if (seen_video[v].eop_cycle > busy) busy = seen_video[v].eop_cycle;
        end
        v++;
      end else if (p.last_cycle + 20 > busy) begin
        busy = p.last_cycle + 20;
      end
    end
  endfunction

  task wait_audio_drain(int limit);
    longint start;
    bit     done;
    start = core_cycle;
    forever begin
      done = 1;
      compare_audio();
      for (int s = 0; s < STREAMS; s++) begin
        if (audio_drain_required[s] >= 0 && audio_due(s) > audio_drain_required[s]) done = 0;
      end
      if (done || core_cycle - start > limit) break;
      core_cycles(64);
    end
  endtask

  // sustained three-lane workload
  task test_workload();
    int       window;
    longint   bits;
    int       probe_lengths[9] = '{16, 240, 64, 1, 252, 33, 128, 17, 200};
    bit [31:0] maud;
    bit [31:0] naud;

    set_hop(8'h3C);
    config_write(REG_AUD_START, 1);
    for (int s = 0; s < 3; s++) config_write(REG_FREQ_INIT + 4 * s, 32'hFFFF_FFFF);
    wait_image();

    // isolated packets for the pipeline latency, after one packet per lane settles the start-up
    phase_begin("latency probes");
    align_lanes(2);
    for (int l = 0; l < LANES; l++) send_in_order(video_packet(l, 64), l);
    align_lanes(400);
    latency_from = lane_tail(0);
    foreach (probe_lengths[i]) begin
      send_in_order(video_packet(i % 4, probe_lengths[i]), i % 3);
      align_lanes(90);
    end
    phase_end();
    measure_latency();
    note($sformatf("latency probes: worst %0d cycles over %0d packets", latency_worst, latency_count));

    // audio and SDPs ahead of the window, timestamps on a stream without frames
    phase_begin("audio and SDP preload");
    maud = 0;
    naud = 32'(core_cycle);
    for (int k = 0; k < 3; k++) begin
      tunnel_packet fragments[$];
      int           sizes[$];
      for (int s = 0; s < 3; s++) send_in_order(audio_packet(s, 7));
      random_split(sizes);
      sdp_packets(k, sizes, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      maud += 16;
      naud += 4000;
      send_in_order(timestamp_packet(3, maud, naud));
    end
    phase_end();

    // every lane valid in every cycle
    phase_begin("sustained window");
    window = 8000;
    align_lanes(4);
    window_start = lane_tail(0);
    window_end = window_start + window - 1;
    while (lane_tail(earliest_lane()) <= window_end) begin
      int choice;
      choice = random.range(0, 99);
      if (choice < 3) begin
        tunnel_packet fragments[$];
        int           sizes[$];
        sizes.push_back(32);
        sdp_packets(random.range(0, 3), sizes, fragments);
        send_in_order(fragments[0]);
      end else if (choice < 5) begin
        send_in_order(audio_packet(random.range(0, 2), random.range(1, 2)));
      end else begin
        send_in_order(random_video(random.range(0, 3)));
      end
    end
    phase_end();
    measure_latency();

    // the window is only a measure if every lane was valid in every cycle of it
    for (int l = 0; l < LANES; l++) begin
      int words;
      words = 0;
      foreach (lane_log[l].items[i]) begin
        if (lane_log[l].items[i].cycle >= window_start && lane_log[l].items[i].cycle <= window_end) words++;
      end
      if (words != window) error($sformatf("lane %0d valid in %0d of the %0d window cycles", l, words, window));
    end

    // all audio out, then the figures
    wait_audio_drain(20000);
    compare_audio();
    bits = 0;
    foreach (model.merge.delivered[i]) begin
      rx_packet p;
      p = model.merge.delivered[i];
      if (!p.err && !bad_uid.exists(p.uid)) bits += 32 * p.words_in_window;
    end
    note($sformatf("window of %0d cycles, %0d packets delivered, %0d marked bad", window, model.merge.delivered.size(), bad_uid.size()));
    $display("FIGURE lane_bits_per_cycle %0.2f", real'(bits) / real'(window));
    $display("FIGURE egress_peak_bits_per_cycle %0.2f", real'(stream_bits_peak) / 16.0);
    $display("FIGURE first_bytes_latency_cycles %0d", latency_worst);
    note($sformatf("latency measured over %0d in-order video packets", latency_count));
  endtask

  // random ready on every egress at once, traffic paced by what has left
  int sdp_sent[STREAMS];
  int frames_sent[STREAMS];
  int sent_video_index[$];
  list #(tunnel_packet) fragment_queue[STREAMS];

  function int retired_index();
    if (total_video == 0 || sent_video_index.size() == 0) return -1;
    if (total_video > sent_video_index.size()) return sent_video_index[$];
    return sent_video_index[total_video - 1];
  endfunction

  function bit credit_ok(int lane_words_limit);
    int first;
    int words[LANES];
    first = retired_index() + 1;
    if (sent.size() - first >= 22) return 0;
    foreach (words[l]) words[l] = 0;
    for (int i = first; i < sent.size(); i++) words[sent[i].lane] += words_of(sent[i].length, 16);
    foreach (words[l]) if (words[l] > lane_words_limit) return 0;
    return 1;
  endfunction

  function void send_tracked(tunnel_packet p);
    send_in_order(p);
    if (p.ptype == TYPE_VIDEO) sent_video_index.push_back(sent.size() - 1);
  endfunction

  task closed_loop(int cycles, int sdp_percent, int audio_percent, int short_percent);
    longint stop;
    stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      int choice;
      int outstanding;
      @(negedge clk_core);
      if (lane_tail(earliest_lane()) > lane_next_edge + 6) continue;
      if (!credit_ok(80)) continue;
      outstanding = sent.size() - retired_index() - 1;
      choice = random.range(0, 99);
      if (random.chance(30)) lane_idle(earliest_lane(), random.range(1, 24));

      // pending SDP fragments go out in order, interleaved with other traffic
      if (outstanding < 14 && choice < sdp_percent) begin
        int s;
        s = random.range(0, 3);
        if (fragment_queue[s].size() == 0 && sdp_sent[s] - sdp_seen_count[s] < 20) begin
          int sizes[$];
          tunnel_packet fragments[$];
          random_split(sizes);
          sdp_packets(s, sizes, fragments);
          foreach (fragments[i]) fragment_queue[s].push(fragments[i]);
          sdp_sent[s]++;
        end
        if (fragment_queue[s].size() > 0) begin
          send_tracked(fragment_queue[s].pop());
          continue;
        end
      end
      if (outstanding < 14 && choice >= sdp_percent && choice < sdp_percent + audio_percent) begin
        int s;
        int frames;
        s = random.range(0, 2);
        frames = random.range(1, 3);
        if (frames_sent[s] - seen_frames[s].size() + frames < 150) begin
          send_tracked(audio_packet(s, frames));
          frames_sent[s] += frames;
          continue;
        end
      end
      if (outstanding < 14 && choice == 99) begin
        send_tracked(timestamp_packet(3, random.next(), random.next()));
        continue;
      end
      if (random.chance(short_percent)) begin
        send_tracked(video_packet(random.range(0, 3), random.range(1, 48)));
      end else begin
        send_tracked(video_packet(random.range(0, 3), random.range(1, 252)));
      end
    end

    // finish the SDPs that were begun
    for (int s = 0; s < STREAMS; s++) begin
      while (fragment_queue[s].size() > 0) send_tracked(fragment_queue[s].pop());
    end
  endtask

  task test_ready();
    set_hop(8'(random.range(1, 255)));
    config_write(REG_AUD_START, 2);
    for (int s = 0; s < STREAMS; s++) config_write(REG_FREQ_INIT + 4 * s, 32'hFFFF_FFFF);
    wait_image();
    idle_junk = 1;
    inner_gap_max = 6;
    inner_gap_percent = 8;
    foreach (audio_drain_required[s]) audio_drain_required[s] = 1000;

    phase_begin("random ready, mostly open");
    set_ready(0, 75, 4);
    set_ready(1, 60, 6);
    for (int s = 0; s < STREAMS; s++) set_ready(2 + s, 50, 3);
    closed_loop(3500, 10, 6, 30);
    set_all_ready(100, 1);
    phase_end();

    phase_begin("random ready, long stalls");
    set_ready(0, 40, 40);
    set_ready(1, 35, 50);
    for (int s = 0; s < STREAMS; s++) set_ready(2 + s, 30, 30);
    closed_loop(3500, 14, 8, 20);
    set_all_ready(100, 1);
    phase_end();

    phase_begin("random ready, SDP held back");
    set_ready(0, 90, 2);
    set_ready(1, 15, 80);
    for (int s = 0; s < STREAMS; s++) set_ready(2 + s, 70, 5);
    closed_loop(3500, 18, 6, 40);
    set_all_ready(100, 1);
    phase_end();
    wait_audio_drain(3000);
  endtask

  // lane skew, timeouts, late and lost packets, capacity
  task in_order_burst(int packets, int max_length, int lead_max = 0);
    repeat (packets) begin
      if (lead_max > 0 && random.chance(30)) lane_idle(earliest_lane(), random.range(1, lead_max));
      send_in_order(video_packet(random.range(0, 3), random.range(8, max_length)));
    end
  endtask

  task test_lanes();
    tunnel_packet late_packet;
    bit [7:0]     first_seq;
    set_hop(8'h5E);
    wait_image();
    foreach (audio_drain_required[s]) audio_drain_required[s] = 0;

    // lane 0 twenty cycles behind lanes 1 and 2 from start-up: packet 0 still goes first
    phase_begin("start-up skew");
    lane_skew[0] = 20;
    lane_idle(0, 20);
    first_seq = next_seq;
    send_in_order(video_packet(0, 64), 0);
    in_order_burst(40, 120);
    phase_end();
    lane_skew[0] = 0;
    if (model.merge.delivered.size() == 0 || model.merge.delivered[0].seq != first_seq) begin
      error("start-up skew: the first packet was not delivered first");
    end

    // one long packet against one-word packets every three cycles, nothing dropped
    phase_begin("mixed lengths at zero skew");
    align_lanes(2);
    for (int round = 0; round < 3; round++) begin
      longint stop;
      stop = lane_tail(0) + 66;
      send_in_order(video_packet(round, 252), 0);
      while (lane_tail(1) < stop || lane_tail(2) < stop) begin
        int l;
        l = lane_tail(1) <= lane_tail(2) ? 1 : 2;
        send_in_order(video_packet(random.range(0, 3), random.range(1, 16)), l);
      end
      align_lanes(30);
    end
    phase_end();

    // lost numbers: nobody sends them
    phase_begin("lost packets");
    for (int k = 0; k < 6; k++) begin
      in_order_burst(8, 64);
      next_seq = next_seq + 8'(k % 2 + 1);
    end
    in_order_burst(8, 64);
    phase_end();

    // lane 1 quiet past the skew timeout, then its packet arrives late
    phase_begin("quiet lane and late packet");
    config_write(REG_SKEW_TIMEOUT, 200);
    wait_image();
    in_order_burst(6, 64);
    align_lanes(2);
    late_packet = video_packet(1, 48);
    late_packet.seq = next_seq;
    next_seq = next_seq + 1;
    last_seq_cycle = lane_tail(0);
    for (int k = 0; k < 24; k++) begin
      int l;
      l = lane_tail(0) <= lane_tail(2) ? 0 : 2;
      lane_idle(l, 20);
      send_in_order(video_packet(random.range(0, 3), 16), l);
    end
    lane_idle(1, int'(lane_tail(0) - lane_tail(1)) + 40);
    send_as_is(late_packet, 1);
    align_lanes(10);
    in_order_burst(12, 64);
    phase_end(400);

    // sequence wrap in steady traffic
    phase_begin("sequence wrap");
    config_write(REG_SKEW_TIMEOUT, 256);
    wait_image();
    begin
      bit [7:0] start;
      start = next_seq;
      in_order_burst(300, 40, 4);
      note($sformatf("sequence ran from %0d through 255 to %0d", start, next_seq));
    end
    phase_end();

    // descriptors run out on a lane while the merge waits for a lost number
    phase_begin("descriptor capacity");
    config_write(REG_SKEW_TIMEOUT, 16'hFFFF);
    wait_image();
    capacity_round(16);
    phase_end(400);

    phase_begin("memory capacity");
    capacity_round(64);
    phase_end(400);
    config_write(REG_SKEW_TIMEOUT, 256);
    wait_image();

    // directed cases from the reorder models
    reorder_cases();
  endtask

  // lane 0 fills while the merge is held on a lost number, then the other lanes release it
  task capacity_round(int length);
    longint release_edge;
    int     count;
    count = length <= 16 ? DESC_DEPTH + 5 : LANE_WORDS / words_of(length, 16) + 4;
    align_lanes(2);
    next_seq = next_seq + 1;
    last_seq_cycle = lane_tail(0);
    repeat (count) send_in_order(video_packet(0, length), 0);
    align_lanes(20);
    release_edge = lane_tail(1) + 1;
    send_in_order(video_packet(1, 32), 1);
    send_in_order(video_packet(2, 32), 2);
    align_lanes(200);
    send_in_order(video_packet(3, 32), 0);
    align_lanes(10);
    in_order_burst(9, 64);
    model.set_count_space(1);
    foreach (model.ingress[l]) model.ingress[l].space_until = release_edge;
  endtask

  // packet shapes and header checks
  task test_shapes();
    tunnel_packet p;
    set_hop(8'hA7);
    config_write(REG_GAP_LIMIT, 12);
    config_write(REG_STREAM_EN, 4'h7);
    wait_image();
    idle_junk = 1;
    inner_gap_max = 5;
    inner_gap_percent = 10;
    foreach (audio_drain_required[s]) audio_drain_required[s] = 0;
    config_write(REG_AUD_START, 1);
    for (int s = 0; s < STREAMS; s++) config_write(REG_FREQ_INIT + 4 * s, 32'hFFFF_FFFF);
    wait_image();

    phase_begin("short, long, stalled and cut packets");
    for (int round = 0; round < 2; round++) begin
      in_order_burst(6, 120);

      // early eop
      p = video_packet(0, 64);
      p.payload_words = 6;
      send_in_order(p, 1);
      in_order_burst(4, 120);

      // words past the length
      p = video_packet(1, 32);
      for (int i = 0; i < 12; i++) p.payload.push_back(8'(random.next()));
      p.payload_words = 11;
      send_in_order(p, 1);
      in_order_burst(4, 120);

      // valid gap past GAP_LIMIT: the rest of the packet is outside any packet
      p = video_packet(2, 100);
      p.gap_before[12] = 40;
      send_in_order(p, 1);
      in_order_burst(4, 120);

      // new sop inside a packet
      p = video_packet(0, 80);
      p.payload_words = 7;
      p.eop_on_last = 0;
      send_in_order(p, 1);
      send_in_order(video_packet(1, 40), 1);
      in_order_burst(4, 120);

      // gaps of half the limit stay inside the packet
      p = video_packet(2, 120);
      p.gap_before[5] = 6;
      p.gap_before[20] = 6;
      send_in_order(p, 2);
      in_order_burst(4, 120);

      // stray words with no sop
      lane_raw(0, 0, 0, random.next());
      lane_raw(0, 0, 1, random.next());
      lane_raw(2, 0, 0, random.next());
      in_order_burst(4, 120);

      // errored SDP and audio packets, and an SDP with extra words
      begin
        tunnel_packet fragments[$];
        int           sizes[$];
        sizes.push_back(32);
        sdp_packets(1, sizes, fragments);
        fragments[0].payload_words = 5;
        send_in_order(fragments[0], 0);
        sdp_packets(2, sizes, fragments);
        for (int i = 0; i < 8; i++) fragments[0].payload.push_back(8'h5A);
        fragments[0].payload_words += 2;
        send_in_order(fragments[0], 2);
        p = audio_packet(0, 2);
        p.payload_words = 9;
        send_in_order(p, 1);
        send_in_order(audio_packet(0, 2), 1);
      end
      in_order_burst(6, 120);
    end
    phase_end();

    // the 8-bit overlength counter of one lane wraps
    phase_begin("overlength counter wrap");
    for (int k = 0; k < 260; k++) begin
      p = video_packet(k % 3, 4);
      for (int i = 0; i < 4; i++) p.payload.push_back(8'(random.next()));
      p.payload_words = 2;
      send_in_order(p, 0);
      lane_idle(0, 4);
      if (k % 20 == 0) begin
        send_in_order(video_packet(1, random.range(8, 40)));
        send_in_order(video_packet(2, random.range(8, 40)));
      end
    end
    phase_end();

    phase_begin("header checks");
    for (int kind = 0; kind < 15; kind++) begin
      in_order_burst(3, 100);
      p = header_error_packet(kind);
      send_in_order(p);
      in_order_burst(3, 100);
    end
    // legal edges of every length rule
    send_in_order(video_packet(0, 1));
    send_in_order(video_packet(1, 252));
    send_in_order(audio_packet(2, 1));
    send_in_order(audio_packet(2, 7));
    send_in_order(timestamp_packet(0, 32'h10, 32'h1000));
    begin
      int sizes[$];
      tunnel_packet fragments[$];
      for (int k = 1; k <= 4; k++) begin
        sizes.delete();
        for (int i = 0; i < 32 / (8 * k); i++) sizes.push_back(8 * k);
        if (k == 3) begin
          sizes.delete();
          sizes.push_back(24);
          sizes.push_back(8);
        end
        sdp_packets(k % 3, sizes, fragments);
        foreach (fragments[i]) send_in_order(fragments[i]);
      end
    end
    in_order_burst(6, 100);
    phase_end();

    // A truncated SDP on every descriptor of every lane. Each error must reach the reassembly,
    // which drops the SDP and counts a fragment error.
    phase_begin("truncated SDPs on every descriptor");
    for (int k = 0; k < LANES * (DESC_DEPTH + 2); k++) begin
      tunnel_packet fragments[$];
      sdp_packets(k % 3, '{32}, fragments);
      fragments[0].payload_words = 5;
      lane_idle(k % 3, 8);
      send_in_order(fragments[0], k % 3);
    end
    for (int s = 0; s < 3; s++) send_sdp(s, '{32});
    in_order_burst(6, 100);
    phase_end();
    if (model.egress.frag_err != LANES * (DESC_DEPTH + 2) || lane_sum(3) != LANES * (DESC_DEPTH + 2)) begin
      error($sformatf("truncated SDPs: model counts %0d fragment errors and %0d truncations, %0d sent", model.egress.frag_err,
                      lane_sum(3), LANES * (DESC_DEPTH + 2)));
    end

    cut_latency();
    wait_audio_drain(6000);
  endtask

  // one packet that fails exactly one header check
  function tunnel_packet header_error_packet(int kind);
    tunnel_packet p;
    case (kind)
      0: begin p = video_packet(0, 40); p.hec_flip = 1; end
      1: begin p = video_packet(1, 40); p.hop_id = traffic_hop ^ 8'h01; end
      2: begin p = video_packet(2, 40); p.pdf = 4'h2; end
      3: begin p = video_packet(0, 40); p.pdf = 4'h0; end
      4: begin p = video_packet(1, 40); p.transport_reserved = 4'h8; end
      5: begin p = video_packet(2, 40); p.tunnel_reserved = 20'h00400; end
      6: begin p = video_packet(3, 40); end
      7: begin p = video_packet(0, 0); end
      8: begin p = video_packet(1, 253); end
      9: begin p = new_packet(TYPE_SDP, 0, 20); for (int i = 0; i < 20; i++) p.payload.push_back(8'(i)); p.finish(); end
      10: begin p = new_packet(TYPE_SDP, 1, 48); for (int i = 0; i < 48; i++) p.payload.push_back(8'(i)); p.finish(); end
      11: begin p = audio_packet(2, 1); p.length = 40; p.finish(); end
      12: begin p = audio_packet(0, 7); p.length = 255; p.finish(); end
      13: begin p = new_packet(TYPE_TS, 1, 12); for (int i = 0; i < 12; i++) p.payload.push_back(8'(i)); p.finish(); end
      default: begin p = video_packet(2, 40); p.tunnel_reserved = 20'h00001; end
    endcase
    return p;
  endfunction

  // content keys tell which packets a closed gate lost
  int     uid_by_key[longint];
  longint open_seen_cycle;

  function longint content_key(int kind, bit [7:0] bytes[$], int offset);
    longint key;
    key = longint'(kind) << 56;
    for (int i = 0; i < 7; i++) key |= longint'(bytes[offset + i]) << (8 * i);
    return key;
  endfunction

  function void index_sent();
    uid_by_key.delete();
    foreach (sent[i]) begin
      if (sent[i].ptype == TYPE_VIDEO && sent[i].length >= 8) begin
        uid_by_key[content_key(sent[i].length, sent[i].payload, 0)] = sent[i].uid;
      end else if (sent[i].ptype == TYPE_SDP && sent[i].length == 40) begin
        uid_by_key[content_key(255, sent[i].payload, 8)] = sent[i].uid;
      end
    end
  endfunction

  function void identify_delivered(ref bit delivered[int]);
    foreach (seen_video[i]) begin
      bit [7:0] bytes[$];
      int       length;
      length = 16 * (seen_video[i].data.size() - 1) + popcount16(seen_video[i].be[$]);
      for (int b = 0; b < 8; b++) bytes.push_back(seen_video[i].data[0][8*b +: 8]);
      if (uid_by_key.exists(content_key(length, bytes, 0))) delivered[uid_by_key[content_key(length, bytes, 0)]] = 1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      foreach (seen_sdp[s].items[i]) begin
        bit [7:0] bytes[$];
        for (int b = 0; b < 8; b++) bytes.push_back(seen_sdp[s].items[i].beats[1][8*b +: 8]);
        if (uid_by_key.exists(content_key(255, bytes, 0))) delivered[uid_by_key[content_key(255, bytes, 0)]] = 1;
      end
    end
  endfunction

  // drop from the logs every packet that began at or after from_cycle and never came out
  function void trim_lost(longint from_cycle, longint count_from, bit delivered[int], bit loss_first,
                          longint loss_earliest, longint loss_latest,
                          ref word_list trimmed[LANES], ref int lost_words[LANES]);
    for (int l = 0; l < LANES; l++) begin
      int state;
      bit dropping;
      int lost_packets;
      trimmed[l] = new();
      lost_words[l] = 0;
      lost_packets = 0;
      state = loss_first ? 1 : 0;
      dropping = 0;
      foreach (lane_log[l].items[i]) begin
        lane_word_t w;
        w = lane_log[l].items[i];
        if (w.cycle < from_cycle) continue;
        if (w.sop) begin
          dropping = w.uid >= 0 && !delivered.exists(w.uid);
          if (dropping) begin
            lost_packets++;
            if (state == 2) error($sformatf("lane %0d: packet uid %0d at cycle %0d lost after reception had started", l, w.uid, w.cycle));
            if (w.cycle < loss_earliest || w.cycle > loss_latest) begin
              error($sformatf("lane %0d: packet uid %0d at cycle %0d lost outside the closed gate (%0d to %0d)", l, w.uid, w.cycle,
                              loss_earliest, loss_latest));
            end
            if (state == 0) state = 1;
          end else if (state == 1) begin
            state = 2;
          end
        end
        if (dropping) begin
          if (w.cycle >= count_from) lost_words[l]++;
        end else begin
          trimmed[l].push(w);
        end
        if (w.eop) dropping = 0;
      end
      note($sformatf("lane %0d: %0d packets lost to the closed gate, %0d of their words counted", l, lost_packets, lost_words[l]));
    end
  endfunction

  // model the trimmed logs and compare, allowing the discard count to miss the words of uncertain cycles
  task check_resync(word_list trimmed[LANES], int lost_words[LANES], int discard_slack[LANES]);
    counters_t now;
    hclk_cycles(80);
    model.run(trimmed, phase_start_cycle, NEVER, NEVER);
    foreach (model.problems[i]) error($sformatf("phase %s: stimulus is ambiguous: %s", phase_name, model.problems[i]));
    void'(compare_video(model.egress.video, seen_video));
    for (int s = 0; s < STREAMS; s++) void'(compare_sdp(s, model.egress.sdp[s].items, seen_sdp[s].items, 0));
    read_counters(now);
    for (int l = 0; l < LANES; l++) begin
      int counted;
      int expected;
      check_count($sformatf("LANE%0d_HDR_ERR", l), now.hdr_err[l] - phase_counters.hdr_err[l], model.ingress[l].hdr_err, 16);
      check_count($sformatf("LANE%0d_DROP", l), now.drop[l] - phase_counters.drop[l], model.ingress[l].drop, 16);
      check_count($sformatf("LANE%0d_TRUNC", l), now.trunc[l] - phase_counters.trunc[l], model.ingress[l].trunc, 16);
      check_count($sformatf("LANE_OVERLEN lane %0d", l), now.overlen[l] - phase_counters.overlen[l], model.ingress[l].overlen, 8);
      counted = (now.discard[l] - phase_counters.discard[l]) & 16'hFFFF;
      expected = model.ingress[l].discard + lost_words[l];
      if (counted > expected || counted < expected - discard_slack[l]) begin
        error($sformatf("phase %s: LANE%0d_DISCARD counted %0d, %0d to %0d expected", phase_name, l, counted,
                        expected - discard_slack[l], expected));
      end else begin
        note($sformatf("lane %0d: %0d words discarded (%0d to %0d expected)", l, counted, expected - discard_slack[l], expected));
      end
    end
    check_count("MERGE_LATE", now.late - phase_counters.late, model.merge.late, 16);
    check_count("MERGE_SKIP", now.skip - phase_counters.skip, model.merge.skip, 16);
    check_count("SDP_ERR parity", now.parity - phase_counters.parity, model.egress.parity_err, 8);
    check_count("SDP_ERR fragment", now.frag - phase_counters.frag, model.egress.frag_err, 8);
    check_count("SDP_ERR full", now.full - phase_counters.full, 0, 8);
    note($sformatf("phase %s: %0d video packets, %0d SDPs after the reset, skip %0d", phase_name, seen_video.size(),
                   seen_sdp[0].size() + seen_sdp[1].size() + seen_sdp[2].size() + seen_sdp[3].size(), model.merge.skip));
    phase_counters = now;
  endtask

  // video of 8 bytes or more and one-fragment SDPs, so that each can be told apart
  function void reset_traffic(int packets, bit back_to_back);
    repeat (packets) begin
      if (!back_to_back && random.chance(25)) lane_idle(earliest_lane(), random.range(1, 12));
      if (random.chance(12)) begin
        tunnel_packet fragments[$];
        int           sizes[$];
        sizes.push_back(32);
        sdp_packets(random.range(0, 3), sizes, fragments);
        send_in_order(fragments[0]);
      end else begin
        send_in_order(video_packet(random.range(0, 3), random.range(8, 96)));
      end
    end
  endfunction

  function int words_between(int l, longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (lane_log[l].items[i]) begin
      if (lane_log[l].items[i].cycle >= from_cycle && lane_log[l].items[i].cycle < to_cycle) count++;
    end
    return count;
  endfunction

  task wait_open_seen();
    wait_image();
    open_seen_cycle = core_cycle;
  endtask

  task test_resets();
    word_list   trimmed[LANES];
    int         lost_words[LANES];
    int         slack[LANES];
    bit         delivered[int];
    longint     reset_cycle;
    longint     release_edge;

    set_hop(8'h21);
    config_write(REG_AUD_START, 1);
    config_write(REG_FREQ_INIT + 4, 32'hFFFF_FFFF);
    wait_image();
    foreach (audio_drain_required[s]) audio_drain_required[s] = -1;

    // audio running into the reset, so that its valid is seen to drop
    phase_begin("audio ahead of the resets");
    for (int k = 0; k < 4; k++) send_in_order(audio_packet(1, 7));
    reset_traffic(20, 0);
    phase_end();

    // rst_core_n alone in mid-traffic
    phase_begin("rst_core_n in mid-traffic");
    reset_traffic(160, 0);
    core_cycles(700);
    model.run(lane_log, phase_start_cycle, NEVER, NEVER);
    check_prefix_before_reset();
    reset_cycle = core_cycle + 1;
    core_reset_assert();
    seen_video.delete();
    for (int s = 0; s < STREAMS; s++) seen_sdp[s].clear();
    core_cycles(12);
    core_reset_release();
    release_edge = core_release_cycle;
    phase_counters = zero_counters();
    wait_open_seen();
    wait_quiet();
    index_sent();
    delivered.delete();
    identify_delivered(delivered);
    trim_lost(release_edge, release_edge, delivered, 1, release_edge, open_seen_cycle, trimmed, lost_words);
    for (int l = 0; l < LANES; l++) slack[l] = words_between(l, release_edge, release_edge + 4);
    phase_start_cycle = release_edge;
    check_resync(trimmed, lost_words, slack);

    // the first cycle after release_edge, and every cycle after it
    phase_begin("lane words from the first cycle after release_edge");
    core_reset_assert();
    core_cycles(10);
    @(posedge clk_core);
    align_lanes(0);
    reset_traffic(120, 1);
    #(core_period * 0.61);
    rst_core_n = 1'b1;
    -> pins_changed;
    core_reset_active = 1'b0;
    core_release_cycle = core_cycle + 1;
    release_edge = core_release_cycle;
    phase_counters = zero_counters();
    wait_open_seen();
    wait_quiet();
    index_sent();
    delivered.delete();
    identify_delivered(delivered);
    trim_lost(release_edge, release_edge, delivered, 1, release_edge, open_seen_cycle, trimmed, lost_words);
    for (int l = 0; l < LANES; l++) begin
      slack[l] = words_between(l, release_edge, release_edge + 4);
      if (lost_words[l] == 0) error($sformatf("lane %0d: nothing was discarded after release_edge", l));
    end
    phase_start_cycle = release_edge;
    check_resync(trimmed, lost_words, slack);

    // hresetn alone in mid-traffic: accepted packets complete, new ones wait for the image
    set_hop(8'h00);
    config_write(REG_AUD_START, 128);
    config_write(REG_FREQ_INIT + 4, 32'h0);
    wait_image();
    phase_begin("hresetn in mid-traffic");
    reset_traffic(200, 0);
    core_cycles(600);
    reset_cycle = core_cycle;
    hclk_reset_assert();
    hclk_cycles(6);
    hclk_reset_release();
    wait_open_seen();
    expect_register(REG_HOPID, 32'h0, "HOPID after hresetn");
    expect_register(REG_AUD_START, 32'd128, "AUD_START after hresetn");
    wait_quiet();
    index_sent();
    delivered.delete();
    identify_delivered(delivered);
    trim_lost(phase_start_cycle, phase_start_cycle, delivered, 0, reset_cycle - 4, open_seen_cycle, trimmed, lost_words);
    for (int l = 0; l < LANES; l++) slack[l] = 2;
    check_resync(trimmed, lost_words, slack);

    // an access in the first hclk cycle after hresetn rises
    phase_begin("AHB access in the first cycle after hresetn");
    hclk_reset_assert();
    hclk_cycles(5);
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    -> pins_changed;
    hclk_reset_active = 1'b0;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_HOPID, 32'h66));
    ahb_ops.push_back(ahb_op(0, REG_HOPID, 0));
    ahb_ops.push_back(ahb_op(0, REG_STREAM_EN, 0));
    ahb_run(1);
    if (ahb_rdata[1] != 32'h66) error($sformatf("HOPID written in the first cycle after hresetn reads %h", ahb_rdata[1]));
    if (ahb_rdata[2] != 32'hF) error($sformatf("STREAM_EN after hresetn reads %h", ahb_rdata[2]));
    shadow[REG_HOPID] = 32'h66;
    traffic_hop = 8'h66;
    wait_image();
    hop_mix(8'h66, 8'h00, 60);
    phase_end();

    // configuration, then each reset alone: the core follows the registers read back
    set_hop(8'h5A);
    config_write(REG_STREAM_EN, 4'h5);
    wait_image();
    phase_begin("configured hop and streams");
    hop_mix(8'h5A, 8'h00, 60);
    phase_end();

    hclk_reset_assert();
    hclk_cycles(4);
    hclk_reset_release();
    wait_image();
    expect_register(REG_HOPID, 32'h00, "HOPID after hresetn alone");
    expect_register(REG_STREAM_EN, 32'hF, "STREAM_EN after hresetn alone");
    traffic_hop = 8'h00;
    phase_begin("after hresetn alone");
    hop_mix(8'h00, 8'h5A, 60);
    phase_end();

    set_hop(8'h5A);
    config_write(REG_STREAM_EN, 4'h5);
    wait_image();
    // a long core reset: the snapshot must show the image unloaded meanwhile
    core_reset_assert();
    hclk_cycles(100);
    begin
      bit [31:0] status;
      ahb_read(REG_CFG_STATUS, status);
      if (status[0] !== 1'b0) error($sformatf("CFG_STATUS %h during rst_core_n", status));
    end
    core_reset_release();
    wait_image();
    expect_register(REG_HOPID, 32'h5A, "HOPID after rst_core_n alone");
    expect_register(REG_STREAM_EN, 32'h5, "STREAM_EN after rst_core_n alone");
    begin
      counters_t cleared;
      read_counters(cleared);
      for (int l = 0; l < LANES; l++) begin
        if (cleared.hdr_err[l] != 0 || cleared.drop[l] != 0 || cleared.trunc[l] != 0 || cleared.overlen[l] != 0) begin
          error($sformatf("lane %0d counters not cleared by rst_core_n", l));
        end
      end
      if (cleared.late != 0 || cleared.skip > 1 || cleared.parity != 0 || cleared.frag != 0) error("merge or SDP counters not cleared by rst_core_n");
    end
    phase_begin("after rst_core_n alone");
    hop_mix(8'h5A, 8'h00, 60);
    phase_end();

    // scan mode excursion, then a clean start
    note("test_mode excursion");
    monitor_on = 0;
    test_mode = 1'b1;
    -> pins_changed;
    core_cycles(8);
    rst_core_n = 1'b0;
    -> pins_changed;
    core_cycles(4);
    rst_core_n = 1'b1;
    -> pins_changed;
    hclk_reset_assert();
    hclk_cycles(3);
    hclk_reset_release();
    scan_en = 1'b1;
    -> pins_changed;
    core_cycles(8);
    scan_en = 1'b0;
    test_mode = 1'b0;
    -> pins_changed;
    core_reset_assert();
    hclk_reset_assert();
    core_cycles(10);
    monitor_on = 1;
    core_cycles(10);
    hclk_reset_release();
    core_reset_release();
    wait_image("after test_mode");
    set_hop(8'h42);
    wait_image();
    phase_begin("traffic after test_mode");
    reset_traffic(40, 0);
    phase_end();
  endtask

  // good packets of one hop and a few of another, on every stream
  function void hop_mix(bit [7:0] good, bit [7:0] other, int packets);
    repeat (packets) begin
      tunnel_packet p;
      p = video_packet(random.range(0, 3), random.range(8, 80));
      p.hop_id = random.chance(15) ? other : good;
      send_in_order(p);
    end
  endfunction

  // before rst_core_n: what came out is the start of what the model expects
  function void check_prefix_before_reset();
    int shown;
    shown = seen_video.size();
    void'(compare_video(model.egress.video, seen_video, 1));
    for (int s = 0; s < STREAMS; s++) begin
      void'(compare_sdp(s, model.egress.sdp[s].items, seen_sdp[s].items, model.egress.sdp[s].size()));
    end
    note($sformatf("before rst_core_n: %0d of %0d video packets out", shown, model.egress.video.size()));
  endfunction

  // SDP storage, fragments, errors and stalls
  function void sdp_variant(int stream, int sizes[$], int offsets[$], bit lasts[$], int parity_index,
                                      ref tunnel_packet fragments[$]);
    bit [7:0] hb[4];
    bit [7:0] data[$];
    fragments.delete();
    for (int i = 0; i < 4; i++) hb[i] = 8'(random.next());
    for (int i = 0; i < 64; i++) data.push_back(8'(random.next()));
    foreach (sizes[i]) begin
      fragments.push_back(sdp_fragment(stream, hb, offsets[i], sizes[i], lasts[i], data, i == parity_index));
    end
  endfunction

  // eight ways to cut 32 data bytes
  function void split_of(int variant, ref int sizes[$]);
    case (variant)
      0:       sizes = '{32};
      1:       sizes = '{16, 16};
      2:       sizes = '{8, 8, 16};
      3:       sizes = '{8, 24};
      4:       sizes = '{24, 8};
      5:       sizes = '{8, 8, 8, 8};
      6:       sizes = '{16, 8, 8};
      default: sizes = '{8, 16, 8};
    endcase
  endfunction

  task send_sdp(int stream, int sizes[$]);
    tunnel_packet fragments[$];
    sdp_packets(stream, sizes, fragments);
    foreach (fragments[i]) send_in_order(fragments[i]);
  endtask

  task test_sdp();
    int sizes[$];
    tunnel_packet fragments[$];
    set_hop(8'h11);
    wait_image();
    idle_junk = 1;

    // every slot of every stream filled while sdp_ready is low
    phase_begin("32 SDPs per stream held, then drained");
    set_ready(1, 0, 1);
    for (int k = 0; k < 32; k++) begin
      for (int s = 0; s < STREAMS; s++) begin
        random_split(sizes);
        send_sdp(s, sizes);
      end
      if (k % 4 == 0) send_in_order(video_packet(k % 4, random.range(8, 100)));
    end
    wait_lanes_empty();
    core_cycles(400);
    for (int s = 0; s < STREAMS; s++) begin
      if (seen_sdp[s].size() != 0) error("SDP moved while sdp_ready was low");
    end
    begin
      bit [31:0] value;
      ahb_read(REG_SDP_ERR, value);
      if (value[23:16] != phase_counters.full[7:0]) error($sformatf("store full counted with 32 SDPs per stream: SDP_ERR %h", value));
    end
    note("128 SDPs stored, releasing sdp_ready");
    sdp_order.delete();
    set_ready(1, 100, 1);
    phase_end();

    // with every stream holding SDPs, the egress takes the streams in turn
    begin
      int step;
      step = sdp_order.size() > 1 ? (sdp_order[1] - sdp_order[0] + 4) % 4 : 0;
      if (step != 1 && step != 3) error($sformatf("SDP egress went from stream %0d to stream %0d", sdp_order[0], sdp_order[1]));
      for (int i = 1; i < sdp_order.size() && i < 125; i++) begin
        if ((sdp_order[i] - sdp_order[i - 1] + 4) % 4 != step) begin
          error($sformatf("SDP %0d left from stream %0d after stream %0d: not round-robin", i, sdp_order[i], sdp_order[i - 1]));
          break;
        end
      end
    end

    // a full store drops what comes next
    phase_begin("store full");
    set_ready(1, 0, 1);
    sizes.delete();
    sizes.push_back(32);
    repeat (34) send_sdp(2, sizes);
    wait_lanes_empty();
    core_cycles(400);
    set_ready(1, 100, 1);
    sdp_full_slack = 2;
    phase_end();
    if (seen_sdp[2].size() < 32 || seen_sdp[2].size() > 33) begin
      error($sformatf("store full: %0d of 34 SDPs stored, 32 or 33 expected", seen_sdp[2].size()));
    end

    // back to back on every lane for one stream
    phase_begin("back-to-back SDP bursts on one stream");
    align_lanes(2);
    sizes.delete();
    sizes.push_back(32);
    repeat (24) send_sdp(1, sizes);
    sizes.delete();
    repeat (4) sizes.push_back(8);
    repeat (6) send_sdp(1, sizes);
    phase_end();

    // fragments of 8, 16 and 32 bytes, streams interleaved
    phase_begin("fragments of 8, 16 and 32 bytes");
    for (int k = 0; k < 3; k++) begin
      for (int v = 0; v < 8; v++) begin
        tunnel_packet first[$];
        tunnel_packet second[$];
        int           sizes_first[$];
        int           sizes_second[$];
        split_of(v, sizes_first);
        split_of((v + 3) % 8, sizes_second);
        sdp_packets((v + k) % 4, sizes_first, first);
        sdp_packets((v + k + 1) % 4, sizes_second, second);
        while (first.size() > 0 || second.size() > 0) begin
          if (first.size() > 0) send_in_order(first.pop_front());
          if (random.chance(40)) send_in_order(video_packet(random.range(0, 3), random.range(8, 64)));
          if (second.size() > 0) send_in_order(second.pop_front());
        end
      end
    end
    phase_end();

    // parity and fragment errors drop the SDP and are counted
    phase_begin("parity and fragment errors");
    begin
      int  offsets[$];
      bit  lasts[$];
      sizes = '{32};
      send_sdp(0, sizes);
      sizes = '{32}; offsets = '{0}; lasts = '{1};
      sdp_variant(0, sizes, offsets, lasts, 0, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(0, '{16, 16});
      sizes = '{16, 16}; offsets = '{0, 16}; lasts = '{0, 1};
      sdp_variant(1, sizes, offsets, lasts, 1, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(1, '{32});
      sizes = '{16, 16}; offsets = '{0, 8}; lasts = '{0, 1};
      sdp_variant(2, sizes, offsets, lasts, -1, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(2, '{8, 24});
      sizes = '{16, 16}; offsets = '{0, 16}; lasts = '{0, 0};
      sdp_variant(3, sizes, offsets, lasts, -1, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(3, '{32});
      sizes = '{16}; offsets = '{0}; lasts = '{0};
      sdp_variant(0, sizes, offsets, lasts, -1, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(0, '{32});
      sizes = '{8}; offsets = '{8}; lasts = '{0};
      sdp_variant(1, sizes, offsets, lasts, -1, fragments);
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(1, '{16, 16});
      sdp_packets(2, '{16, 16}, fragments);
      fragments[1].payload_words = 3;
      foreach (fragments[i]) send_in_order(fragments[i]);
      send_sdp(2, '{32});
    end
    in_order_burst(6, 64);
    phase_end();

    // the 8-bit parity counter wraps
    phase_begin("parity counter wrap");
    begin
      int  offsets[$];
      bit  lasts[$];
      sizes = '{8};
      offsets = '{0};
      lasts = '{0};
      for (int k = 0; k < 260; k++) begin
        sdp_variant(k % 4, sizes, offsets, lasts, 0, fragments);
        send_in_order(fragments[0]);
      end
      send_sdp(1, '{32});
    end
    phase_end();

    // stream egress stalled with SDPs queued behind a video word
    phase_begin("SDPs behind a stalled video word");
    set_ready(0, 0, 1);
    align_lanes(2);
    send_in_order(video_packet(0, 240));
    sizes = '{32};
    repeat (6) send_sdp(0, sizes);
    send_in_order(video_packet(1, 64));
    repeat (4) send_sdp(0, '{16, 16});
    begin
      longint start;
      start = core_cycle;
      while (strm_valid !== 1'b1 && core_cycle - start < 2000) @(negedge clk_core);
      core_cycles(60);
    end
    set_ready(0, 100, 1);
    phase_end();

    // SDPs held behind a stalled video packet leave the merge at one word per cycle, faster than
    // the store is written, so the write queue lowers its ready again and again
    phase_begin("SDP bursts against the write queue");
    for (int round = 0; round < 4; round++) begin
      set_ready(0, 0, 1);
      align_lanes(2);
      send_in_order(video_packet(round, 240));
      repeat (16 + 2 * round) send_sdp(round % 2 == 0 ? 1 : 3, '{32});
      send_sdp(2, '{8, 24});
      wait_lanes_empty();
      core_cycles(20 + round);
      set_ready(0, 100, 1);
      core_cycles(300);
    end
    phase_end();
  endtask

  // audio pacing, underflow, overflow and lock
  function longint frequency_for(real period_cycles);
    return longint'(1099511627776.0 / period_cycles);
  endfunction

  task send_frames(int s, int frames);
    while (frames > 0) begin
      int n;
      n = frames > 7 ? 7 : frames;
      send_in_order(audio_packet(s, n));
      frames -= n;
    end
  endtask

  function real mean_period(int s, int first, int last);
    if (last <= first) return 0.0;
    return real'(seen_frames[s].items[last].cycle - seen_frames[s].items[first].cycle) / real'(last - first);
  endfunction

  task test_audio();
    bit [31:0] words[STREAMS];
    real       periods[STREAMS];
    int        level;
    bit        running;
    longint    freq;

    set_hop(8'h2D);
    config_write(REG_AUD_START, 4);
    words[0] = 32'hFFFF_FFFF;
    words[1] = 32'h8000_0000;
    words[2] = 32'h4189_374B;
    words[3] = 32'h0;
    for (int s = 0; s < STREAMS; s++) begin
      config_write(REG_FREQ_INIT + 4 * s, words[s]);
      periods[s] = words[s] == 0 ? 0.0 : 1099511627776.0 / real'(words[s]);
    end
    wait_image();
    model.egress.unpaced[3] = 1;
    audio_drain_required[3] = 1000;

    // the NCO paces frames at F / 2^40 per cycle
    phase_begin("NCO pacing");
    send_frames(0, 16);
    send_frames(1, 8);
    send_frames(2, 4);
    send_frames(3, 8);
    phase_end(300);
    audio_drain_required[3] = 1000;
    wait_audio_drain(9000);
    core_cycles(1100);
    for (int s = 0; s < 3; s++) begin
      real measured;
      measured = mean_period(s, 0, seen_frames[s].size() - 1);
      note($sformatf("audio %0d: %0d frames, one per %0.2f cycles, %0.2f expected", s, seen_frames[s].size(), measured, periods[s]));
      if (measured < 0.99 * periods[s] || measured > 1.01 * periods[s]) begin
        error($sformatf("audio %0d paced one frame per %0.2f cycles, %0.2f expected", s, measured, periods[s]));
      end
    end
    if (seen_frames[3].size() != 0) error("audio 3 paced frames with a frequency word of 0");
    for (int s = 0; s < STREAMS; s++) begin
      read_audio_status(s, level, running, freq);
      if (freq != longint'(words[s])) error($sformatf("AUD%0d_FREQ reads %h, %h expected", s, freq, words[s]));
      if (level != (s == 3 ? 8 : 0) || running != (s == 3)) begin
        error($sformatf("AUD%0d_LEVEL reads level %0d running %b", s, level, running));
      end
    end
    begin
      counters_t now;
      read_counters(now);
      for (int s = 0; s < STREAMS; s++) begin
        if (now.underflow[s] != (s == 3 ? 0 : 1)) error($sformatf("AUD%0d_ERR underflow %0d after the buffer ran dry", s, now.underflow[s]));
      end
    end

    // a truncated packet loses only the frame that holds its last word
    phase_begin("truncated audio packets");
    begin
      tunnel_packet p;
      p = audio_packet(1, 3);
      p.payload_words = 9;
      send_in_order(p, 0);
      align_lanes(40);
      p = audio_packet(1, 2);
      p.payload_words = 13;
      send_in_order(p, 1);
      align_lanes(40);
      send_frames(1, 4);
    end
    phase_end(300);
    wait_audio_drain(4000);
    note($sformatf("audio 1: %0d of the truncated packets' 3 leading frames were written", seen_frames[1].size() - 12));

    // frames wait out a long audio stall and then leave in order, none lost
    phase_begin("audio egress stalls");
    set_ready(2, 0, 1);
    send_frames(0, 16);
    phase_end(300);
    core_cycles(1500);
    set_ready(2, 40, 12);
    wait_audio_drain(9000);
    set_ready(2, 100, 1);
    if (seen_frames[0].size() != 32) error($sformatf("audio 0: %0d frames after the stall, 32 expected", seen_frames[0].size()));
    core_cycles(600);

    // nothing moves below the start level, and output restarts at it
    phase_begin("underflow and restart");
    send_frames(0, 2);
    phase_end(300);
    core_cycles(2000);
    if (seen_frames[0].size() != 32) error($sformatf("audio 0 restarted below the start level: %0d frames", seen_frames[0].size()));
    phase_begin("restart at the start level");
    send_frames(0, 2);
    phase_end(300);
    wait_audio_drain(3000);
    core_cycles(600);
    if (seen_frames[0].size() != 36) error($sformatf("audio 0 did not restart at the start level: %0d frames", seen_frames[0].size()));
    begin
      counters_t now;
      read_counters(now);
      if (now.underflow[0] != 3) error($sformatf("AUD0_ERR underflow %0d after the third run", now.underflow[0]));
    end

    // a full buffer discards what comes next
    phase_begin("jitter buffer overflow");
    send_frames(3, 252);
    phase_end(300);
    read_audio_status(3, level, running, freq);
    if (level != 256) error($sformatf("AUD3_LEVEL reads %0d with a full buffer", level));
    model.egress.unpaced[3] = 0;
    config_write(REG_FREQ_INIT + 12, 32'hFFFF_FFFF);
    wait_image();
    core_cycles(3600);
    compare_audio();
    if (seen_frames[3].size() < 12) error($sformatf("audio 3 gave %0d frames after FREQ_INIT3 was written", seen_frames[3].size()));

    audio_lock();
    audio_loop_arithmetic();
  endtask

  // word after a tracking update from theta = 0, dC = 0 and an old word of 0, with the divider's
  // truncated quotient
  function longint tracking_word(int frame_step, int deviation, bit [31:0] cycles_between, int kp, int ki, int kl);
    longint phase_step;
    longint level_term;
    longint theta;
    longint x;
    longint step;
    phase_step = longint'(frame_step) <<< 16;
    level_term = longint'(deviation) <<< 16;
    theta = phase_step + ((level_term - phase_step) >>> kl);
    x = (theta >>> kp) + (theta >>> ki);
    if (x <= 0) return 0;
    step = (x <<< 24) / longint'(cycles_between);
    return step > 64'hFF_FFFF_FFFF ? 64'hFF_FFFF_FFFF : step;
  endfunction

  // With every word at 0 the NCO counts nothing, so dC = 0 and the level stays at the frames
  // written. Two measured updates with dM = 0 keep the word at 0 and clear theta, and the first
  // tracking update is then known exactly.
  task audio_loop_arithmetic();
    int        frames[STREAMS] = '{6, 9, 4, 12};
    int        advance[STREAMS] = '{3, 5, 2, 7};
    int        kp;
    int        ki;
    int        kl;
    bit [31:0] maud[STREAMS];
    bit [31:0] naud[STREAMS];
    bit [31:0] last_naud[STREAMS];
    longint    expected;
    int        level;
    bit        running;
    longint    freq;

    compare_audio();
    kp = 2;
    ki = 5;
    kl = 3;
    config_write(REG_AUD_START, 4);
    config_write(REG_DPLL_GAIN, 32'(kl) << 16 | 32'(ki) << 8 | 32'(kp));
    for (int s = 0; s < STREAMS; s++) config_write(REG_FREQ_INIT + 4 * s, 0);
    wait_image();
    core_reset_pulse(8);
    wait_image();
    foreach (audio_drain_required[s]) audio_drain_required[s] = frames[s];

    phase_begin("loop arithmetic");
    for (int s = 0; s < STREAMS; s++) send_frames(s, frames[s]);

    // a reference, then two measured words of 0
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < STREAMS; s++) begin
        maud[s] = 32'h0000_0123 * (s + 1);
        naud[s] = 32'h1000_0000 * s + 32'(core_cycle);
        send_in_order(timestamp_packet(s, maud[s], naud[s]));
      end
      core_cycles(400);
    end
    hclk_cycles(80);
    for (int s = 0; s < STREAMS; s++) begin
      read_audio_status(s, level, running, freq);
      if (level != frames[s] || !running || freq != 0) begin
        error($sformatf("audio %0d before the tracking update: level %0d, running %b, word %h", s, level, running, freq));
      end
    end

    // tracking update with dphi = dM, d = level - AUD_START and theta = 0
    for (int s = 0; s < STREAMS; s++) begin
      last_naud[s] = naud[s];
      maud[s] += advance[s];
      naud[s] = 32'h1000_0000 * s + 32'(core_cycle);
      send_in_order(timestamp_packet(s, maud[s], naud[s]));
    end
    wait_lanes_empty();
    core_cycles(300);
    hclk_cycles(80);
    for (int s = 0; s < STREAMS; s++) begin
      expected = tracking_word(advance[s], frames[s] - 4, naud[s] - last_naud[s], kp, ki, kl);
      read_audio_status(s, level, running, freq);
      note($sformatf("audio %0d: tracking word %0d, %0d expected (dM %0d, d %0d, dN %0d)", s, freq, expected, advance[s],
                     frames[s] - 4, naud[s] - last_naud[s]));
      if (freq != expected) error($sformatf("AUD%0d_FREQ reads %h after the tracking update, %h expected", s, freq, expected));
    end

    // the words are slow, so the run ends with frames still in the buffers
    phase_end(300);
  endtask

  // three sources of one frame per 1,000 cycles, timestamps every 16 frames
  task audio_lock();
    longint  next_frame[3];
    int      frames[3];
    longint  base;
    longint  stop;
    longint  target;
    int      level_peak[3];
    longint  start_words[3];
    bit [31:0] maud_offset[3];
    bit [31:0] naud_offset[3];
    int      level;
    bit      running;
    longint  freq;

    // stream 1 counts through the 2^32 wrap of Maud and Naud during the lock
    maud_offset = '{32'd0, 32'hFFFF_FFD0, 32'd5000};
    naud_offset = '{32'd0, 32'hFFFF_0000, 32'h8000_0000};
    start_words[0] = frequency_for(1200.0);
    start_words[1] = frequency_for(850.0);
    start_words[2] = 0;
    config_write(REG_AUD_START, 8);
    for (int s = 0; s < 3; s++) config_write(REG_FREQ_INIT + 4 * s, 32'(start_words[s]));
    wait_image();
    foreach (audio_drain_required[s]) audio_drain_required[s] = 1000;

    phase_begin("DPLL lock");
    base = core_cycle;
    stop = base + 54000;
    target = frequency_for(1000.0);
    for (int s = 0; s < 3; s++) begin
      next_frame[s] = base + 100 + 333 * s;
      frames[s] = 0;
      level_peak[s] = 0;
    end
    while (core_cycle < stop) begin
      @(negedge clk_core);
      for (int s = 0; s < 3; s++) begin
        if (core_cycle >= next_frame[s]) begin
          if (frames[s] == 0) send_in_order(timestamp_packet(s, maud_offset[s], 32'(core_cycle - base) + naud_offset[s]));
          send_in_order(audio_packet(s, 1));
          frames[s]++;
          next_frame[s] += 1000;
          if (frames[s] % 16 == 0) begin
            send_in_order(timestamp_packet(s, 32'(frames[s]) + maud_offset[s], 32'(core_cycle - base) + naud_offset[s]));
          end
        end
      end
      if ((core_cycle - base) % 8192 == 4000) begin
        string line;
        line = $sformatf("lock at %0d cycles:", core_cycle - base);
        for (int s = 0; s < 3; s++) begin
          read_audio_status(s, level, running, freq);
          if (level > level_peak[s]) level_peak[s] = level;
          line = {line, $sformatf(" stream %0d level %0d freq %0.4f", s, level, real'(freq) / real'(target))};
        end
        note(line);
      end
    end
    phase_end(300);
    for (int s = 0; s < 3; s++) begin
      real ratio;
      read_audio_status(s, level, running, freq);
      ratio = real'(freq) / real'(target);
      note($sformatf("audio %0d after %0d frames: word %0d (%0.4f of 2^40/1000), level %0d, peak level %0d", s, frames[s], freq,
                     ratio, level, level_peak[s]));
      if (ratio < 0.98 || ratio > 1.02) error($sformatf("audio %0d DPLL settled at %0.4f of 2^40/1000", s, ratio));
      if (level_peak[s] > 64 || level > 40 || !running) error($sformatf("audio %0d level %0d, peak %0d, running %b during lock", s, level, level_peak[s], running));
    end
  endtask

  // register map and AHB timing
  task test_ahb();
    int        addrs[$];
    bit [31:0] values[$];
    bit [31:0] expected[$];
    int        rw[$];
    int        ro[$];
    bit [31:0] value;

    // reset values, read back to back
    addrs = '{REG_ID, REG_CTRL, REG_HOPID, REG_STREAM_EN, REG_GAP_LIMIT, REG_SKEW_TIMEOUT, REG_AUD_START, REG_DPLL_GAIN,
              REG_FREQ_INIT, REG_FREQ_INIT + 4, REG_FREQ_INIT + 8, REG_FREQ_INIT + 12, REG_CFG_STATUS, REG_BIST_CTRL,
              REG_BIST_STATUS, REG_BIST_RESULT};
    expected = '{ID_VALUE, 32'h1, 32'h0, 32'hF, 32'd16, 32'd256, 32'd128, 32'h000C0804, 0, 0, 0, 0, 32'h1, 0, 0, 0};
    for (int a = REG_LANE; a <= REG_AUD_FREQ + 8 * 3 + 4; a += 4) begin
      addrs.push_back(a);
      expected.push_back(0);
    end
    ahb_read_list(addrs, values);
    foreach (addrs[i]) begin
      if (values[i] !== expected[i]) error($sformatf("register %h resets to %h, %h expected", addrs[i], values[i], expected[i]));
    end
    note($sformatf("%0d registers read at their reset values", addrs.size()));

    // write and read back every configuration register
    rw = '{REG_CTRL, REG_HOPID, REG_STREAM_EN, REG_GAP_LIMIT, REG_SKEW_TIMEOUT, REG_AUD_START, REG_DPLL_GAIN,
           REG_FREQ_INIT, REG_FREQ_INIT + 4, REG_FREQ_INIT + 8, REG_FREQ_INIT + 12};
    foreach (rw[i]) begin
      bit [31:0] patterns[5];
      patterns = '{32'hFFFF_FFFF, 32'h0, 32'h5555_5555, 32'hAAAA_AAAA, random.next()};
      foreach (patterns[k]) begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1, 12'(rw[i]), patterns[k]));
        ahb_ops.push_back(ahb_op(0, 12'(rw[i]), 0));
        ahb_run();
        shadow[rw[i]] = patterns[k] & register_mask(rw[i]);
        if (ahb_rdata[1] !== shadow[rw[i]]) begin
          error($sformatf("register %h written %h reads %h, %h expected", rw[i], patterns[k], ahb_rdata[1], shadow[rw[i]]));
        end
      end
    end

    // read-only registers ignore writes
    ro = '{REG_ID, REG_CFG_STATUS, REG_BIST_STATUS, REG_BIST_RESULT, REG_LANE, REG_LANE + 8, REG_LANE_OVERLEN, REG_MERGE_SKIP,
           REG_SDP_ERR, REG_AUD_ERR, REG_AUD_LEVEL, REG_AUD_FREQ, REG_AUD_FREQ + 4};
    foreach (ro[i]) begin
      bit [31:0] value_before;
      ahb_read(12'(ro[i]), value_before);
      ahb_write(12'(ro[i]), ~value_before);
      hclk_cycles(3);
      ahb_read(12'(ro[i]), value);
      if (value !== value_before) error($sformatf("read-only register %h changed from %h to %h on a write", ro[i], value_before, value));
    end
    expect_register(REG_BIST_CTRL, 0, "BIST_CTRL");

    // unmapped offsets read 0, and a write there reaches no register
    addrs = '{'h0C0, 'h0FC, 'h100, 'h104, 'h208, 'h40C, 'h808, 'hFFC, 'h0C4};
    foreach (addrs[i]) begin
      ahb_write(12'(addrs[i]), 32'hFFFF_FFFF);
      expect_register(12'(addrs[i]), 0, "unmapped offset");
    end
    check_shadow("after writes to unmapped offsets");

    // byte and halfword accesses are ignored and read 0
    for (int size = 0; size < 2; size++) begin
      ahb_op_t op;
      op = ahb_op(1, REG_HOPID, 32'hFFFF_FFFF);
      op.size = 3'(size);
      ahb_ops.delete();
      ahb_ops.push_back(op);
      op = ahb_op(0, REG_HOPID, 0);
      op.size = 3'(size);
      ahb_ops.push_back(op);
      ahb_run();
      if (ahb_rdata[1] !== 0) error($sformatf("read of size %0d returns %h", size, ahb_rdata[1]));
    end
    check_shadow("after byte and halfword writes");

    // IDLE, hsel low and BUSY inside a burst write nothing
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_HOPID, 32'h12));
    begin
      ahb_op_t op;
      op = ahb_op(1, REG_HOPID, 32'hEE);
      op.trans = HTRANS_IDLE;
      ahb_ops.push_back(op);
      op = ahb_op(1, REG_HOPID, 32'h99);
      op.sel = 0;
      ahb_ops.push_back(op);
      ahb_ops.push_back(ahb_op(0, REG_HOPID, 0));
      op = ahb_op(1, REG_GAP_LIMIT, 32'h21);
      op.burst = 3'd1;
      ahb_ops.push_back(op);
      op = ahb_op(1, REG_SKEW_TIMEOUT, 32'hBAD);
      op.trans = HTRANS_BUSY;
      op.burst = 3'd1;
      ahb_ops.push_back(op);
      op = ahb_op(1, REG_SKEW_TIMEOUT, 32'h321);
      op.trans = HTRANS_SEQ;
      op.burst = 3'd1;
      ahb_ops.push_back(op);
      op = ahb_op(0, REG_GAP_LIMIT, 0);
      ahb_ops.push_back(op);
      op = ahb_op(0, REG_SKEW_TIMEOUT, 0);
      op.trans = HTRANS_SEQ;
      ahb_ops.push_back(op);
    end
    ahb_run();
    if (ahb_rdata[3] !== 32'h12) error($sformatf("HOPID reads %h after IDLE and unselected writes", ahb_rdata[3]));
    if (ahb_rdata[7] !== 32'h21 || ahb_rdata[8] !== 32'h321) error($sformatf("burst with BUSY wrote %h and %h", ahb_rdata[7], ahb_rdata[8]));
    shadow[REG_HOPID] = 32'h12;
    shadow[REG_GAP_LIMIT] = 32'h21;
    shadow[REG_SKEW_TIMEOUT] = 32'h321;

    // random back-to-back mixes of writes and reads against the shadow
    for (int burst = 0; burst < 40; burst++) begin
      int        length;
      int        kinds[$];
      bit [31:0] data[$];
      int        targets[$];
      bit [31:0] model_value[int];
      int        last_target;
      length = random.range(2, 8);
      last_target = REG_HOPID;
      ahb_ops.delete();
      foreach (rw[i]) model_value[rw[i]] = shadow[rw[i]];
      for (int i = 0; i < length; i++) begin
        int target;
        target = rw[random.range(0, rw.size() - 1)];
        if (i > 0 && random.chance(40)) target = last_target;
        last_target = target;
        targets.push_back(target);
        if (random.chance(50)) begin
          bit [31:0] d;
          d = random.next();
          ahb_ops.push_back(ahb_op(1, 12'(target), d));
          model_value[target] = d & register_mask(target);
          data.push_back(model_value[target]);
          kinds.push_back(1);
        end else begin
          ahb_ops.push_back(ahb_op(0, 12'(target), 0));
          data.push_back(model_value[target]);
          kinds.push_back(0);
        end
        if (random.chance(15)) begin
          ahb_ops.push_back(ahb_idle());
          targets.push_back(-1);
          data.push_back(0);
          kinds.push_back(2);
        end
      end
      ahb_run();
      foreach (kinds[i]) begin
        if (kinds[i] == 0 && ahb_rdata[i] !== data[i]) begin
          error($sformatf("burst %0d: read of %h returns %h, %h expected", burst, targets[i], ahb_rdata[i], data[i]));
        end
      end
      foreach (rw[i]) shadow[rw[i]] = model_value[rw[i]];
    end
    note("random back-to-back register traffic done");

    // the last of several quick writes is what the core uses
    config_write(REG_CTRL, 1);
    config_write(REG_GAP_LIMIT, 16);
    config_write(REG_SKEW_TIMEOUT, 256);
    config_write(REG_STREAM_EN, 4'hF);
    config_write(REG_AUD_START, 128);
    config_write(REG_DPLL_GAIN, 32'h000C0804);
    for (int s = 0; s < STREAMS; s++) config_write(REG_FREQ_INIT + 4 * s, 0);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_HOPID, 32'h11));
    ahb_ops.push_back(ahb_op(1, REG_HOPID, 32'h22));
    ahb_ops.push_back(ahb_op(1, REG_HOPID, 32'h33));
    ahb_run();
    shadow[REG_HOPID] = 32'h33;
    traffic_hop = 8'h33;
    wait_image();
    phase_begin("coalesced configuration writes");
    hop_mix(8'h33, 8'h22, 40);
    phase_end();

    // rx_en low closes the lanes: every word is discarded
    config_write(REG_CTRL, 0);
    wait_image();
    phase_begin("rx_en low");
    in_order_burst(12, 60);
    phase_end();
    if (seen_video.size() != 0) error($sformatf("%0d video packets delivered with rx_en low", seen_video.size()));
    config_write(REG_CTRL, 1);
    wait_image();
    phase_begin("rx_en back high");
    in_order_burst(12, 60);
    phase_end();

    // a counter read is never older than 64 hclk cycles
    phase_begin("counter freshness");
    begin
      tunnel_packet p;
      bit [31:0]    value_before;
      longint       sent_at;
      int           polls;
      ahb_read(REG_LANE + 16, value_before);
      p = video_packet(0, 40);
      p.hec_flip = 1;
      align_lanes(2);
      send_in_order(p, 1);
      wait_lanes_empty();
      sent_at = hclk_cycle;
      polls = 0;
      forever begin
        ahb_read(REG_LANE + 16, value);
        if (value[15:0] != value_before[15:0]) break;
        polls++;
        if (polls > 200) break;
      end
      note($sformatf("header error counted and read %0d hclk cycles after the packet", hclk_cycle - sent_at));
      if (hclk_cycle - sent_at > 72) error($sformatf("counter read %0d hclk cycles stale", hclk_cycle - sent_at));
      in_order_burst(4, 60);
    end
    phase_end();

    // AUDs_FREQ shows the word taken from FREQ_INIT
    config_write(REG_FREQ_INIT + 8, 32'h1234_5678);
    wait_image();
    hclk_cycles(70);
    expect_register(REG_AUD_FREQ + 16, 32'h1234_5678, "AUD2_FREQ_LO");
    expect_register(REG_AUD_FREQ + 20, 32'h0, "AUD2_FREQ_HI");
    config_write(REG_FREQ_INIT + 8, 32'h0);
    wait_image();
  endtask

  task check_shadow(string what);
    int        addrs[$];
    bit [31:0] values[$];
    foreach (shadow[a]) addrs.push_back(a);
    ahb_read_list(addrs, values);
    foreach (addrs[i]) begin
      if (values[i] !== shadow[addrs[i]]) error($sformatf("%s: register %h reads %h, %h expected", what, addrs[i], values[i], shadow[addrs[i]]));
    end
  endtask

  // memory BIST from the pin and from the register
  task test_bist(bit expect_fail);
    longint    start;
    longint    pin_cycles;
    longint    register_cycles;
    bit [31:0] status;
    bit [31:0] result;
    bit [31:0] want_result;
    want_result = expect_fail ? 32'h0003_C000 : 32'h0;

    note("BIST from mbist_start with mbist_en high");
    bist_started = 1;
    mbist_en = 1'b1;
    -> pins_changed;
    core_cycles(16);
    mbist_done_seen = 0;
    @(posedge clk_core);
    #(core_period * 0.29);
    mbist_start = 1'b1;
    -> pins_changed;
    start = core_cycle + 1;
    core_cycles(8);
    mbist_start = 1'b0;
    -> pins_changed;
    while (!mbist_done_seen && core_cycle - start < 6000) @(posedge clk_core);
    if (!mbist_done_seen) begin
      error("mbist_done never rose after mbist_start");
      pin_cycles = 6000;
    end else begin
      pin_cycles = mbist_done_cycle - start;
    end
    note($sformatf("BIST pass took %0d cycles from mbist_start to mbist_done", pin_cycles));
    if (!expect_fail) $display("FIGURE bist_cycles %0d", pin_cycles);
    check_bist_length("pin-started", pin_cycles);
    core_cycles(4);
    if (mbist_fail !== expect_fail) error($sformatf("mbist_fail %b after the pass", mbist_fail));
    hclk_cycles(80);
    ahb_read(REG_BIST_STATUS, status);
    ahb_read(REG_BIST_RESULT, result);
    if (status[2:0] !== {1'b0, expect_fail, 1'b1}) error($sformatf("BIST_STATUS %h after the pass", status));
    if (result !== want_result) error($sformatf("BIST_RESULT %h, %h expected", result, want_result));
    core_cycles(300);
    if (mbist_done !== 1'b1) error("mbist_done fell without a new start");
    mbist_en = 1'b0;
    -> pins_changed;

    // the pin does nothing while mbist_en is low
    core_cycles(10);
    mbist_start = 1'b1;
    -> pins_changed;
    core_cycles(8);
    mbist_start = 1'b0;
    -> pins_changed;
    core_cycles(200);
    if (mbist_done !== 1'b1) error("mbist_start started a pass with mbist_en low");
    hclk_cycles(70);
    ahb_read(REG_BIST_STATUS, status);
    if (status[2] !== 1'b0) error($sformatf("BIST_STATUS %h: running after mbist_start with mbist_en low", status));

    // from the register, with a second start in mid-pass that must be ignored
    note("BIST from BIST_CTRL");
    ahb_write(REG_BIST_CTRL, 1);
    start = core_cycle;
    core_cycles(40);
    mbist_done_seen = 0;
    if (mbist_done !== 1'b0) error("mbist_done still high after a register start");
    hclk_cycles(100);
    ahb_read(REG_BIST_STATUS, status);
    if (status[2:0] !== 3'b100) error($sformatf("BIST_STATUS %h during the pass", status));
    expect_register(REG_BIST_CTRL, 0, "BIST_CTRL during the pass");
    ahb_write(REG_BIST_CTRL, 1);
    while (!mbist_done_seen && core_cycle - start < 8000) @(posedge clk_core);
    register_cycles = mbist_done_seen ? mbist_done_cycle - start : 8000;
    note($sformatf("register-started pass took %0d cycles from the write", register_cycles));
    if (!mbist_done_seen || register_cycles > pin_cycles + 60) begin
      error($sformatf("register-started pass took %0d cycles against %0d from the pin", register_cycles, pin_cycles));
    end
    check_bist_length("register-started", register_cycles);
    core_cycles(4);
    if (mbist_fail !== expect_fail) error($sformatf("mbist_fail %b after the register pass", mbist_fail));
    hclk_cycles(80);
    ahb_read(REG_BIST_STATUS, status);
    ahb_read(REG_BIST_RESULT, result);
    if (status[2:0] !== {1'b0, expect_fail, 1'b1}) error($sformatf("BIST_STATUS %h after the register pass", status));
    if (result !== want_result) error($sformatf("BIST_RESULT %h after the register pass, %h expected", result, want_result));

    // In test_mode rst_core_n reaches the core without the synchronizer. Held high it leaves the
    // core running, so the BIST results stay, and driven low it resets the core at once.
    note("test_mode with rst_core_n high, then low");
    test_mode = 1'b1;
    -> pins_changed;
    core_cycles(20);
    @(negedge clk_core);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
      error($sformatf("test_mode with rst_core_n high: mbist_done %b mbist_fail %b, the core was reset", mbist_done, mbist_fail));
    end
    core_reset_assert();
    core_cycles(1);
    @(negedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      error($sformatf("test_mode with rst_core_n low: mbist_done %b mbist_fail %b one cycle after the assertion", mbist_done, mbist_fail));
    end
    core_reset_release();
    core_cycles(8);
    test_mode = 1'b0;
    -> pins_changed;
    core_reset_pulse(8);
    wait_image("after test_mode");

    // function returns after BIST
    set_hop(8'h77);
    config_write(REG_AUD_START, 1);
    config_write(REG_FREQ_INIT, 32'hFFFF_FFFF);
    wait_image();
    phase_begin("traffic after BIST");
    in_order_burst(30, 200);
    if (!expect_fail) begin
      repeat (6) send_sdp(random.range(0, 3), '{32});
    end
    send_frames(0, 3);
    phase_end();
    if (expect_fail) begin
      foreach (audio_drain_required[s]) audio_drain_required[s] = 0;
    end
    wait_audio_drain(2000);
    jitter_every_address();
    bist_single_start(expect_fail);
  endtask

  // One BIST_CTRL write must start one pass. The BIST toggle is left at 1, so hresetn alone
  // clears the hclk end of it while the core end still holds 1, and that must not start a pass.
  task bist_single_start(bit expect_fail);
    longint start;

    // hold frames in every jitter buffer, below AUD_START
    phase_begin("audio held over a BIST pass");
    for (int s = 0; s < STREAMS; s++) send_in_order(audio_packet(s, 6));
    phase_end();
    for (int s = 0; s < STREAMS; s++) begin
      if (audio_due(s) != 6) error($sformatf("audio %0d: %0d frames held before the pass, 6 expected", s, audio_due(s)));
    end

    // start from the register
    note("BIST from BIST_CTRL with audio held");
    ahb_write(REG_BIST_CTRL, 1);
    start = core_cycle;
    core_cycles(40);
    mbist_done_seen = 0;
    if (mbist_done !== 1'b0) error("mbist_done high after the BIST_CTRL write");
    while (!mbist_done_seen && core_cycle - start < 8000) @(posedge clk_core);
    if (!mbist_done_seen) error("mbist_done never rose after the BIST_CTRL write");
    note($sformatf("pass took %0d cycles from the write", mbist_done_cycle - start));
    expect_bist_idle("after the BIST_CTRL pass", expect_fail);

    // the pass leaves zeros in place of the held frames
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = audio_matched[s]; i < audio_expected[s].size(); i++) begin
        audio_frame held;
        held = audio_expected[s].items[i];
        for (int b = 0; b < 32; b++) held.bytes[b] = 8'h00;
      end
    end
    phase_begin("audio after the BIST pass");
    for (int s = 0; s < STREAMS; s++) begin
      send_in_order(audio_packet(s, 5));
      send_in_order(audio_packet(s, 5));
    end
    phase_end(300);
    wait_audio_drain(12000);

    // hresetn alone, BIST toggle at 1 in both domains
    note("hresetn alone after an odd number of BIST_CTRL starts");
    hclk_reset_assert();
    hclk_cycles(6);
    hclk_reset_release();
    expect_bist_idle("after hresetn alone", expect_fail);
    wait_image("after hresetn");
  endtask

  // no pass may start, and the results stay
  task expect_bist_idle(string what, bit expect_fail);
    bit [31:0] status;
    note($sformatf("no BIST pass for 3000 cycles %s", what));
    for (int c = 0; c < 3000; c++) begin
      @(negedge clk_core);
      if (mbist_done !== 1'b1) begin
        error($sformatf("%s: mbist_done fell %0d cycles into the watch, a pass started", what, c));
        break;
      end
    end
    hclk_cycles(80);
    ahb_read(REG_BIST_STATUS, status);
    if (status[2:0] !== {1'b0, expect_fail, 1'b1}) error($sformatf("BIST_STATUS %h %s", status, what));
    if (mbist_fail !== expect_fail) error($sformatf("mbist_fail %b %s", mbist_fail, what));
  endtask

  // March C- is 2,560 operations, one a cycle, and a pass must end within 4,000 cycles
  function void check_bist_length(string what, longint cycles);
    if (cycles < 2560 || cycles > 4000) error($sformatf("%s BIST pass took %0d cycles, 2560 to 4000 expected", what, cycles));
  endfunction

  // Two bursts of frames through every stream reach every address of every jitter memory on the
  // functional path. The loop measures the word from two timestamps, one frame per 17 to 19 cycles,
  // which is faster than FREQ_INIT can set.
  task jitter_every_address();
    bit [31:0]       maud[STREAMS];
    bit [31:0]       naud[STREAMS];
    longint unsigned expected_word[STREAMS];
    int              burst[2] = '{301, 24};
    int              level;
    bit              running;
    longint          freq;

    config_write(REG_AUD_START, 16);
    for (int s = 0; s < STREAMS; s++) config_write(REG_FREQ_INIT + 4 * s, 0);
    wait_image();
    foreach (audio_drain_required[s]) audio_drain_required[s] = 0;

    // the second timestamp sets the measured word dM x 2^40 / dN
    phase_begin("loop measurement of a fast word");
    for (int s = 0; s < STREAMS; s++) begin
      maud[s] = 32'h0001_0000 * s + 32'hFFF0;
      naud[s] = 32'h4000_0000 * s + 32'(core_cycle);
      send_in_order(timestamp_packet(s, maud[s], naud[s]));
    end
    core_cycles(400);
    for (int s = 0; s < STREAMS; s++) begin
      bit [31:0] frames_between;
      bit [31:0] cycles_between;
      frames_between = 24 - s;
      cycles_between = 400 + 3 * s;
      maud[s] += frames_between;
      naud[s] += cycles_between;
      expected_word[s] = (longint'(frames_between) << 40) / longint'(cycles_between);
      send_in_order(timestamp_packet(s, maud[s], naud[s]));
    end
    wait_lanes_empty();
    core_cycles(300);
    hclk_cycles(80);
    for (int s = 0; s < STREAMS; s++) begin
      read_audio_status(s, level, running, freq);
      note($sformatf("audio %0d: measured word %0d, %0d expected", s, freq, expected_word[s]));
      if (freq != longint'(expected_word[s])) error($sformatf("AUD%0d_FREQ reads %h after the measurement, %h expected", s, freq, expected_word[s]));
    end
    phase_end(300);

    // a long burst through the pointer wrap, then a short one that restarts at AUD_START
    foreach (burst[b]) begin
      counters_t at_start;
      phase_begin(b == 0 ? "every jitter address" : "restart after the wrap");
      at_start = phase_counters;
      for (int k = 0; k < burst[b]; k += 7) begin
        for (int s = 0; s < STREAMS; s++) send_in_order(audio_packet(s, burst[b] - k < 7 ? burst[b] - k : 7));
      end
      phase_end(300);
      wait_audio_drain(12000);
      core_cycles(200);
      hclk_cycles(80);
      begin
        counters_t now;
        read_counters(now);
        for (int s = 0; s < STREAMS; s++) begin
          read_audio_status(s, level, running, freq);
          note($sformatf("audio %0d: %0d frames seen, level %0d, running %b, underflows %0d", s, seen_frames[s].size(), level, running,
                         now.underflow[s]));
          check_count($sformatf("AUD%0d_ERR underflow", s), now.underflow[s] - at_start.underflow[s], 1, 8);
          check_count($sformatf("AUD%0d_ERR overflow", s), now.overflow[s] - at_start.overflow[s], 0, 8);
          if (level != 0 || running) error($sformatf("AUD%0d_LEVEL reads level %0d running %b after the drain", s, level, running));
        end
        phase_counters = now;
      end
    end
  endtask

  // Directed cases from the reorder protocol models. Each starts from a core reset, so numbers
  // start afresh with the merge in start-up, and cycle 0 follows the image load.
  longint case_zero;

  task case_start(string name, int skew_timeout = 256, bit [3:0] stream_en = 4'hF);
    config_write(REG_SKEW_TIMEOUT, skew_timeout);
    config_write(REG_STREAM_EN, stream_en);
    wait_image();
    core_reset_pulse(8);
    wait_image();
    phase_begin({"reorder case ", name});
    align_lanes(4);
    case_zero = lane_tail(0);
  endtask

  // place a packet at a lane cycle of the case, or right behind the lane's previous one
  function void case_send(tunnel_packet p, int l, int cycle, int seq);
    if (cycle >= 0) lane_idle(l, int'(case_zero + cycle - lane_tail(l)));
    p.seq = 8'(seq);
    send_as_is(p, l);
  endfunction

  function void case_video(int l, int cycle, int seq, int length);
    case_send(video_packet(0, length), l, cycle, seq);
  endfunction

  function void case_sdp(int l, int cycle, int seq, int stream);
    tunnel_packet fragments[$];
    sdp_packets(stream, '{32}, fragments);
    case_send(fragments[0], l, cycle, seq);
  endfunction

  // the model must deliver the case's order and counts, and the ports must match the model
  task case_end(int order[$], int late = -1, int skip = -1);
    phase_end();
    if (model.merge.delivered.size() != order.size()) begin
      error($sformatf("phase %s: %0d packets in the model's order, %0d in the case", phase_name, model.merge.delivered.size(), order.size()));
    end
    foreach (order[i]) begin
      if (i < model.merge.delivered.size() && model.merge.delivered[i].seq != 8'(order[i])) begin
        error($sformatf("phase %s: position %0d is seq %0d in the model, %0d in the case", phase_name, i,
                        model.merge.delivered[i].seq, order[i]));
        break;
      end
    end
    if (late >= 0 && model.merge.late != late) error($sformatf("phase %s: model counts %0d late, the case %0d", phase_name, model.merge.late, late));
    if (skip >= 0 && model.merge.skip != skip) error($sformatf("phase %s: model counts %0d skipped, the case %0d", phase_name, model.merge.skip, skip));
  endtask

  function void order_range(ref int order[$], input int first, input int last);
    for (int i = first; i <= last; i++) order.push_back(i);
  endfunction

  task reorder_cases();
    int order[$];

    // startup_skew
    case_start("startup_skew");
    case_video(1, 0, 1, 20);
    case_video(2, 0, 2, 20);
    case_video(0, 20, 0, 20);
    case_end('{0, 1, 2}, 0, 0);

    // late_hides_next
    case_start("late_hides_next", 32);
    case_video(0, 0, 0, 8);
    case_video(1, 0, 1, 8);
    case_video(1, -1, 4, 8);
    case_video(2, 0, 2, 8);
    case_video(2, -1, 5, 8);
    case_video(0, 200, 3, 8);
    case_video(0, -1, 6, 8);
    case_end('{0, 1, 2, 4, 5, 6}, 1, 1);

    // long_late
    case_start("long_late", 32);
    case_video(1, 0, 1, 16);
    case_video(0, 120, 0, 252);
    case_video(0, -1, 2, 4);
    case_video(0, -1, 3, 100);
    case_video(1, 140, 4, 100);
    case_video(2, 140, 5, 100);
    case_end('{1, 2, 3, 4, 5}, 1, 0);

    // repeated_then_next
    case_start("repeated_then_next");
    case_video(0, 0, 0, 4);
    case_video(0, -1, 3, 4);
    case_video(1, 0, 1, 4);
    case_video(1, -1, 3, 4);
    case_video(1, -1, 4, 4);
    case_video(2, 0, 2, 4);
    case_video(2, -1, 5, 4);
    case_end('{0, 1, 2, 3, 4, 5}, 1, 0);

    // half_space_late
    case_start("half_space_late", 16);
    for (int k = 1; k <= 130; k++) case_video(1 + k % 2, k <= 2 ? 0 : -1, k, 4);
    case_video(0, 400, 3, 4);
    case_video(0, -1, 131, 4);
    order.delete();
    order_range(order, 1, 131);
    case_end(order, 1, 0);

    // truncated_cut_through
    case_start("truncated_cut_through");
    begin
      tunnel_packet p;
      p = video_packet(0, 200);
      p.payload_words = 6;
      case_send(p, 0, 0, 0);
      case_sdp(0, -1, 3, 1);
      case_video(0, -1, 6, 200);
      case_sdp(0, -1, 9, 2);
      p = video_packet(0, 64);
      p.payload_words = 0;
      case_send(p, 0, -1, 12);
      case_sdp(1, 0, 1, 0);
      p = video_packet(0, 200);
      p.payload_words = 6;
      case_send(p, 1, -1, 4);
      case_sdp(1, -1, 7, 3);
      case_video(1, -1, 10, 200);
      p = video_packet(0, 64);
      p.payload_words = 2;
      p.eop_on_last = 0;
      case_send(p, 1, -1, 13);
      p = video_packet(0, 64);
      p.payload_words = 3;
      p.eop_on_last = 0;
      case_send(p, 1, -1, 14);
      case_video(2, 0, 2, 200);
      case_sdp(2, -1, 5, 0);
      p = video_packet(0, 200);
      p.payload_words = 6;
      case_send(p, 2, -1, 8);
      case_sdp(2, -1, 11, 1);
      p = video_packet(0, 64);
      for (int i = 0; i < 16; i++) p.payload.push_back(8'(random.next()));
      p.payload_words = 20;
      case_send(p, 2, -1, 15);
    end
    order.delete();
    order_range(order, 0, 15);
    case_end(order, 0, 0);
    foreach (model.ingress[l]) begin
      int want[LANES] = '{2, 3, 1};
      ingress_model lane;
      lane = model.ingress[l];
      if (lane.trunc != want[l]) error($sformatf("truncated_cut_through: model counts %0d truncations on lane %0d, the case %0d", lane.trunc, l, want[l]));
    end

    // startup_timeout_sweep: either outcome is correct at the ports
    for (int n = 0; n <= 5; n++) startup_sweep(n);

    // lost_all_heads
    case_start("lost_all_heads");
    for (int l = 0; l < LANES; l++) case_video(l, 0, l, 8);
    for (int l = 0; l < LANES; l++) case_video(l, -1, 4 + l, 8);
    case_end('{0, 1, 2, 4, 5, 6}, 0, 1);

    // full_rate_short
    case_start("full_rate_short");
    for (int k = 0; k < 180; k++) begin
      int l;
      l = (k / 30) % 2 == 1 ? 0 : k % 3;
      case_video(l, k < 3 ? 0 : -1, k, 4);
    end
    for (int l = 1; l < LANES; l++) begin
      if (lane_tail(l) < case_zero) lane_idle(l, int'(case_zero - lane_tail(l)));
    end
    order.delete();
    order_range(order, 0, 179);
    case_end(order, 0, 0);

    // egress_stalls, paced so that the stalls cannot fill a lane
    case_start("egress_stalls");
    set_ready(0, 55, 71);
    for (int k = 0; k < 150; k++) begin
      int l;
      l = (7 * k) % 3;
      lane_idle(l, 24);
      if (k % 2 == 1) begin
        case_video(l, -1, 100 + k, (29 * k) % 252 + 1);
      end else begin
        tunnel_packet fragments[$];
        int           share;
        bit [7:0]     hb[4];
        bit [7:0]     data[$];
        share = k % 4 == 0 ? 8 : 24;
        for (int i = 0; i < 4; i++) hb[i] = 8'(k - k % 4 + i);
        for (int i = 0; i < 32; i++) data.push_back(8'(3 * (k - k % 4) + i));
        case_send(sdp_fragment(0, hb, k % 4 == 0 ? 0 : 8, share, k % 4 == 2, data), l, -1, 100 + k);
      end
    end
    wait_lanes_empty();
    set_ready(0, 100, 1);
    order.delete();
    order_range(order, 100, 249);
    case_end(order, 0, 0);

    // truncation_burst: seq 2 and 3 find two packets waiting for pad words and are dropped. The
    // idle stretch lets the pad writes end well before seq 4, so no decision sits on that edge.
    case_start("truncation_burst");
    case_video(1, 0, 6, 4);
    case_video(2, 0, 7, 4);
    for (int k = 0; k < 6; k++) begin
      tunnel_packet p;
      p = video_packet(0, 252);
      p.payload_words = 1;
      p.eop_on_last = 0;
      if (k == 4) lane_idle(0, 60);
      case_send(p, 0, k == 0 ? 0 : -1, k);
    end
    case_end('{0, 1, 4, 5, 6, 7}, 0, 2);
    if (model.ingress[0].drop != 2 || model.ingress[0].trunc != 4) begin
      error($sformatf("truncation_burst: model counts %0d drops and %0d truncations on lane 0, 2 and 4 expected",
                      model.ingress[0].drop, model.ingress[0].trunc));
    end

    // space_drops: how many packets the egress buffers absorb varies, so check the split
    space_drops();

    // header_errors
    case_start("header_errors", 256, 4'h7);
    case_video(0, 0, 0, 8);
    for (int kind = 0; kind < 9; kind++) begin
      tunnel_packet p;
      case (kind)
        0: begin p = video_packet(0, 8); p.hec_flip = 1; end
        1: begin p = video_packet(0, 8); p.hop_id = traffic_hop ^ 8'h80; end
        2: begin p = video_packet(0, 8); p.pdf = 4'h2; end
        3: begin p = video_packet(0, 8); p.transport_reserved = 4'h1; end
        4: begin p = video_packet(0, 8); p.tunnel_reserved = 20'h00008; end
        5: begin p = video_packet(3, 8); end
        6: begin p = new_packet(TYPE_SDP, 0, 20); for (int i = 0; i < 20; i++) p.payload.push_back(8'(i)); p.finish(); end
        7: begin p = audio_packet(0, 1); p.length = 40; p.finish(); end
        default: begin p = new_packet(TYPE_TS, 0, 12); for (int i = 0; i < 12; i++) p.payload.push_back(8'(i)); p.finish(); end
      endcase
      case_send(p, 1, kind == 0 ? 0 : -1, 1);
    end
    case_send(audio_packet(0, 1), 1, -1, 1);
    begin
      tunnel_packet fragments[$];
      sdp_packets(0, '{16}, fragments);
      case_send(fragments[0], 2, 0, 2);
    end
    lane_raw(2, 0, 0, random.next());
    lane_raw(2, 0, 1, random.next());
    case_send(timestamp_packet(0, 32'h20, 32'h2000), 2, -1, 3);
    case_end('{0, 1, 2, 3}, 0, 0);
    if (model.ingress[1].hdr_err != 9 || model.ingress[2].discard != 2) begin
      error($sformatf("header_errors: model counts %0d header errors and %0d discards, the case 9 and 2",
                      model.ingress[1].hdr_err, model.ingress[2].discard));
    end

    // gate: a packet whose sop comes before the image is loaded is discarded whole
    gate_case();

    // wrap
    case_start("wrap");
    for (int k = 0; k < 300; k++) case_video((5 * k) % 3, k < 3 ? 0 : -1, 200 + k, 20 + 16 * (k % 5));
    order.delete();
    for (int k = 0; k < 300; k++) order.push_back((200 + k) % 256);
    case_end(order, 0, 0);

    config_write(REG_SKEW_TIMEOUT, 256);
    config_write(REG_STREAM_EN, 4'hF);
    wait_image();
  endtask

  // seq 2 on lane 1 at cycle 0 and seq 1 on lane 0 near the start-up timeout
  task startup_sweep(int n);
    tunnel_packet first;
    tunnel_packet second;
    counters_t    now;
    case_start($sformatf("startup_timeout_sweep n=%0d", n), 20);
    second = video_packet(0, 4);
    case_send(second, 1, 0, 2);
    first = video_packet(0, 4);
    case_send(first, 0, 18 + n, 1);
    wait_quiet(300);
    hclk_cycles(80);
    read_counters(now);
    if (seen_video.size() == 2 && now.late - phase_counters.late == 0) begin
      if (seen_video[0].data[0][31:0] != {first.payload[3], first.payload[2], first.payload[1], first.payload[0]}) error("startup sweep: seq 1 not first");
    end else if (seen_video.size() == 1 && now.late - phase_counters.late == 1) begin
      if (seen_video[0].data[0][31:0] != {second.payload[3], second.payload[2], second.payload[1], second.payload[0]}) error("startup sweep: the packet seen is not seq 2");
    end else begin
      error($sformatf("startup sweep n=%0d: %0d packets with %0d late", n, seen_video.size(), now.late - phase_counters.late));
    end
    note($sformatf("phase %s: %0d packets, %0d late", phase_name, seen_video.size(), now.late - phase_counters.late));
  endtask

  // lane 0 runs out of descriptors and lane 1 out of memory while the stream egress is held
  task space_drops();
    counters_t now;
    bit        delivered[int];
    int        kept[LANES];
    int        last_kept[LANES];
    case_start("space_drops", 32);
    set_ready(0, 0, 1);
    for (int k = 0; k < 80; k++) case_video(0, k == 0 ? 0 : -1, k, 8);
    for (int k = 80; k < 92; k++) case_video(1, k == 80 ? 0 : -1, k, 252);
    core_cycles(900);
    set_ready(0, 100, 1);
    wait_quiet(400);
    hclk_cycles(80);
    read_counters(now);
    index_sent();
    identify_delivered(delivered);
    foreach (kept[l]) begin
      kept[l] = 0;
      last_kept[l] = -1;
    end
    foreach (sent[i]) begin
      if (sent[i].uid >= phase_first_uid && delivered.exists(sent[i].uid)) begin
        kept[sent[i].lane]++;
        if (sent[i].seq != last_kept[sent[i].lane] + 1 && last_kept[sent[i].lane] >= 0) begin
          error($sformatf("space_drops: lane %0d kept seq %0d after %0d", sent[i].lane, sent[i].seq, last_kept[sent[i].lane]));
        end
        last_kept[sent[i].lane] = sent[i].seq;
      end
    end
    if (now.drop[0] - phase_counters.drop[0] != 80 - kept[0] || now.drop[1] - phase_counters.drop[1] != 12 - kept[1]) begin
      error($sformatf("space_drops: lanes kept %0d and %0d packets, LANE0_DROP %0d, LANE1_DROP %0d", kept[0], kept[1],
                      now.drop[0] - phase_counters.drop[0], now.drop[1] - phase_counters.drop[1]));
    end
    if (now.skip - phase_counters.skip != 80 - kept[0]) error($sformatf("space_drops: MERGE_SKIP %0d with %0d dropped on lane 0", now.skip - phase_counters.skip, 80 - kept[0]));
    if (kept[0] < DESC_DEPTH || kept[0] > DESC_DEPTH + 20 || kept[1] < 8 || kept[1] > 10 || last_kept[0] != kept[0] - 1
        || last_kept[1] != 79 + kept[1]) begin
      error($sformatf("space_drops: lanes kept %0d and %0d packets, up to seq %0d and %0d", kept[0], kept[1], last_kept[0], last_kept[1]));
    end
    note($sformatf("phase %s: lane 0 kept %0d of 80, lane 1 kept %0d of 12", phase_name, kept[0], kept[1]));
  endtask

  // a slow packet begins right after rst_core_n rises and ends after the image is loaded
  task gate_case();
    tunnel_packet slow;
    counters_t    now;
    config_write(REG_SKEW_TIMEOUT, 256);
    config_write(REG_STREAM_EN, 4'hF);
    wait_image();
    phase_begin("reorder case gate");
    core_reset_assert();
    core_cycles(10);
    @(posedge clk_core);
    slow = video_packet(0, 252);
    for (int i = 1; i < slow.total_words(); i++) slow.gap_before[i] = 7;
    slow.seq = 0;
    send_as_is(slow, 0);
    #(core_period * 0.61);
    rst_core_n = 1'b1;
    -> pins_changed;
    core_reset_active = 1'b0;
    core_release_cycle = core_cycle + 1;
    phase_counters = zero_counters();
    wait_open_seen();
    if (lane_slots[0].size() == 0) error("gate: the slow packet ended before the image was loaded");
    wait_lanes_empty();
    align_lanes(30);
    case_zero = lane_tail(0);
    for (int l = 0; l < LANES; l++) case_video(l, 0, l, 8);
    wait_quiet(300);
    hclk_cycles(80);
    read_counters(now);
    if (seen_video.size() != 3) error($sformatf("gate: %0d packets delivered, 3 expected", seen_video.size()));
    if (now.discard[0] < slow.total_words() - 4 || now.discard[0] > slow.total_words()) begin
      error($sformatf("gate: LANE0_DISCARD %0d for a packet of %0d words", now.discard[0], slow.total_words()));
    end
    note($sformatf("phase %s: %0d packets, %0d of %0d words discarded", phase_name, seen_video.size(), now.discard[0], slow.total_words()));
  endtask
