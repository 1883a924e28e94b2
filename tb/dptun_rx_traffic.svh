// Tunnel packet builders and lane scheduling

  int           next_uid;
  bit [7:0]     next_seq;
  tunnel_packet sent[$];
  longint       last_seq_cycle;
  int           lane_skew[LANES];
  int           inner_gap_max;
  int           inner_gap_percent;
  bit [7:0]     traffic_hop;

  function void init_traffic();
    next_uid = 1;
    next_seq = 8'(random.range(0, 255));
    sent.delete();
    last_seq_cycle = 0;
    foreach (lane_skew[l]) lane_skew[l] = 0;
    inner_gap_max = 0;
    inner_gap_percent = 0;
    traffic_hop = 8'h00;
  endfunction

  function tunnel_packet new_packet(int ptype, int stream, int length);
    tunnel_packet p;
    p = new();
    p.uid = next_uid++;
    p.hop_id = traffic_hop;
    p.length = 8'(length);
    p.ptype = 2'(ptype);
    p.stream = 2'(stream);
    return p;
  endfunction

  // random valid gaps inside a packet, short of GAP_LIMIT / 2
  function void add_inner_gaps(tunnel_packet p);
    if (inner_gap_max <= 0) return;
    for (int i = 1; i < p.total_words(); i++) begin
      if (random.chance(inner_gap_percent)) p.gap_before[i] = random.range(1, inner_gap_max);
    end
  endfunction

  function tunnel_packet video_packet(int stream, int length);
    tunnel_packet p;
    p = new_packet(TYPE_VIDEO, stream, length);
    for (int i = 0; i < length; i++) p.payload.push_back(8'(random.next()));
    p.finish();
    add_inner_gaps(p);
    return p;
  endfunction

  // one SDP fragment: sub-header, then its share of the data bytes
  function tunnel_packet sdp_fragment(int stream, bit [7:0] hb[4], int offset, int bytes, bit last,
                                                bit [7:0] data[$], bit parity_flip = 0);
    tunnel_packet p;
    bit [3:0]     parity;
    p = new_packet(TYPE_SDP, stream, 8 + bytes);
    parity = sdp_parity(hb[0], hb[1], hb[2], hb[3]);
    if (parity_flip) parity = parity ^ 4'b0100;
    for (int i = 0; i < 4; i++) p.payload.push_back(hb[i]);
    p.payload.push_back({4'h0, parity});
    p.payload.push_back({last, 5'b0, 2'(offset / 8)});
    p.payload.push_back(8'h00);
    p.payload.push_back(8'h00);
    for (int i = 0; i < bytes; i++) p.payload.push_back(data[offset + i]);
    p.finish();
    add_inner_gaps(p);
    return p;
  endfunction

  // an SDP as fragments of the given sizes
  function void sdp_packets(int stream, int sizes[$], ref tunnel_packet fragments[$]);
    bit [7:0] hb[4];
    bit [7:0] data[$];
    int       offset;
    fragments.delete();
    for (int i = 0; i < 4; i++) hb[i] = 8'(random.next());
    for (int i = 0; i < 32; i++) data.push_back(8'(random.next()));
    offset = 0;
    foreach (sizes[i]) begin
      fragments.push_back(sdp_fragment(stream, hb, offset, sizes[i], i == sizes.size() - 1, data));
      offset += sizes[i];
    end
  endfunction

  function void random_split(ref int sizes[$]);
    int left;
    sizes.delete();
    left = 4;
    while (left > 0) begin
      int units;
      units = random.range(1, left);
      sizes.push_back(8 * units);
      left -= units;
    end
  endfunction

  function tunnel_packet audio_packet(int stream, int frames);
    tunnel_packet p;
    p = new_packet(TYPE_AUDIO, stream, 4 + 32 * frames);
    p.payload.push_back(8'(frames));
    p.payload.push_back(8'h00);
    p.payload.push_back(8'h00);
    p.payload.push_back(8'h00);
    for (int i = 0; i < 32 * frames; i++) p.payload.push_back(8'(random.next()));
    p.finish();
    add_inner_gaps(p);
    return p;
  endfunction

  function tunnel_packet timestamp_packet(int stream, bit [31:0] maud, bit [31:0] naud);
    tunnel_packet p;
    p = new_packet(TYPE_TS, stream, 8);
    for (int i = 0; i < 4; i++) p.payload.push_back(maud[8*i +: 8]);
    for (int i = 0; i < 4; i++) p.payload.push_back(naud[8*i +: 8]);
    p.finish();
    add_inner_gaps(p);
    return p;
  endfunction

  function tunnel_packet random_video(int stream);
    int length;
    case (random.range(0, 9))
      0, 1, 2, 3: length = 240;
      4, 5:       length = 252;
      6:          length = random.range(1, 16);
      default:    length = random.range(1, 252);
    endcase
    return video_packet(stream, length);
  endfunction

  // logical cycle at which a new word on a lane would be presented
  function longint lane_tail(int l);
    return lane_next_edge + lane_slots[l].size() - lane_skew[l];
  endfunction

  function int earliest_lane();
    int best;
    best = 0;
    for (int l = 1; l < LANES; l++) begin
      if (lane_tail(l) < lane_tail(best)) best = l;
    end
    return best;
  endfunction

  function void push_packet(tunnel_packet p, int l);
    lane_slot_t slot;
    for (int i = 0; i < p.total_words(); i++) begin
      if (p.gap_before.exists(i)) lane_idle(l, p.gap_before[i]);
      slot.valid = 1;
      slot.sop = i == 0;
      slot.eop = i == p.total_words() - 1 && p.eop_on_last;
      slot.data = p.word(i);
      slot.uid = p.uid;
      slot.index = i;
      lane_slots[l].push(slot);
    end
  endfunction

  // send in tunnel order: the next number, on the lane that frees first, never ahead of the last header
  function void send_in_order(tunnel_packet p, int lane = -1, int lead = 0);
    int     l;
    longint header;
    l = lane < 0 ? earliest_lane() : lane;
    header = lane_tail(l) + lead + (p.gap_before.exists(0) ? p.gap_before[0] : 0) + 1
             + (p.gap_before.exists(1) ? p.gap_before[1] : 0);
    if (header < last_seq_cycle) begin
      lead += int'(last_seq_cycle - header);
      header = last_seq_cycle;
    end
    if (lead > 0) lane_idle(l, lead);
    p.seq = next_seq;
    next_seq = next_seq + 1;
    p.lane = l;
    last_seq_cycle = header;
    sent.push_back(p);
    push_packet(p, l);
  endfunction

  // send with the number already set, outside tunnel order
  function void send_as_is(tunnel_packet p, int l);
    p.lane = l;
    sent.push_back(p);
    push_packet(p, l);
  endfunction

  // line every lane up at one logical cycle
  function void align_lanes(int extra = 0);
    longint latest;
    latest = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_tail(l) > latest) latest = lane_tail(l);
    end
    for (int l = 0; l < LANES; l++) lane_idle(l, int'(latest - lane_tail(l)) + extra);
  endfunction

  task wait_lanes_empty(int limit = 200000);
    longint start;
    start = core_cycle;
    while (!lanes_empty()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        error("lane stimulus never drained");
        break;
      end
    end
  endtask
