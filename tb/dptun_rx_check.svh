// Phases, scoreboards and counter checks

  dptun_model model;

  string      phase_name;
  longint     phase_start_cycle;
  counters_t  phase_counters;
  longint     window_start;
  longint     window_end;
  int         phase_count;
  int         phase_first_uid;

  // phase options
  int         sdp_full_slack;
  int         underflow_expected[STREAMS];

  // audio is compared over the whole run, since pacing crosses phases
  frame_list  audio_expected[STREAMS];
  int         audio_compared[STREAMS];
  int         audio_matched[STREAMS];

  // packets found damaged or missing, by uid
  bit         bad_uid[int];

  function void core_model_reset();
    if (model != null) model.reset_core();
    for (int s = 0; s < STREAMS; s++) begin
      audio_expected[s].clear();
      seen_frames[s].clear();
      audio_compared[s] = 0;
      audio_matched[s] = 0;
    end
  endfunction

  task phase_begin(string name);
    phase_name = name;
    phase_count++;
    note($sformatf("phase %s", name));
    read_counters(phase_counters);
    for (int l = 0; l < LANES; l++) lane_log[l].clear();
    seen_video.delete();
    for (int s = 0; s < STREAMS; s++) seen_sdp[s].clear();
    phase_start_cycle = core_cycle;
    phase_first_uid = next_uid;
    window_start = NEVER;
    window_end = NEVER;
    sdp_full_slack = 0;
    foreach (underflow_expected[s]) underflow_expected[s] = -1;
  endtask

  // wait until the lanes have drained and the egress has been quiet for a while
  task wait_quiet(int quiet = 0, int limit = 60000);
    longint start;
    longint last;
    if (quiet <= 0) quiet = model.config_image.skew_timeout + 200;
    start = core_cycle;
    wait_lanes_empty(limit);
    forever begin
      @(posedge clk_core);
      last = last_egress_cycle;
      for (int l = 0; l < LANES; l++) begin
        if (lane_log[l].size() > 0 && lane_log[l].items[$].cycle > last) last = lane_log[l].items[$].cycle;
      end
      if (core_cycle - last > quiet) break;
      if (core_cycle - start > limit) begin
        error($sformatf("phase %s: egress never went quiet", phase_name));
        break;
      end
    end
  endtask

  function bit [15:0] last_word_be(int length);
    int bytes;
    bytes = length % 16 == 0 ? 16 : length % 16;
    return 16'((32'h1 << bytes) - 1);
  endfunction

  function counters_t zero_counters();
    counters_t counters;
    for (int l = 0; l < LANES; l++) begin
      counters.hdr_err[l] = 0;
      counters.drop[l] = 0;
      counters.discard[l] = 0;
      counters.trunc[l] = 0;
      counters.overlen[l] = 0;
    end
    counters.late = 0;
    counters.skip = 0;
    counters.parity = 0;
    counters.frag = 0;
    counters.full = 0;
    for (int s = 0; s < STREAMS; s++) begin
      counters.underflow[s] = 0;
      counters.overflow[s] = 0;
    end
    return counters;
  endfunction

  // with prefix set, the observed list may stop short of the expected one
  function int compare_video(rx_packet expected[$], observed_video observed[$], bit prefix = 0);
    int mismatches;
    mismatches = 0;
    if (prefix ? observed.size() > expected.size() : expected.size() != observed.size()) begin
      error($sformatf("phase %s: %0d video packets seen, %0d expected", phase_name, observed.size(), expected.size()));
      mismatches++;
    end
    for (int i = 0; i < expected.size() && i < observed.size(); i++) begin
      rx_packet      e;
      observed_video o;
      int            words;
      string         where;
      bit            bad;
      e = expected[i];
      o = observed[i];
      words = words_of(e.length, 16);
      where = $sformatf("phase %s video %0d (lane %0d seq %0d stream %0d length %0d uid %0d)", phase_name, i,
                        e.lane, e.seq, e.stream, e.length, e.uid);
      bad = 0;
      if (o.id != e.stream) begin
        error($sformatf("%s: strm_id %0d", where, o.id));
        bad = 1;
      end
      if (o.data.size() != words) begin
        error($sformatf("%s: %0d words seen, %0d expected", where, o.data.size(), words));
        bad = 1;
      end
      for (int w = 0; w < words && w < o.data.size() && !bad; w++) begin
        bit [15:0] be;
        be = w == words - 1 ? last_word_be(e.length) : 16'hFFFF;
        if (o.be[w] != be) begin
          error($sformatf("%s: word %0d strm_be %h, %h expected", where, w, o.be[w], be));
          bad = 1;
        end
        for (int b = 0; b < 16 && !bad; b++) begin
          if (16 * w + b < e.length && o.data[w][8*b +: 8] != e.bytes[16 * w + b]) begin
            error($sformatf("%s: word %0d byte %0d is %h, %h expected", where, w, b, o.data[w][8*b +: 8], e.bytes[16 * w + b]));
            bad = 1;
          end
        end
      end
      if (bad) bad_uid[e.uid] = 1;
      mismatches += bad;
    end
    if (!prefix) begin
      for (int i = observed.size(); i < expected.size(); i++) bad_uid[expected[i].uid] = 1;
    end
    if (mismatches > 0) show_video_alignment(expected, observed);
    return mismatches;
  endfunction

  // list expected and seen packets side by side around the first mismatch
  function void show_video_alignment(rx_packet expected[$], observed_video observed[$]);
    int first;
    first = -1;
    for (int i = 0; i < expected.size() && i < observed.size() && first < 0; i++) begin
      if (observed[i].id != expected[i].stream || observed[i].data.size() != words_of(expected[i].length, 16)
          || observed[i].be[$] != last_word_be(expected[i].length)) first = i;
    end
    if (first < 0) first = expected.size() < observed.size() ? expected.size() : observed.size();
    for (int i = (first > 3 ? first - 3 : 0); i < first + 6; i++) begin
      string left;
      string right;
      left = i < expected.size() ? $sformatf("seq %0d lane %0d stream %0d length %0d", expected[i].seq, expected[i].lane,
                                              expected[i].stream, expected[i].length) : "-";
      right = i < observed.size() ? $sformatf("stream %0d length %0d", observed[i].id,
                                               16 * (observed[i].data.size() - 1) + popcount16(observed[i].be[$])) : "-";
      $display("  video %0d: expected %s, seen %s", i, left, right);
    end
  endfunction

  function int compare_sdp(int s, sdp_record expected[$], observed_sdp observed[$], int allow_missing);
    int mismatches;
    mismatches = 0;
    if (observed.size() > expected.size() || observed.size() + allow_missing < expected.size()) begin
      error($sformatf("phase %s: stream %0d, %0d SDPs seen, %0d expected", phase_name, s, observed.size(), expected.size()));
      mismatches++;
    end
    for (int i = 0; i < expected.size() && i < observed.size(); i++) begin
      for (int b = 0; b < 5; b++) begin
        if (observed[i].beats[b] != expected[i].beat(b)) begin
          error($sformatf("phase %s: stream %0d SDP %0d (last uid %0d) beat %0d is %h, %h expected", phase_name, s, i,
                          expected[i].last_uid, b, observed[i].beats[b], expected[i].beat(b)));
          mismatches++;
          foreach (expected[i].uids[k]) bad_uid[expected[i].uids[k]] = 1;
          break;
        end
      end
    end
    for (int i = observed.size(); i < expected.size(); i++) begin
      foreach (expected[i].uids[k]) bad_uid[expected[i].uids[k]] = 1;
    end
    return mismatches;
  endfunction

  // compare the audio frames seen so far with those expected so far; an optional frame that is
  // not the next one seen is taken as dropped
  function void compare_audio();
    for (int s = 0; s < STREAMS; s++) begin
      while (audio_compared[s] < seen_frames[s].size()) begin
        audio_frame seen;
        audio_frame due;
        bit         same;
        seen = seen_frames[s].items[audio_compared[s]];
        if (audio_matched[s] >= audio_expected[s].size()) begin
          error($sformatf("audio %0d: frame %0d seen, only %0d expected", s, audio_compared[s], audio_expected[s].size()));
          audio_compared[s] = seen_frames[s].size();
          break;
        end
        due = audio_expected[s].items[audio_matched[s]];
        same = 1;
        for (int b = 0; b < 32; b++) if (seen.bytes[b] != due.bytes[b]) same = 0;
        if (!same && due.optional) begin
          audio_matched[s]++;
          continue;
        end
        if (!same) begin
          for (int b = 0; b < 32; b++) begin
            if (seen.bytes[b] != due.bytes[b]) begin
              error($sformatf("audio %0d frame %0d (uid %0d) byte %0d is %h, %h expected", s, audio_compared[s], due.uid, b,
                              seen.bytes[b], due.bytes[b]));
              bad_uid[due.uid] = 1;
              break;
            end
          end
        end
        audio_compared[s]++;
        audio_matched[s]++;
      end
    end
  endfunction

  // expected frames still due on a stream, leaving out optional ones
  function int audio_due(int s);
    int due;
    due = 0;
    for (int i = audio_matched[s]; i < audio_expected[s].size(); i++) begin
      if (!audio_expected[s].items[i].optional) due++;
    end
    return due;
  endfunction

  function void check_count(string what, int seen, int expected, int width);
    int mask;
    mask = (1 << width) - 1;
    if ((seen & mask) != (expected & mask)) begin
      error($sformatf("phase %s: %s counted %0d, %0d expected", phase_name, what, seen & mask, expected & mask));
    end
  endfunction

  task check_counters();
    counters_t now;
    int        full_seen;
    int        missing;
    read_counters(now);
    for (int l = 0; l < LANES; l++) begin
      check_count($sformatf("LANE%0d_HDR_ERR", l), now.hdr_err[l] - phase_counters.hdr_err[l], model.ingress[l].hdr_err, 16);
      check_count($sformatf("LANE%0d_DROP", l), now.drop[l] - phase_counters.drop[l], model.ingress[l].drop, 16);
      check_count($sformatf("LANE%0d_DISCARD", l), now.discard[l] - phase_counters.discard[l],
                  model.ingress[l].discard, 16);
      check_count($sformatf("LANE%0d_TRUNC", l), now.trunc[l] - phase_counters.trunc[l], model.ingress[l].trunc, 16);
      check_count($sformatf("LANE_OVERLEN lane %0d", l), now.overlen[l] - phase_counters.overlen[l], model.ingress[l].overlen, 8);
    end
    check_count("MERGE_LATE", now.late - phase_counters.late, model.merge.late, 16);
    check_count("MERGE_SKIP", now.skip - phase_counters.skip, model.merge.skip, 16);
    check_count("SDP_ERR parity", now.parity - phase_counters.parity, model.egress.parity_err, 8);
    check_count("SDP_ERR fragment", now.frag - phase_counters.frag, model.egress.frag_err, 8);
    full_seen = (now.full - phase_counters.full) & 8'hFF;
    missing = 0;
    for (int s = 0; s < STREAMS; s++) missing += model.egress.sdp[s].size() - seen_sdp[s].size();
    if (sdp_full_slack == 0) begin
      check_count("SDP_ERR full", full_seen, 0, 8);
    end else if (full_seen != missing) begin
      error($sformatf("phase %s: SDP_ERR full counted %0d, %0d SDPs missing", phase_name, full_seen, missing));
    end
    for (int s = 0; s < STREAMS; s++) begin
      check_count($sformatf("AUD%0d_ERR overflow", s), now.overflow[s] - phase_counters.overflow[s], model.egress.overflow[s], 8);
      if (underflow_expected[s] >= 0) begin
        check_count($sformatf("AUD%0d_ERR underflow", s), now.underflow[s] - phase_counters.underflow[s], underflow_expected[s], 8);
      end
    end
    phase_counters = now;
  endtask

  // settle, run the model over the phase, compare everything
  task phase_end(int quiet = 0);
    int video_bad;
    int sdp_bad;
    int sdp_expected;
    int sdp_seen;
    wait_quiet(quiet);
    hclk_cycles(80);
    model.run(lane_log, phase_start_cycle, window_start, window_end);
    // list each lane's headers of the phase on request (+show_lanes), to read a failure
    if ($test$plusargs("show_lanes")) begin
      for (int l = 0; l < LANES; l++) begin
        string line;
        line = $sformatf("lane %0d:", l);
        foreach (lane_log[l].items[i]) if (lane_log[l].items[i].index == 1) line = {line, $sformatf(" %0d@%0d", lane_log[l].items[i].data[31:24], lane_log[l].items[i].cycle)};
        $display("%s", line);
      end
    end
    foreach (model.problems[i]) begin
      error($sformatf("phase %s: stimulus is ambiguous: %s", phase_name, model.problems[i]));
    end
    video_bad = compare_video(model.egress.video, seen_video);
    sdp_bad = 0;
    sdp_expected = 0;
    sdp_seen = 0;
    for (int s = 0; s < STREAMS; s++) begin
      sdp_bad += compare_sdp(s, model.egress.sdp[s].items, seen_sdp[s].items, sdp_full_slack);
      sdp_expected += model.egress.sdp[s].size();
      sdp_seen += seen_sdp[s].size();
      foreach (model.egress.frames[s].items[i]) audio_expected[s].push(model.egress.frames[s].items[i]);
    end
    compare_audio();
    check_counters();
    note($sformatf("phase %s: %0d lane words, %0d of %0d video packets (%0d bad), %0d of %0d SDPs (%0d bad), late %0d, skip %0d",
                   phase_name, lane_log[0].size() + lane_log[1].size() + lane_log[2].size(), seen_video.size(),
                   model.egress.video.size(), video_bad, sdp_seen, sdp_expected, sdp_bad, model.merge.late, model.merge.skip));
    note($sformatf("phase %s: model counts header errors %0d, drops %0d, discards %0d, truncations %0d, overlength %0d, parity %0d, fragment %0d",
                   phase_name, lane_sum(0), lane_sum(1), lane_sum(2), lane_sum(3), lane_sum(4), model.egress.parity_err,
                   model.egress.frag_err));
    model.set_count_space(0);
  endtask

  // one lane counter of the model, summed over the lanes
  function int lane_sum(int kind);
    int total;
    total = 0;
    foreach (model.ingress[l]) begin
      ingress_model lane;
      lane = model.ingress[l];
      case (kind)
        0:       total += lane.hdr_err;
        1:       total += lane.drop;
        2:       total += lane.discard;
        3:       total += lane.trunc;
        default: total += lane.overlen;
      endcase
    end
    return total;
  endfunction

  // audio at the end of the run: every frame seen in order, and as many as were due
  int audio_drain_required[STREAMS];

  task check_audio_end();
    compare_audio();
    for (int s = 0; s < STREAMS; s++) begin
      if (audio_drain_required[s] >= 0 && audio_due(s) > audio_drain_required[s]) begin
        error($sformatf("audio %0d: %0d frames seen, %0d more expected", s, seen_frames[s].size(), audio_due(s)));
      end
      for (int i = audio_matched[s]; i < audio_expected[s].size(); i++) begin
        if (!audio_expected[s].items[i].optional) bad_uid[audio_expected[s].items[i].uid] = 1;
      end
    end
  endtask
