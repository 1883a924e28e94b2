// Reference model of dptun_rx

package dptun_ref;

  // register map
  localparam int REG_ID           = 'h000;
  localparam int REG_CTRL         = 'h004;
  localparam int REG_HOPID        = 'h008;
  localparam int REG_STREAM_EN    = 'h00C;
  localparam int REG_GAP_LIMIT    = 'h010;
  localparam int REG_SKEW_TIMEOUT = 'h014;
  localparam int REG_AUD_START    = 'h018;
  localparam int REG_DPLL_GAIN    = 'h01C;
  localparam int REG_FREQ_INIT    = 'h020;
  localparam int REG_CFG_STATUS   = 'h030;
  localparam int REG_BIST_CTRL    = 'h034;
  localparam int REG_BIST_STATUS  = 'h038;
  localparam int REG_BIST_RESULT  = 'h03C;
  localparam int REG_LANE         = 'h040;
  localparam int REG_LANE_OVERLEN = 'h070;
  localparam int REG_MERGE_LATE   = 'h074;
  localparam int REG_MERGE_SKIP   = 'h078;
  localparam int REG_SDP_ERR      = 'h07C;
  localparam int REG_AUD_ERR      = 'h080;
  localparam int REG_AUD_LEVEL    = 'h090;
  localparam int REG_AUD_FREQ     = 'h0A0;

  localparam bit [31:0] ID_VALUE = 32'h44545258;

  // sizes
  localparam int LANES         = 3;
  localparam int STREAMS       = 4;
  localparam int REORDER_DEPTH = 8;
  localparam int DESC_DEPTH    = REORDER_DEPTH + 24;
  localparam int LANE_WORDS    = 128;
  localparam int JITTER_FRAMES = 256;

  // packet types
  localparam int TYPE_VIDEO = 0;
  localparam int TYPE_SDP   = 1;
  localparam int TYPE_AUDIO = 2;
  localparam int TYPE_TS    = 3;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // one valid lane word as presented at the port
  typedef struct {
    longint   cycle;
    bit       sop;
    bit       eop;
    bit [31:0] data;
    int       uid;
    int       index;
  } lane_word_t;

  // Queue in a box. Verilator 5.046 loses pushes into an indexed array of queues, so every
  // per-lane or per-stream queue is one of these and is changed only through its methods.
  class list #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef list #(lane_word_t) word_list;

  // sequence arithmetic
  function automatic bit seq_earlier(bit [7:0] a, bit [7:0] b);
    bit [7:0] diff;
    diff = b - a;
    return diff >= 1 && diff <= 127;
  endfunction

  // A head at distance 128 or more from E is late. The interface leaves exactly 128 open, and the
  // merge takes it as late.
  function automatic bit is_late(bit [7:0] head, bit [7:0] expected);
    bit [7:0] distance;
    distance = head - expected;
    return distance >= 128;
  endfunction

  // transport header check
  function automatic bit [7:0] hec8(bit [23:0] bits);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic bit [3:0] sdp_parity(bit [7:0] hb0, bit [7:0] hb1, bit [7:0] hb2, bit [7:0] hb3);
    return {^hb3, ^hb2, ^hb1, ^hb0};
  endfunction

  function automatic bit length_legal(int ptype, int length);
    case (ptype)
      TYPE_VIDEO: return length >= 1 && length <= 252;
      TYPE_SDP:   return length == 16 || length == 24 || length == 32 || length == 40;
      TYPE_AUDIO: return length >= 36 && length <= 228 && (length - 4) % 32 == 0;
      default:    return length == 8;
    endcase
  endfunction

  function automatic int words_of(int bytes, int width);
    return (bytes + width - 1) / width;
  endfunction

  // deterministic random numbers, independent of $urandom
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // core configuration image
  class core_config;
    bit        rx_en;
    bit [7:0]  hop_id;
    bit [3:0]  stream_en;
    int        gap_limit;
    int        skew_timeout;
    int        start_level;
    int        kp_shift;
    int        ki_shift;
    int        kl_shift;
    bit [31:0] freq_init[STREAMS];

    function new();
      set_reset_values();
    endfunction

    function void set_reset_values();
      rx_en = 1;
      hop_id = 8'h00;
      stream_en = 4'hF;
      gap_limit = 16;
      skew_timeout = 256;
      start_level = 128;
      kp_shift = 4;
      ki_shift = 8;
      kl_shift = 12;
      foreach (freq_init[s]) freq_init[s] = 0;
    endfunction
  endclass

  // tunnel packet as offered on a lane
  class tunnel_packet;
    int        uid;
    int        lane;
    bit [7:0]  hop_id;
    bit [7:0]  length;
    bit [3:0]  pdf;
    bit [3:0]  transport_reserved;
    bit        hec_flip;
    bit [7:0]  seq;
    bit [1:0]  ptype;
    bit [1:0]  stream;
    bit [19:0] tunnel_reserved;
    bit [7:0]  payload[$];
    int        payload_words;
    bit        eop_on_last;
    int        gap_before[int];

    function new();
      pdf = 4'h1;
      transport_reserved = 0;
      hec_flip = 0;
      tunnel_reserved = 0;
      eop_on_last = 1;
    endfunction

    // size the word count to the declared length, with filler in the unused tail bytes
    function void finish();
      payload_words = words_of(length, 4);
      while (payload.size() < 4 * payload_words) begin
        payload.push_back(8'hA5);
      end
    endfunction

    function int total_words();
      return 2 + payload_words;
    endfunction

    function bit [31:0] word(int index);
      bit [31:0] value;
      bit [7:0]  hec;
      if (index == 0) begin
        value = {hop_id, length, pdf, transport_reserved, 8'h00};
        hec = hec8(value[31:8]);
        value[7:0] = hec_flip ? ~hec : hec;
        return value;
      end
      if (index == 1) begin
        return {seq, ptype, stream, tunnel_reserved};
      end
      value = 0;
      for (int b = 0; b < 4; b++) begin
        int position;
        position = 4 * (index - 2) + b;
        value[8*b +: 8] = position < payload.size() ? payload[position] : 8'hA5;
      end
      return value;
    endfunction
  endclass

  // packet accepted by a lane, as the model completes it
  class rx_packet;
    int        lane;
    int        uid;
    bit [7:0]  seq;
    int        ptype;
    int        stream;
    int        length;
    bit        err;
    bit [7:0]  bytes[$];
    longint    header_cycle;
    longint    first_cycle;
    longint    last_cycle;
    longint    free_cycle;
    int        words_in_window;
  endclass

  typedef list #(rx_packet) packet_list;

  // stored SDP
  class sdp_record;
    int       stream;
    bit [7:0] hb[4];
    bit [7:0] data[32];
    int       last_uid;
    int       uids[$];

    function bit [63:0] beat(int index);
      bit [63:0] value;
      value = 0;
      if (index == 0) begin
        value[31:0] = {hb[3], hb[2], hb[1], hb[0]};
        value[35:32] = sdp_parity(hb[0], hb[1], hb[2], hb[3]);
        return value;
      end
      for (int b = 0; b < 8; b++) begin
        value[8*b +: 8] = data[8*(index-1) + b];
      end
      return value;
    endfunction
  endclass

  // audio frame; an optional frame may be missing from the egress
  class audio_frame;
    int       stream;
    bit [7:0] bytes[32];
    int       uid;
    bit       optional;
    longint   cycle;

    function bit [63:0] pair(int index);
      bit [63:0] value;
      for (int b = 0; b < 8; b++) begin
        value[8*b +: 8] = bytes[8*index + b];
      end
      return value;
    endfunction
  endclass

  // stream packet as seen at the egress
  class observed_video;
    int           id;
    bit [127:0]   data[$];
    bit [15:0]    be[$];
    longint       sop_cycle;
    longint       eop_cycle;
  endclass

  // SDP as seen at the egress
  class observed_sdp;
    int        id;
    bit [63:0] beats[5];
    longint    cycle;
  endclass

  typedef list #(sdp_record) sdp_list;
  typedef list #(audio_frame) frame_list;

  // SDP being joined from fragments
  class sdp_assembly;
    bit       active;
    bit [7:0] hb[4];
    bit [7:0] data[$];
    int       uids[$];

    function void abandon();
      active = 0;
      data.delete();
      uids.delete();
    endfunction
  endclass

  // lane ingress rules
  class ingress_model;
    int lane;
    int hdr_err;
    int drop;
    int discard;
    int trunc;
    int overlen;
    int used_desc;
    int used_words;
    longint pad_done[$];
    bit count_space;
    longint space_until;
    rx_packet accepted[$];
    string problems[$];

    function new(int lane_number);
      lane = lane_number;
      space_until = NEVER;
    endfunction

    function void clear();
      hdr_err = 0;
      drop = 0;
      discard = 0;
      trunc = 0;
      overlen = 0;
      accepted.delete();
      problems.delete();
    endfunction

    // close a packet short at cycle now; its pad words are written one a cycle after earlier ones
    function void close_short(rx_packet packet, longint now, int words_received);
      longint start;
      int     pad_words;
      while (packet.bytes.size() < packet.length) begin
        packet.bytes.push_back(8'h00);
      end
      packet.err = 1;
      trunc++;
      pad_words = words_of(packet.length, 16) - words_received / 4;
      start = pad_done.size() > 0 && pad_done[$] > now ? pad_done[$] : now;
      pad_done.push_back(start + pad_words);
    endfunction

    // packets still waiting for their pad words at cycle now
    function int pads_waiting(longint now);
      int waiting;
      waiting = 0;
      foreach (pad_done[i]) begin
        if (pad_done[i] > now) waiting++;
      end
      return waiting;
    endfunction

    // walk the words presented in one phase
    function void run(lane_word_t words[$], core_config config_image, longint window_start, longint window_end);
      typedef enum {OUTSIDE, HEADER, PAYLOAD, EXTRA, DROPPING} state_t;
      state_t    state;
      bit [31:0] transport;
      longint    previous_cycle;
      rx_packet  current;
      int        need_words;
      int        got_words;
      bit        extra_counted;
      longint    sop_cycle;
      int        limit;

      clear();
      pad_done.delete();
      state = OUTSIDE;
      previous_cycle = -1;
      current = null;
      got_words = 0;
      limit = config_image.gap_limit;

      foreach (words[i]) begin
        lane_word_t w;
        longint gap;
        w = words[i];
        gap = previous_cycle < 0 ? 0 : w.cycle - previous_cycle - 1;

        // close on a valid gap
        if (state == PAYLOAD && gap > 0) begin
          if (gap > limit) begin
            if (gap <= 2 * limit + 4) begin
              problems.push_back($sformatf("lane %0d gap of %0d cycles at cycle %0d is too close to GAP_LIMIT %0d", lane, gap, w.cycle, limit));
            end
            close_short(current, previous_cycle + limit + 1, got_words);
            state = OUTSIDE;
          end else if (2 * gap > limit) begin
            problems.push_back($sformatf("lane %0d gap of %0d cycles at cycle %0d is too close to GAP_LIMIT %0d", lane, gap, w.cycle, limit));
          end
        end
        if ((state == HEADER || ((state == DROPPING || state == EXTRA) && !w.sop)) && 2 * gap > limit) begin
          problems.push_back($sformatf("lane %0d gap of %0d cycles at cycle %0d inside a header, a dropped packet or extra words",
                                       lane, gap, w.cycle));
        end
        previous_cycle = w.cycle;

        // closed lanes discard every word
        if (!config_image.rx_en) begin
          discard++;
          continue;
        end

        if (w.sop) begin
          if (state == PAYLOAD) begin
            close_short(current, w.cycle, got_words);
          end
          if (state == HEADER) begin
            problems.push_back($sformatf("lane %0d sop at cycle %0d right after a sop", lane, w.cycle));
          end
          if (w.eop) begin
            problems.push_back($sformatf("lane %0d single-word packet at cycle %0d", lane, w.cycle));
          end
          transport = w.data;
          sop_cycle = w.cycle;
          state = HEADER;
          continue;
        end

        case (state)
          OUTSIDE: begin
            discard++;
          end

          HEADER: begin
            bit [7:0] hop;
            int       length;
            bit       good;
            bit [1:0] ptype;
            bit [1:0] stream;
            bit       pad_blocked;
            pad_blocked = 0;
            hop = transport[31:24];
            length = transport[23:16];
            ptype = w.data[23:22];
            stream = w.data[21:20];
            good = 1;
            good &= transport[7:0] == hec8(transport[31:8]);
            good &= hop == config_image.hop_id;
            good &= transport[15:12] == 4'h1;
            good &= transport[11:8] == 4'h0;
            good &= w.data[19:0] == 0;
            good &= config_image.stream_en[stream];
            good &= length_legal(ptype, length);
            if (good) begin
              pad_blocked = pads_waiting(w.cycle) >= 2;
              if ((pads_waiting(w.cycle - 6) >= 2) != (pads_waiting(w.cycle + 6) >= 2)) begin
                problems.push_back($sformatf("lane %0d packet at cycle %0d meets pad writes that are about to end", lane, w.cycle));
              end
            end
            if (!good) begin
              hdr_err++;
              state = w.eop ? OUTSIDE : DROPPING;
            end else if (pad_blocked || (count_space && w.cycle < space_until
                         && (used_desc + 1 > DESC_DEPTH || used_words + words_of(length, 16) > LANE_WORDS))) begin
              drop++;
              state = w.eop ? OUTSIDE : DROPPING;
            end else begin
              current = new();
              current.lane = lane;
              current.uid = w.uid;
              current.seq = w.data[31:24];
              current.ptype = ptype;
              current.stream = stream;
              current.length = length;
              current.err = 0;
              current.header_cycle = w.cycle;
              current.first_cycle = w.cycle;
              current.last_cycle = w.cycle;
              current.free_cycle = NEVER;
              current.words_in_window = 0;
              if (sop_cycle >= window_start && sop_cycle <= window_end) current.words_in_window++;
              if (w.cycle >= window_start && w.cycle <= window_end) current.words_in_window++;
              if (count_space && w.cycle < space_until) begin
                used_desc++;
                used_words += words_of(length, 16);
              end
              accepted.push_back(current);
              need_words = words_of(length, 4);
              got_words = 0;
              extra_counted = 0;
              state = PAYLOAD;
              if (w.eop) begin
                close_short(current, w.cycle, 0);
                state = OUTSIDE;
              end
            end
          end

          PAYLOAD: begin
            for (int b = 0; b < 4; b++) begin
              if (current.bytes.size() < current.length) begin
                current.bytes.push_back(w.data[8*b +: 8]);
              end
            end
            got_words++;
            current.last_cycle = w.cycle;
            if (w.cycle >= window_start && w.cycle <= window_end) current.words_in_window++;
            if (got_words == (need_words < 4 ? need_words : 4)) begin
              current.first_cycle = w.cycle;
            end
            if (got_words == need_words) begin
              state = w.eop ? OUTSIDE : EXTRA;
            end else if (w.eop) begin
              close_short(current, w.cycle, got_words);
              state = OUTSIDE;
            end
          end

          EXTRA: begin
            if (!extra_counted) begin
              overlen++;
              extra_counted = 1;
            end
            state = w.eop ? OUTSIDE : EXTRA;
          end

          DROPPING: begin
            state = w.eop ? OUTSIDE : DROPPING;
          end
        endcase
      end

      // a packet left open times out
      if (state == PAYLOAD) begin
        close_short(current, previous_cycle + limit + 1, got_words);
      end
      if (state == HEADER) begin
        problems.push_back($sformatf("lane %0d phase ends inside a header", lane));
      end
    endfunction
  endclass

  // reorder merge rules
  class merge_model;
    bit       startup;
    bit [7:0] expected;
    int       late;
    int       skip;
    int       margin;
    longint   free_cycle;
    longint   progress_cycle;
    bit       space_checked;
    rx_packet delivered[$];
    string    problems[$];

    function new();
      margin = 48;
      space_checked = 1;
      reset();
    endfunction

    function void reset();
      startup = 1;
      expected = 0;
      free_cycle = 0;
      progress_cycle = 0;
    endfunction

    function void clear();
      late = 0;
      skip = 0;
      delivered.delete();
      problems.delete();
    endfunction

    // the earliest of a set of numbers under the half-space window
    function automatic bit [7:0] earliest(bit [7:0] numbers[$]);
      bit [7:0] best;
      best = numbers[0];
      foreach (numbers[i]) begin
        if (seq_earlier(numbers[i], best)) best = numbers[i];
      end
      return best;
    endfunction

    function void deliver(rx_packet packet);
      longint start;
      longint finish;
      start = packet.header_cycle > free_cycle ? packet.header_cycle : free_cycle;
      finish = start + words_of(packet.length, 16);
      if (finish < packet.last_cycle + 2) finish = packet.last_cycle + 2;
      free_cycle = finish;
      progress_cycle = finish;
      packet.free_cycle = finish;
      delivered.push_back(packet);
      expected = packet.seq + 1;
    endfunction

    // a late head is freed once all its words, pad words included, are written
    function longint late_free(rx_packet packet, int gap_limit);
      longint done;
      done = packet.last_cycle + 2;
      if (packet.err) done += gap_limit + words_of(packet.length, 16);
      return done > packet.header_cycle ? done : packet.header_cycle;
    endfunction

    function void run(packet_list lanes[LANES], int timeout, int gap_limit, longint phase_start);
      int index[LANES];
      clear();
      foreach (index[l]) index[l] = 0;
      if (free_cycle < phase_start) free_cycle = phase_start;

      forever begin
        bit       any;
        bit       all;
        longint   first_arrival;
        longint   last_arrival;
        longint   arrive_expected;
        longint   arrive_other;
        longint   arrive_late;
        longint   free_late;
        int       late_lane;
        int       expected_lane;

        any = 0;
        all = 1;
        first_arrival = NEVER;
        last_arrival = 0;
        for (int l = 0; l < LANES; l++) begin
          if (index[l] < lanes[l].size()) begin
            longint a;
            a = lanes[l].items[index[l]].header_cycle;
            any = 1;
            if (a < first_arrival) first_arrival = a;
            if (a > last_arrival) last_arrival = a;
          end else begin
            all = 0;
          end
        end
        if (!any) break;

        // start-up: every lane holds a head, or the timeout since the first
        if (startup) begin
          longint   decide;
          bit [7:0] held[$];
          decide = first_arrival + timeout + 1;
          if (all && last_arrival < decide) decide = last_arrival;
          for (int l = 0; l < LANES; l++) begin
            if (index[l] < lanes[l].size() && lanes[l].items[index[l]].header_cycle <= decide) begin
              held.push_back(lanes[l].items[index[l]].seq);
            end
          end
          expected = earliest(held);
          for (int l = 0; l < LANES; l++) begin
            if (index[l] < lanes[l].size()) begin
              longint a;
              a = lanes[l].items[index[l]].header_cycle;
              if (a > decide && a <= decide + margin && seq_earlier(lanes[l].items[index[l]].seq, expected)) begin
                problems.push_back($sformatf("start-up decision at cycle %0d is too close to the arrival of seq %0d", decide, lanes[l].items[index[l]].seq));
              end
            end
          end
          startup = 0;
          if (free_cycle < decide) free_cycle = decide;
          progress_cycle = free_cycle;
          continue;
        end

        // classify the heads against E
        arrive_expected = NEVER;
        arrive_other = NEVER;
        arrive_late = NEVER;
        free_late = NEVER;
        late_lane = -1;
        expected_lane = -1;
        for (int l = 0; l < LANES; l++) begin
          if (index[l] < lanes[l].size()) begin
            rx_packet head;
            head = lanes[l].items[index[l]];
            if (head.seq == expected) begin
              if (head.header_cycle < arrive_expected) begin
                arrive_expected = head.header_cycle;
                expected_lane = l;
              end
            end else if (is_late(head.seq, expected)) begin
              if (head.header_cycle < arrive_late) arrive_late = head.header_cycle;
              if (late_free(head, gap_limit) < free_late) begin
                free_late = late_free(head, gap_limit);
                late_lane = l;
              end
            end else begin
              if (head.header_cycle < arrive_other) arrive_other = head.header_cycle;
            end
          end
        end

        // the expected number, held now
        if (arrive_expected <= free_cycle) begin
          deliver(lanes[expected_lane].items[index[expected_lane]]);
          index[expected_lane]++;
          continue;
        end

        // free a late head once written, which counts as progress
        if (free_late <= free_cycle) begin
          rx_packet head;
          head = lanes[late_lane].items[index[late_lane]];
          head.free_cycle = free_cycle;
          late++;
          index[late_lane]++;
          progress_cycle = free_cycle;
          continue;
        end

        // otherwise the next event: E arrives, a late head is freed, or E jumps
        begin
          longint timeout_early;
          longint timeout_late;
          longint jump_early;
          longint jump_late;
          // a head has waited SKEW_TIMEOUT + 1 cycles, counted from its arrival or from the last progress
          timeout_early = arrive_other + timeout + 1;
          timeout_late = (arrive_other > progress_cycle ? arrive_other : progress_cycle) + timeout + 1;
          jump_early = timeout_early;
          jump_late = timeout_late;
          if (all && last_arrival < jump_early) jump_early = last_arrival;
          if (all && last_arrival < jump_late) jump_late = last_arrival;
          if (jump_early < arrive_other) jump_early = arrive_other;
          if (jump_late < arrive_other) jump_late = arrive_other;
          if (jump_early < free_cycle) jump_early = free_cycle;
          if (jump_late < free_cycle) jump_late = free_cycle;

          // no jump can come before E: wait for E, freeing any late head on the way
          if (arrive_expected <= jump_early) begin
            bit by_timer;
            by_timer = !(all && last_arrival <= timeout_early);
            if (by_timer && arrive_other < arrive_expected && timeout_early < arrive_expected + margin) begin
              problems.push_back($sformatf("seq %0d arrives at cycle %0d after a later number at %0d, too close to the skew timeout at %0d",
                                           expected, arrive_expected, arrive_other, timeout_early));
            end
            free_cycle = arrive_expected < free_late ? arrive_expected : free_late;
            continue;
          end

          // no jump while a head is late
          if (free_late != NEVER && arrive_late <= jump_late + margin) begin
            if (arrive_late + 4 > jump_early) begin
              problems.push_back($sformatf("late head at cycle %0d is too close to a jump at %0d..%0d", arrive_late, jump_early, jump_late));
            end
            free_cycle = free_late;
            continue;
          end

          // jump to the nearest number held above E
          begin
            bit [7:0] held[$];
            bit [7:0] target;
            for (int l = 0; l < LANES; l++) begin
              if (index[l] < lanes[l].size() && lanes[l].items[index[l]].header_cycle <= jump_early
                  && !is_late(lanes[l].items[index[l]].seq, expected)) begin
                held.push_back(lanes[l].items[index[l]].seq);
              end
            end
            target = earliest(held);
            for (int l = 0; l < LANES; l++) begin
              if (index[l] < lanes[l].size()) begin
                longint a;
                a = lanes[l].items[index[l]].header_cycle;
                if (a > jump_early && a <= jump_late + margin && seq_earlier(lanes[l].items[index[l]].seq, target)) begin
                  problems.push_back($sformatf("jump near cycle %0d is too close to the arrival of seq %0d", jump_early, lanes[l].items[index[l]].seq));
                end
              end
            end
            if (arrive_expected != NEVER && arrive_expected <= jump_late + margin) begin
              problems.push_back($sformatf("seq %0d arrives at cycle %0d, too close to a jump at %0d..%0d", expected, arrive_expected, jump_early, jump_late));
            end
            skip += int'(8'(target - expected));
            expected = target;
            free_cycle = jump_early;
            progress_cycle = free_cycle;
          end
        end
      end
      if (space_checked) check_space(lanes);
    endfunction

    // at the model's own pace, a lane must stay well inside its descriptors and memory
    function void check_space(packet_list lanes[LANES]);
      for (int l = 0; l < LANES; l++) begin
        packet_list list_of_lane;
        int         peak_desc;
        int         peak_words;
        list_of_lane = lanes[l];
        peak_desc = 0;
        peak_words = 0;
        foreach (list_of_lane.items[i]) begin
          int     desc;
          int     words;
          longint now;
          now = list_of_lane.items[i].header_cycle;
          desc = 0;
          words = 0;
          for (int k = 0; k <= i; k++) begin
            if (list_of_lane.items[k].free_cycle > now) begin
              desc++;
              words += words_of(list_of_lane.items[k].length, 16);
            end
          end
          if (desc > peak_desc) peak_desc = desc;
          if (words > peak_words) peak_words = words;
        end
        if (peak_desc > DESC_DEPTH - 8 || peak_words > LANE_WORDS - 16) begin
          problems.push_back($sformatf("lane %0d holds up to %0d descriptors and %0d words, too close to its space", l,
                                       peak_desc, peak_words));
        end
      end
    endfunction
  endclass

  // strip, SDP reassembly and audio rules
  class egress_model;
    rx_packet    video[$];
    sdp_list     sdp[STREAMS];
    frame_list   frames[STREAMS];
    sdp_assembly assembly[STREAMS];
    int          parity_err;
    int          frag_err;
    int          overflow[STREAMS];
    bit          unpaced[STREAMS];
    int          level[STREAMS];
    int          timestamps[STREAMS];

    function new();
      foreach (sdp[s]) begin
        sdp[s] = new();
        frames[s] = new();
        assembly[s] = new();
      end
      reset();
    endfunction

    function void reset();
      foreach (assembly[s]) begin
        assembly[s].abandon();
        level[s] = 0;
        unpaced[s] = 0;
      end
    endfunction

    function void clear();
      video.delete();
      parity_err = 0;
      frag_err = 0;
      foreach (overflow[s]) begin
        overflow[s] = 0;
        sdp[s].clear();
        frames[s].clear();
        timestamps[s] = 0;
      end
    endfunction

    function void take_sdp(rx_packet packet);
      sdp_assembly partial;
      bit [7:0]    hb[4];
      bit [7:0]    pb;
      bit [7:0]    frag;
      int          offset;
      bit          last;
      partial = assembly[packet.stream];
      for (int i = 0; i < 4; i++) hb[i] = packet.bytes[i];
      pb = packet.bytes[4];
      frag = packet.bytes[5];
      offset = 8 * frag[1:0];
      last = frag[7];

      if (packet.err) begin
        frag_err++;
        partial.abandon();
        return;
      end
      if (pb != {4'h0, sdp_parity(hb[0], hb[1], hb[2], hb[3])}) begin
        parity_err++;
        partial.abandon();
        return;
      end
      if (offset == 0) begin
        if (partial.active) begin
          frag_err++;
        end
        partial.abandon();
        partial.active = 1;
        for (int i = 0; i < 4; i++) partial.hb[i] = hb[i];
      end else if (!partial.active || offset != partial.data.size()) begin
        frag_err++;
        partial.abandon();
        return;
      end
      for (int i = 8; i < packet.length; i++) begin
        partial.data.push_back(packet.bytes[i]);
      end
      partial.uids.push_back(packet.uid);
      if (partial.data.size() > 32 || (partial.data.size() == 32) != last) begin
        frag_err++;
        partial.abandon();
        return;
      end
      if (last) begin
        sdp_record record;
        record = new();
        record.stream = packet.stream;
        for (int i = 0; i < 4; i++) record.hb[i] = partial.hb[i];
        for (int i = 0; i < 32; i++) record.data[i] = partial.data[i];
        record.uids = partial.uids;
        record.last_uid = packet.uid;
        sdp[packet.stream].push(record);
        partial.abandon();
      end
    endfunction

    function void take_audio(rx_packet packet);
      int s;
      int count;
      s = packet.stream;
      count = (packet.length - 4) / 32;
      if (packet.bytes[0] != count || packet.bytes[1] != 0 || packet.bytes[2] != 0 || packet.bytes[3] != 0) begin
        return;
      end

      // Frames that leave before the error reaches them are written, so a truncated packet
      // gives some leading frames, never its last one.
      if (packet.err) count--;
      for (int f = 0; f < count; f++) begin
        if (unpaced[s] && level[s] >= JITTER_FRAMES) begin
          overflow[s]++;
        end else begin
          audio_frame frame;
          frame = new();
          frame.stream = s;
          frame.uid = packet.uid;
          frame.optional = packet.err;
          for (int b = 0; b < 32; b++) frame.bytes[b] = packet.bytes[4 + 32*f + b];
          frames[s].push(frame);
          if (unpaced[s] && !packet.err) level[s]++;
        end
      end
    endfunction

    function void run(rx_packet delivered[$]);
      clear();
      foreach (delivered[i]) begin
        case (delivered[i].ptype)
          TYPE_VIDEO: video.push_back(delivered[i]);
          TYPE_SDP:   take_sdp(delivered[i]);
          TYPE_AUDIO: take_audio(delivered[i]);
          default:    timestamps[delivered[i].stream]++;
        endcase
      end
    endfunction
  endclass

  // whole block, one phase at a time
  class dptun_model;
    core_config   config_image;
    ingress_model ingress[LANES];
    merge_model   merge;
    egress_model  egress;
    string        problems[$];

    function new();
      config_image = new();
      foreach (ingress[l]) ingress[l] = new(l);
      merge = new();
      egress = new();
    endfunction

    function void reset_core();
      merge.reset();
      egress.reset();
      foreach (ingress[l]) begin
        ingress[l].used_desc = 0;
        ingress[l].used_words = 0;
      end
    endfunction

    function void set_count_space(bit on);
      merge.space_checked = !on;
      foreach (ingress[l]) begin
        ingress[l].count_space = on;
        ingress[l].space_until = NEVER;
        ingress[l].used_desc = 0;
        ingress[l].used_words = 0;
      end
    endfunction

    function void run(word_list logs[LANES], longint phase_start, longint window_start, longint window_end);
      packet_list accepted[LANES];
      problems.delete();
      foreach (ingress[l]) begin
        ingress_model lane;
        word_list     words;
        packet_list   packets;
        lane = ingress[l];
        words = logs[l];
        lane.run(words.items, config_image, window_start, window_end);
        packets = new();
        packets.items = lane.accepted;
        accepted[l] = packets;
        foreach (lane.problems[i]) problems.push_back(lane.problems[i]);
      end
      merge.run(accepted, config_image.skew_timeout, config_image.gap_limit, phase_start);
      foreach (merge.problems[i]) problems.push_back(merge.problems[i]);
      egress.run(merge.delivered);
    endfunction
  endclass

endpackage
