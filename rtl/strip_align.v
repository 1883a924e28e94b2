// Strip and align

module strip_align (
  input          clk,
  input          rst,

  // merge output
  input          in_valid,
  output         in_ready,
  input  [127:0] in_data,
  input          in_sop,
  input          in_eop,
  input  [1:0]   in_type,
  input  [1:0]   in_stream,
  input  [7:0]   in_len,
  input          in_err,

  // video
  output         v_valid,
  input          v_ready,
  output [127:0] v_data,
  output [15:0]  v_be,
  output         v_sop,
  output         v_eop,
  output [1:0]   v_id,

  // SDP
  output         s_valid,
  input          s_ready,
  output [127:0] s_data,
  output [1:0]   s_keep,
  output         s_sop,
  output         s_eop,
  output [1:0]   s_stream,
  output         s_err,
  output [63:0]  s_subhdr,

  // audio
  output         a_valid,
  output [127:0] a_data,
  output         a_half,
  output [1:0]   a_stream,
  output         a_err,

  // timestamp
  output         ts_valid,
  output [1:0]   ts_stream,
  output [31:0]  ts_maud,
  output [31:0]  ts_naud
);

  localparam TYPE_VIDEO = 2'd0;
  localparam TYPE_SDP   = 2'd1;
  localparam TYPE_AUDIO = 2'd2;
  localparam TYPE_TS    = 2'd3;

  // input skid entry
  reg         ready_q;
  reg         skid_valid_q;
  reg [127:0] skid_data_q;
  reg [14:0]  skid_side_q;

  wire [14:0] in_side = {in_sop, in_eop, in_type, in_stream, in_len, in_err};

  always @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_data_q <= in_data;
      skid_side_q <= in_side;
    end
  end

  // select the word at the head
  wire         head_valid = skid_valid_q | (in_valid & ready_q);
  wire [127:0] head_data  = skid_valid_q ? skid_data_q : in_data;
  wire [14:0]  head_side  = skid_valid_q ? skid_side_q : in_side;

  wire         head_sop    = head_side[14];
  wire         head_eop    = head_side[13];
  wire [1:0]   head_type   = head_side[12:11];
  wire [1:0]   head_stream = head_side[10:9];
  wire [7:0]   head_len    = head_side[8:1];
  wire         head_err    = head_side[0];

  wire is_video = head_type == TYPE_VIDEO;
  wire is_sdp   = head_type == TYPE_SDP;
  wire is_audio = head_type == TYPE_AUDIO;
  wire is_ts    = head_type == TYPE_TS;

  reg v_valid_q;
  reg s_valid_q;
  reg flush_q;

  wire v_free = ~v_valid_q | v_ready;
  wire s_free = ~s_valid_q | s_ready;

  // The last half of a 24-byte SDP fragment leaves one cycle after its eop
  // word. SDP and audio words wait for it because they share the carry.
  wire flush = flush_q & s_free;

  reg head_go;

  always @(*) begin
    case (head_type)
      TYPE_VIDEO: head_go = v_free;
      TYPE_SDP:   head_go = s_free & ~flush_q;
      TYPE_AUDIO: head_go = ~flush_q;
      default:    head_go = 1'b1;
    endcase
  end

  wire go = head_valid & head_go;

  // keep the skid ready flop in step with the skid entry
  always @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      skid_valid_q <= head_valid & ~go;
      ready_q      <= ~(head_valid & ~go);
    end
  end

  // accumulate the packet error
  reg        err_q;
  reg [95:0] carry_q;

  wire count_bad = {head_data[7:0], 5'd4} != {5'd0, head_len};
  wire err_now   = (~head_sop & err_q) | head_err | (is_audio & head_sop & count_bad);

  always @(posedge clk) begin
    if (rst) begin
      err_q <= 1'b0;
    end else if (go) begin
      err_q <= err_now;
    end
  end

  always @(posedge clk) begin
    if (go & (is_sdp | is_audio)) begin
      carry_q <= head_data[127:32];
    end
  end

  // video output register
  reg [127:0] v_data_q;
  reg [15:0]  v_be_q;
  reg         v_sop_q;
  reg         v_eop_q;
  reg [1:0]   v_id_q;

  wire [15:0] last_be = (head_len[3:0] == 4'd0) ? 16'hffff : ~(16'hffff << head_len[3:0]);

  always @(posedge clk) begin
    if (rst) begin
      v_valid_q <= 1'b0;
    end else if (v_free) begin
      v_valid_q <= go & is_video;
    end
  end

  always @(posedge clk) begin
    if (go & is_video) begin
      v_data_q <= head_data;
      v_be_q   <= head_eop ? last_be : 16'hffff;
      v_sop_q  <= head_sop;
      v_eop_q  <= head_eop;
      v_id_q   <= head_stream;
    end
  end

  // SDP realignment by the 8-byte sub-header
  reg [127:0] s_data_q;
  reg [1:0]   s_keep_q;
  reg         s_sop_q;
  reg         s_eop_q;
  reg [1:0]   s_stream_q;
  reg         s_err_q;
  reg [63:0]  s_subhdr_q;
  reg         first_q;

  wire sdp_go   = go & is_sdp;
  wire sdp_tail = head_len[3:0] == 4'd0;
  wire s_load   = flush | (sdp_go & ~(head_sop & ~head_eop));

  always @(posedge clk) begin
    if (rst) begin
      s_valid_q <= 1'b0;
      flush_q   <= 1'b0;
      first_q   <= 1'b0;
    end else begin
      if (s_free) begin
        s_valid_q <= s_load;
      end
      if (flush) begin
        flush_q <= 1'b0;
      end else if (sdp_go) begin
        flush_q <= head_eop & ~head_sop & sdp_tail;
      end
      if (sdp_go) begin
        first_q <= head_sop & ~head_eop;
      end
    end
  end

  always @(posedge clk) begin
    if (s_load) begin
      s_data_q[63:0]   <= (flush | ~head_sop) ? carry_q[95:32] : head_data[127:64];
      s_data_q[127:64] <= head_data[63:0];
      s_keep_q         <= (flush | head_sop) ? 2'b01 : 2'b11;
      s_sop_q          <= ~flush & (head_sop | first_q);
      s_eop_q          <= flush | (head_eop & (head_sop | ~sdp_tail));
    end
  end

  always @(posedge clk) begin
    if (s_load & ~flush) begin
      s_stream_q <= head_stream;
      s_err_q    <= err_now;
    end
  end

  always @(posedge clk) begin
    if (sdp_go & head_sop) begin
      s_subhdr_q <= head_data[63:0];
    end
  end

  // audio realignment by the 4-byte sub-header
  reg         a_valid_q;
  reg [127:0] a_data_q;
  reg         a_half_q;
  reg [1:0]   a_stream_q;
  reg         a_err_q;
  reg         phase_q;

  wire audio_go = go & is_audio;

  always @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      phase_q   <= 1'b0;
    end else begin
      a_valid_q <= audio_go & ~head_sop;
      if (audio_go) begin
        phase_q <= ~head_sop & ~phase_q;
      end
    end
  end

  // Audio and timestamp data load every cycle without an enable. They are
  // qualified by their valid flops, which saves the hold multiplexers.
  always @(posedge clk) begin
    a_data_q   <= {head_data[31:0], carry_q};
    a_half_q   <= phase_q;
    a_stream_q <= head_stream;
    a_err_q    <= err_now;
  end

  // timestamp
  reg        ts_valid_q;
  reg [1:0]  ts_stream_q;
  reg [31:0] ts_maud_q;
  reg [31:0] ts_naud_q;

  always @(posedge clk) begin
    if (rst) begin
      ts_valid_q <= 1'b0;
    end else begin
      ts_valid_q <= go & is_ts & ~err_now;
    end
  end

  always @(posedge clk) begin
    ts_stream_q <= head_stream;
    ts_maud_q   <= head_data[31:0];
    ts_naud_q   <= head_data[63:32];
  end

  assign in_ready = ready_q;

  assign v_valid = v_valid_q;
  assign v_data  = v_data_q;
  assign v_be    = v_be_q;
  assign v_sop   = v_sop_q;
  assign v_eop   = v_eop_q;
  assign v_id    = v_id_q;

  assign s_valid  = s_valid_q;
  assign s_data   = s_data_q;
  assign s_keep   = s_keep_q;
  assign s_sop    = s_sop_q;
  assign s_eop    = s_eop_q;
  assign s_stream = s_stream_q;
  assign s_err    = s_err_q;
  assign s_subhdr = s_subhdr_q;

  assign a_valid  = a_valid_q;
  assign a_data   = a_data_q;
  assign a_half   = a_half_q;
  assign a_stream = a_stream_q;
  assign a_err    = a_err_q;

  assign ts_valid  = ts_valid_q;
  assign ts_stream = ts_stream_q;
  assign ts_maud   = ts_maud_q;
  assign ts_naud   = ts_naud_q;

endmodule
