// Latency behind truncated packets

  string cut_label[int];

  // queue a 252-byte packet cut after some payload words, then complete packets right behind it
  function void cut_round(int l, int cut_words, int lengths[$], int close_by = 0, int idle = 0);
    tunnel_packet cut;
    string        how;
    cut = video_packet(0, 252);
    cut.payload_words = cut_words;
    how = "eop";
    if (close_by != 0) begin
      cut.eop_on_last = 0;
      how = close_by == 1 ? "sop" : "gap";
    end
    send_in_order(cut, l);
    if (close_by == 2) lane_idle(l, 2 * model.config_image.gap_limit + 6);
    if (idle > 0) lane_idle(l, idle);
    foreach (lengths[i]) begin
      tunnel_packet p;
      p = video_packet(i % 3, lengths[i]);
      send_in_order(p, l);
      cut_label[p.uid] = $sformatf("lane %0d, 252 bytes cut by %s after %0d of 63 words (%0d pad words)%s, packet %0d behind of %0d bytes",
                                   l, how, cut_words, words_of(252, 16) - words_of(cut_words, 4),
                                   idle > 0 ? $sformatf(", %0d idle", idle) : "", i + 1, lengths[i]);
    end
    align_lanes(60);
  endfunction

  // note a pad region; a packet closed inside the last word of its space leaves none
  function void pad_region(longint start, int words, ref longint region_start[$], ref int region_words[$],
                           ref int words_since_cut);
    if (words <= 0) return;
    region_start.push_back(start);
    region_words.push_back(words);
    words_since_cut = 0;
  endfunction

  // Replay the lane's memory writes from its words: a data word in the cycle after the lane word that
  // completes it, pad words in order in the other cycles, from the third cycle after the closing word.
  // Each packet gets the cycle of the last pad word ahead of it plus the words that leave between.
  function void pad_clear_cycles(int l, ref longint pad_clear[int]);
    bit     data_write[longint];
    longint region_start[$];
    int     region_words[$];
    longint region_end[$];
    int     regions_ahead[int];
    int     words_between[int];
    int     words_since_cut;
    int     length;
    int     need;
    int     received;
    int     limit;
    bit     header;
    bit     open;
    longint previous;
    longint cycle;

    limit = model.config_image.gap_limit;
    header = 0;
    open = 0;
    previous = 0;
    words_since_cut = 0;
    foreach (lane_log[l].items[i]) begin
      lane_word_t w;
      w = lane_log[l].items[i];

      // close on a gap, a sop or an early eop
      if (open && w.cycle - previous - 1 > limit) begin
        if (received % 4 != 0) data_write[previous + limit + 2] = 1;
        pad_region(previous + limit + 4, words_of(length, 16) - words_of(received, 4), region_start, region_words, words_since_cut);
        open = 0;
      end
      previous = w.cycle;
      if (w.sop) begin
        if (open) begin
          if (received % 4 != 0) data_write[w.cycle + 1] = 1;
          pad_region(w.cycle + 3, words_of(length, 16) - words_of(received, 4), region_start, region_words, words_since_cut);
        end
        open = 0;
        header = 1;
        length = w.data[23:16];
        continue;
      end
      if (header) begin
        header = 0;
        regions_ahead[w.uid] = region_start.size();
        words_between[w.uid] = words_since_cut;
        words_since_cut += words_of(length, 16);
        need = words_of(length, 4);
        received = 0;
        open = !w.eop;
        if (w.eop) pad_region(w.cycle + 3, words_of(length, 16), region_start, region_words, words_since_cut);
        continue;
      end
      if (!open) continue;

      // payload word
      received++;
      if (received % 4 == 0 || received == need || w.eop) data_write[w.cycle + 1] = 1;
      if (received == need) begin
        open = 0;
      end else if (w.eop) begin
        pad_region(w.cycle + 3, words_of(length, 16) - words_of(received, 4), region_start, region_words, words_since_cut);
        open = 0;
      end
    end

    // write the pad regions in order
    cycle = 0;
    foreach (region_start[r]) begin
      if (cycle < region_start[r]) cycle = region_start[r];
      region_end.push_back(cycle - 1);
      for (int k = 0; k < region_words[r]; k++) begin
        while (data_write.exists(cycle)) cycle++;
        region_end[r] = cycle;
        cycle++;
      end
    end
    foreach (regions_ahead[uid]) begin
      if (regions_ahead[uid] > 0) pad_clear[uid] = region_end[regions_ahead[uid] - 1] + words_between[uid];
    end
  endfunction

  // complete packets behind a cut one on the same lane, every other lane idle
  task cut_latency();
    int     cuts[4] = '{1, 2, 5, 10};
    int     saved_gap_limit;
    int     saved_gap_max;
    int     saved_gap_percent;
    int     round;
    int     video;
    int     measured;
    int     worst;
    longint pad_clear[int];
    int     first_bytes_limit;
    int     pad_to_egress;

    // A short GAP_LIMIT lets a gap close a packet while the next one still waits for its pad words.
    saved_gap_limit = model.config_image.gap_limit;
    config_write(REG_GAP_LIMIT, 2);
    wait_image();
    saved_gap_max = inner_gap_max;
    saved_gap_percent = inner_gap_percent;
    inner_gap_max = 0;
    inner_gap_percent = 0;
    cut_label.delete();
    phase_begin("latency behind cut packets");

    // settle the expected number on every lane first
    align_lanes(4);
    for (int l = 0; l < LANES; l++) send_in_order(video_packet(l, 64), l);
    align_lanes(model.config_image.skew_timeout + 100);
    round = 0;
    foreach (cuts[c]) begin
      cut_round(round++ % LANES, cuts[c], '{64});
      cut_round(round++ % LANES, cuts[c], '{252});
      cut_round(round++ % LANES, cuts[c], '{16, 64});
      cut_round(round++ % LANES, cuts[c], '{4, 4, 4, 4});
    end
    cut_round(0, 1, '{64}, 0, 1);
    cut_round(1, 1, '{64}, 1);
    cut_round(2, 1, '{4, 4, 4, 4}, 1);
    cut_round(0, 0, '{4, 4, 4, 4});
    cut_round(1, 1, '{4, 4, 4, 4}, 2);
    phase_end();
    inner_gap_max = saved_gap_max;
    inner_gap_percent = saved_gap_percent;

    // each packet against the later of its 16 cycles and its pad bound
    first_bytes_limit = 16;
    pad_to_egress = 9;
    for (int l = 0; l < LANES; l++) pad_clear_cycles(l, pad_clear);
    video = 0;
    measured = 0;
    worst = 0;
    foreach (model.merge.delivered[i]) begin
      rx_packet p;
      p = model.merge.delivered[i];
      if (p.ptype != TYPE_VIDEO) continue;
      if (video < seen_video.size() && cut_label.exists(p.uid) && !p.err && !bad_uid.exists(p.uid)) begin
        int latency;
        int bound;
        latency = int'(seen_video[video].sop_cycle - p.first_cycle);
        bound = first_bytes_limit;
        if (pad_clear.exists(p.uid) && pad_clear[p.uid] + pad_to_egress - p.first_cycle > bound) begin
          bound = int'(pad_clear[p.uid] + pad_to_egress - p.first_cycle);
        end
        note($sformatf("%s: first word after %0d cycles, bound %0d", cut_label[p.uid], latency, bound));
        if (latency > bound) error($sformatf("%s: first word after %0d cycles, bound %0d", cut_label[p.uid], latency, bound));
        if (latency > worst) worst = latency;
        measured++;
      end
      video++;
    end
    if (measured != cut_label.size()) error($sformatf("latency behind cut packets: %0d of %0d packets measured", measured, cut_label.size()));
    note($sformatf("latency behind cut packets: %0d packets, worst %0d cycles", measured, worst));
    config_write(REG_GAP_LIMIT, saved_gap_limit);
    wait_image();
  endtask
