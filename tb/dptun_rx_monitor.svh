// Egress monitors and port protocol checks

  observed_video       seen_video[$];
  list #(observed_sdp) seen_sdp[STREAMS];
  frame_list           seen_frames[STREAMS];
  observed_video       video_open;
  observed_sdp         sdp_open;
  int                  sdp_beat;
  audio_frame          frame_open[STREAMS];
  int                  frame_pair[STREAMS];

  bit     monitor_on;
  longint last_egress_cycle;
  int     total_video;
  int     total_sdp;
  int     total_frames;
  int     sdp_seen_count[STREAMS];
  int     sdp_order[$];

  // stream egress bits per cycle, summed over a sliding window of 16
  int     stream_bits_window[16];
  int     stream_bits_sum;
  int     stream_bits_peak;

  // outputs at the previous edge, for the hold rule
  bit           strm_stalled;
  bit [148:0]   strm_held;
  bit           sdp_stalled;
  bit           sdp_ready_before;
  bit [67:0]    sdp_held;
  bit           aud_stalled[STREAMS];
  bit [65:0]    aud_held[STREAMS];

  // mbist watch: both outputs stay low until a pass is started
  bit     bist_started;
  bit     mbist_done_seen;
  longint mbist_done_cycle;

  function int popcount16(bit [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  function void clear_monitors();
    video_open = null;
    sdp_open = null;
    sdp_beat = 0;
    strm_stalled = 0;
    sdp_stalled = 0;
    sdp_ready_before = 0;
    for (int s = 0; s < STREAMS; s++) begin
      frame_open[s] = null;
      frame_pair[s] = 0;
      aud_stalled[s] = 0;
    end
  endfunction

  // monitor state is dropped at a core reset: what was in flight is lost
  function void on_core_reset();
    clear_monitors();
    core_model_reset();
  endfunction

  function void sample_egress();
    longint at_edge;
    int     bits;
    bit     in_reset;
    at_edge = core_cycle + 1;
    bits = 0;

    // every egress valid is low in core reset
    in_reset = core_reset_active || at_edge <= core_release_cycle + 2;
    if ((core_reset_active && at_edge > core_reset_cycle + 3) || (!core_reset_active && at_edge <= core_release_cycle + 2)) begin
      if (strm_valid !== 1'b0 || sdp_valid !== 1'b0 || aud_valid[0] !== 1'b0 || aud_valid[1] !== 1'b0
          || aud_valid[2] !== 1'b0 || aud_valid[3] !== 1'b0) begin
        error($sformatf("egress valid high during core reset: strm %b sdp %b aud %b%b%b%b", strm_valid, sdp_valid,
                        aud_valid[3], aud_valid[2], aud_valid[1], aud_valid[0]));
      end
    end
    if (in_reset) clear_monitors();

    // hold rule
    if (!in_reset) begin
      if (strm_stalled && (strm_valid !== 1'b1 || {strm_data, strm_be, strm_sop, strm_eop, strm_id} !== strm_held)) begin
        error("stream egress changed while stalled");
      end
      if (sdp_stalled && (sdp_valid !== 1'b1 || {sdp_data, sdp_sop, sdp_eop, sdp_id} !== sdp_held)) begin
        error("SDP egress changed while stalled");
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (aud_stalled[s] && (aud_valid[s] !== 1'b1 || {aud_data[s], aud_pair[s]} !== aud_held[s])) begin
          error($sformatf("audio %0d egress changed while stalled", s));
        end
      end
    end
    strm_stalled = !in_reset && strm_valid === 1'b1 && strm_ready === 1'b0;
    strm_held = {strm_data, strm_be, strm_sop, strm_eop, strm_id};
    sdp_stalled = !in_reset && sdp_valid === 1'b1 && sdp_ready === 1'b0;
    sdp_held = {sdp_data, sdp_sop, sdp_eop, sdp_id};
    for (int s = 0; s < STREAMS; s++) begin
      aud_stalled[s] = !in_reset && aud_valid[s] === 1'b1 && aud_ready[s] === 1'b0;
      aud_held[s] = {aud_data[s], aud_pair[s]};
    end

    if (in_reset) return;

    // stream egress
    if (strm_valid === 1'b1 && strm_ready === 1'b1) begin
      last_egress_cycle = at_edge;
      bits += 8 * popcount16(strm_be);
      if (strm_sop) begin
        if (video_open != null) error("strm_sop inside a packet");
        video_open = new();
        video_open.id = strm_id;
        video_open.sop_cycle = at_edge;
      end
      if (video_open == null) begin
        error("stream word without strm_sop");
      end else begin
        if (strm_id != video_open.id) error("strm_id changed inside a packet");
        video_open.data.push_back(strm_data);
        video_open.be.push_back(strm_be);
        if (strm_eop) begin
          video_open.eop_cycle = at_edge;
          seen_video.push_back(video_open);
          total_video++;
          video_open = null;
        end
      end
    end

    // SDP egress: once begun, an SDP leaves in consecutive cycles while sdp_ready stays high
    if (sdp_open != null && sdp_ready === 1'b1 && sdp_ready_before && sdp_valid !== 1'b1) begin
      error("SDP interrupted with sdp_ready high");
    end
    sdp_ready_before = sdp_ready === 1'b1;
    if (sdp_valid === 1'b1 && sdp_ready === 1'b1) begin
      last_egress_cycle = at_edge;
      if (sdp_sop) begin
        if (sdp_open != null) error("sdp_sop inside an SDP");
        sdp_open = new();
        sdp_open.id = sdp_id;
        sdp_open.cycle = at_edge;
        sdp_beat = 0;
      end
      if (sdp_open == null) begin
        error("SDP beat without sdp_sop");
      end else begin
        if (sdp_id != sdp_open.id) error("sdp_id changed inside an SDP");
        if (sdp_beat > 4) begin
          error("SDP longer than five beats");
        end else begin
          sdp_open.beats[sdp_beat] = sdp_data;
        end
        if (sdp_eop != (sdp_beat == 4)) error($sformatf("sdp_eop %b on beat %0d", sdp_eop, sdp_beat));
        sdp_beat++;
        if (sdp_eop) begin
          seen_sdp[sdp_open.id].push(sdp_open);
          sdp_seen_count[sdp_open.id]++;
          sdp_order.push_back(sdp_open.id);
          total_sdp++;
          sdp_open = null;
        end
      end
    end

    // audio egress
    for (int s = 0; s < STREAMS; s++) begin
      if (aud_valid[s] === 1'b1 && aud_ready[s] === 1'b1) begin
        if (aud_pair[s] != frame_pair[s]) begin
          error($sformatf("audio %0d pair %0d where pair %0d was due", s, aud_pair[s], frame_pair[s]));
        end
        if (frame_pair[s] == 0) begin
          frame_open[s] = new();
          frame_open[s].stream = s;
          frame_open[s].cycle = at_edge;
        end
        for (int b = 0; b < 8; b++) frame_open[s].bytes[8 * frame_pair[s] + b] = aud_data[s][8*b +: 8];
        frame_pair[s] = (frame_pair[s] + 1) % 4;
        if (frame_pair[s] == 0) begin
          seen_frames[s].push(frame_open[s]);
          total_frames++;
          frame_open[s] = null;
        end
      end
    end

    // sliding window of stream egress bits
    stream_bits_sum += bits - stream_bits_window[at_edge % 16];
    stream_bits_window[at_edge % 16] = bits;
    if (stream_bits_sum > stream_bits_peak) stream_bits_peak = stream_bits_sum;
  endfunction

  // sample every output half a cycle before the edge that moves it
  function void sample_core();
    if (!monitor_on) return;
    sample_egress();
    if (!bist_started && !core_reset_active && core_cycle > core_release_cycle + 2 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      error($sformatf("mbist_done %b mbist_fail %b with no BIST pass started", mbist_done, mbist_fail));
    end
    if (!core_reset_active && mbist_done === 1'b1 && !mbist_done_seen) begin
      mbist_done_seen = 1;
      mbist_done_cycle = core_cycle + 1;
    end
  endfunction

  function void sample_hclk();
    ahb_ready_sampled = hreadyout === 1'b1;
    ahb_rdata_sampled = hrdata;
    if (monitor_on && !hclk_reset_active) begin
      if (hresp !== 1'b0) error($sformatf("hresp %b", hresp));
      if (hreadyout !== 1'b1 && hreadyout !== 1'b0) error("hreadyout unknown");
    end
  endfunction

  task init_monitors();
    seen_video.delete();
    for (int s = 0; s < STREAMS; s++) begin
      seen_sdp[s].clear();
      seen_frames[s].clear();
      sdp_seen_count[s] = 0;
    end
    clear_monitors();
    last_egress_cycle = 0;
    total_video = 0;
    total_sdp = 0;
    total_frames = 0;
    for (int i = 0; i < 16; i++) stream_bits_window[i] = 0;
    stream_bits_sum = 0;
    stream_bits_peak = 0;
    bist_started = 0;
    mbist_done_seen = 0;
    mbist_done_cycle = 0;
  endtask
