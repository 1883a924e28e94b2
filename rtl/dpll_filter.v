// Audio DPLL loop filter

module dpll_filter (
  input          clk,
  input          rst,
  input          test_en,
  input          ts_valid,
  input  [1:0]   ts_stream,
  input  [15:0]  ts_maud,
  input  [31:0]  ts_naud,
  input  [95:0]  count,
  input  [35:0]  level,
  input  [3:0]   running,
  input  [3:0]   restart,
  input  [159:0] freq,
  input  [8:0]   cfg_start_level,
  input  [4:0]   cfg_kp_shift,
  input  [4:0]   cfg_ki_shift,
  input  [4:0]   cfg_kl_shift,
  output [3:0]   upd,
  output [39:0]  upd_word
);

  // one-hot sequencer states
  localparam int IDLE     = 0;
  localparam int LOAD     = 1;
  localparam int DIFFER   = 2;
  localparam int DELTA    = 3;
  localparam int PHASE    = 4;
  localparam int ERROR    = 5;
  localparam int BLEND    = 6;
  localparam int ESTIMATE = 7;
  localparam int STEP     = 8;
  localparam int PROP     = 9;
  localparam int INTEG    = 10;
  localparam int SUM      = 11;
  localparam int MAGN     = 12;
  localparam int STORE    = 13;
  localparam int DIVIDE   = 14;
  localparam int ADD      = 15;
  localparam int CLAMP    = 16;
  localparam int UPDATE   = 17;

  logic [17:0] st;
  logic [17:0] st_next;
  logic [1:0]  sel;
  logic [3:0]  hot;
  logic [3:0]  pend_valid;
  logic [3:0]  ref_valid;
  logic [3:0]  acquire;
  logic [3:0]  confirm;
  logic [3:0]  ref_we;
  logic [3:0]  theta_we;
  logic [3:0]  upd_q;
  logic [5:0]  steps;

  logic        p_from_a;
  logic        p_from_level;
  logic        p_from_b;
  logic        q_from_theta;
  logic        q_from_a;
  logic        q_from_b;
  logic        sub_always;
  logic        sub_if_negative;
  logic        shift_blend;
  logic        shift_prop;

  logic [3:0]  stage_hit;
  logic [15:0] stage_m;
  logic [31:0] stage_n;
  logic [23:0] stage_c;

  logic [15:0] ref_m_q;
  logic [31:0] ref_n_q;
  logic [23:0] ref_c_q;

  logic [31:0] delta_n;
  logic [9:0]  level_dev;
  logic        fll;
  logic        skip;
  logic        neg;
  logic [35:0] acc_a;
  logic [35:0] acc_b;
  logic [31:0] theta_old;
  logic [31:0] rem;
  logic [39:0] quo;
  logic        ovf;
  logic        add_carry;

  logic [63:0]  pend_m_all;
  logic [127:0] pend_n_all;
  logic [95:0]  pend_c_all;
  logic [63:0]  ref_m_all;
  logic [127:0] ref_n_all;
  logic [95:0]  ref_c_all;
  logic [127:0] theta_all;
  logic [31:0]  theta_write;

  // stage the timestamp with the NCO count of its stream
  always_ff @(posedge clk) begin
    if (rst)
      stage_hit <= 4'd0;
    else
      stage_hit <= {4{ts_valid}} & (4'd1 << ts_stream);
  end

  always_ff @(posedge clk) begin
    stage_m <= ts_maud;
    stage_n <= ts_naud;
    stage_c <= count[24*ts_stream +: 24];
  end

  // per-stream pending timestamp, reference and phase estimate
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream
      logic [15:0] pend_m;
      logic [31:0] pend_n;
      logic [23:0] pend_c;
      logic [15:0] ref_m;
      logic [31:0] ref_n;
      logic [23:0] ref_c;
      logic [31:0] theta;
      logic        pend_gclk;
      logic        ref_gclk;
      logic        theta_gclk;

      clk_gate u_pend_gate (
        .clk     (clk),
        .en      (stage_hit[s]),
        .test_en (test_en),
        .gclk    (pend_gclk)
      );

      // a later timestamp of the stream replaces one not yet taken
      always_ff @(posedge pend_gclk) begin
        pend_m <= stage_m;
        pend_n <= stage_n;
        pend_c <= stage_c;
      end

      clk_gate u_ref_gate (
        .clk     (clk),
        .en      (ref_we[s]),
        .test_en (test_en),
        .gclk    (ref_gclk)
      );

      always_ff @(posedge ref_gclk) begin
        ref_m <= pend_m;
        ref_n <= pend_n;
        ref_c <= pend_c;
      end

      clk_gate u_theta_gate (
        .clk     (clk),
        .en      (theta_we[s]),
        .test_en (test_en),
        .gclk    (theta_gclk)
      );

      always_ff @(posedge theta_gclk) begin
        theta <= theta_write;
      end

      assign pend_m_all[16*s +: 16] = pend_m;
      assign pend_n_all[32*s +: 32] = pend_n;
      assign pend_c_all[24*s +: 24] = pend_c;
      assign ref_m_all[16*s +: 16]  = ref_m;
      assign ref_n_all[32*s +: 32]  = ref_n;
      assign ref_c_all[24*s +: 24]  = ref_c;
      assign theta_all[32*s +: 32]  = theta;
    end
  endgenerate

  // select the stream being served
  wire [15:0] pend_m_sel = ({16{hot[0]}} & pend_m_all[15:0]) | ({16{hot[1]}} & pend_m_all[31:16])
                         | ({16{hot[2]}} & pend_m_all[47:32]) | ({16{hot[3]}} & pend_m_all[63:48]);
  wire [31:0] pend_n_sel = ({32{hot[0]}} & pend_n_all[31:0]) | ({32{hot[1]}} & pend_n_all[63:32])
                         | ({32{hot[2]}} & pend_n_all[95:64]) | ({32{hot[3]}} & pend_n_all[127:96]);
  wire [23:0] pend_c_sel = ({24{hot[0]}} & pend_c_all[23:0]) | ({24{hot[1]}} & pend_c_all[47:24])
                         | ({24{hot[2]}} & pend_c_all[71:48]) | ({24{hot[3]}} & pend_c_all[95:72]);
  wire [15:0] ref_m_sel  = ({16{hot[0]}} & ref_m_all[15:0]) | ({16{hot[1]}} & ref_m_all[31:16])
                         | ({16{hot[2]}} & ref_m_all[47:32]) | ({16{hot[3]}} & ref_m_all[63:48]);
  wire [31:0] ref_n_sel  = ({32{hot[0]}} & ref_n_all[31:0]) | ({32{hot[1]}} & ref_n_all[63:32])
                         | ({32{hot[2]}} & ref_n_all[95:64]) | ({32{hot[3]}} & ref_n_all[127:96]);
  wire [23:0] ref_c_sel  = ({24{hot[0]}} & ref_c_all[23:0]) | ({24{hot[1]}} & ref_c_all[47:24])
                         | ({24{hot[2]}} & ref_c_all[71:48]) | ({24{hot[3]}} & ref_c_all[95:72]);
  wire [31:0] theta_hot  = ({32{hot[0]}} & theta_all[31:0]) | ({32{hot[1]}} & theta_all[63:32])
                         | ({32{hot[2]}} & theta_all[95:64]) | ({32{hot[3]}} & theta_all[127:96]);
  wire [39:0] freq_sel   = ({40{hot[0]}} & freq[39:0]) | ({40{hot[1]}} & freq[79:40])
                         | ({40{hot[2]}} & freq[119:80]) | ({40{hot[3]}} & freq[159:120]);
  wire [8:0]  level_sel  = ({9{hot[0]}} & level[8:0]) | ({9{hot[1]}} & level[17:9])
                         | ({9{hot[2]}} & level[26:18]) | ({9{hot[3]}} & level[35:27]);

  wire [35:0] theta_sel = {{4{theta_old[31]}}, theta_old};

  // pick the next pending stream after the last one served
  logic [1:0] pick;
  logic       pick_any;

  always_comb begin
    pick = sel;
    pick_any = 1'b0;
    for (int i = 4; i >= 1; i = i - 1) begin
      if (pend_valid[sel + i[1:0]]) begin
        pick = sel + i[1:0];
        pick_any = 1'b1;
      end
    end
  end

  // shared adder, operands in frames with 16 fraction bits
  wire [35:0] level_q16 = {{10{level_dev[9]}}, level_dev, 16'd0};

  wire [35:0] alu_p = ({36{p_from_a}} & acc_a)
                    | ({36{p_from_level}} & level_q16)
                    | ({36{p_from_b}} & acc_b);
  wire [35:0] alu_q = ({36{q_from_theta}} & theta_sel)
                    | ({36{q_from_a}} & acc_a)
                    | ({36{q_from_b}} & acc_b);
  wire        alu_sub = sub_always | (sub_if_negative & acc_a[35]);
  wire [35:0] alu_sum = alu_p + (alu_q ^ {36{alu_sub}}) + {35'd0, alu_sub};

  // shared arithmetic shifter
  wire [35:0] shift_in  = shift_prop ? acc_a : acc_b;
  wire [4:0]  shift_amt = shift_blend ? cfg_kl_shift : shift_prop ? cfg_kp_shift : cfg_ki_shift;
  wire [35:0] shift_out = $signed(shift_in) >>> shift_amt;

  // clamp the new phase estimate to its register
  wire        theta_fits = (acc_b[35:31] == 5'b00000) | (acc_b[35:31] == 5'b11111);
  wire [31:0] theta_sat  = theta_fits ? acc_b[31:0] : {acc_b[35], {31{~acc_b[35]}}};

  assign theta_write = st[STEP] ? theta_sat : 32'd0;

  // divider step
  // A trial that fits is below the divisor, so its bit 32 is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] trial = {1'b0, rem, quo[39]} - {2'd0, delta_n};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        no_divide = skip | (delta_n == 32'd0);

  // new frequency word in two halves, saturated to 40 bits and to zero
  // The old word waits in the idle accumulators while the divider runs. ADD
  // puts the lower half of the sum in quo[19:0] and keeps its carry, and CLAMP
  // adds the upper half. A subtraction adds the inverted quotient plus one.
  wire [39:0] freq_old  = {acc_b[3:0], acc_a};
  wire [20:0] word_low  = {1'b0, freq_old[19:0]} + {1'b0, quo[19:0] ^ {20{neg}}} + {20'd0, neg};
  wire [21:0] word_high = {2'd0, freq_old[39:20]} + ({2'd0, quo[39:20]} ^ {22{neg}}) + {21'd0, add_carry};
  wire [39:0] word_sat  = word_high[21] ? 40'd0 : word_high[20] ? {40{1'b1}} : {word_high[19:0], quo[19:0]};

  assign upd_word = quo;
  assign upd      = upd_q;

  // next state
  always_comb begin
    st_next = 18'd0;
    case (1'b1)
      st[IDLE]:     st_next[pick_any ? LOAD : IDLE] = 1'b1;
      st[LOAD]:     st_next[DIFFER] = 1'b1;
      st[DIFFER]:   st_next[DELTA] = 1'b1;
      st[DELTA]:    st_next[(no_divide | fll) ? STORE : PHASE] = 1'b1;
      st[PHASE]:    st_next[ERROR] = 1'b1;
      st[ERROR]:    st_next[BLEND] = 1'b1;
      st[BLEND]:    st_next[ESTIMATE] = 1'b1;
      st[ESTIMATE]: st_next[STEP] = 1'b1;
      st[STEP]:     st_next[PROP] = 1'b1;
      st[PROP]:     st_next[INTEG] = 1'b1;
      st[INTEG]:    st_next[SUM] = 1'b1;
      st[SUM]:      st_next[MAGN] = 1'b1;
      st[MAGN]:     st_next[STORE] = 1'b1;
      st[STORE]:    st_next[skip ? IDLE : DIVIDE] = 1'b1;
      st[DIVIDE]:   st_next[(steps == 6'd1) ? ADD : DIVIDE] = 1'b1;
      st[ADD]:      st_next[CLAMP] = 1'b1;
      st[CLAMP]:    st_next[UPDATE] = 1'b1;
      default:      st_next[IDLE] = 1'b1;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      st <= 18'd1;
      sel <= 2'd0;
      hot <= 4'd1;
      pend_valid <= 4'd0;
      ref_valid <= 4'd0;
      acquire <= 4'd0;
      confirm <= 4'd0;
      ref_we <= 4'd0;
      theta_we <= 4'd0;
      upd_q <= 4'd0;
      steps <= 6'd0;
      p_from_a <= 1'b0;
      p_from_level <= 1'b0;
      p_from_b <= 1'b0;
      q_from_theta <= 1'b0;
      q_from_a <= 1'b0;
      q_from_b <= 1'b0;
      sub_always <= 1'b0;
      sub_if_negative <= 1'b0;
      shift_blend <= 1'b0;
      shift_prop <= 1'b0;
    end else begin
      st <= st_next;

      // decode the operand selects of the next state
      // The adder and shifter then see one flop per select instead of an OR
      // of state flops.
      p_from_a <= st_next[DELTA] | st_next[PHASE] | st_next[ESTIMATE] | st_next[SUM];
      p_from_level <= st_next[ERROR];
      p_from_b <= st_next[STEP];
      q_from_theta <= st_next[PHASE] | st_next[STEP];
      q_from_a <= st_next[ERROR] | st_next[MAGN];
      q_from_b <= st_next[DELTA] | st_next[ESTIMATE] | st_next[SUM];
      sub_always <= st_next[DELTA] | st_next[ERROR] | st_next[STEP];
      sub_if_negative <= st_next[MAGN];
      shift_blend <= st_next[BLEND];
      shift_prop <= st_next[PROP];

      pend_valid <= stage_hit | (pend_valid & ~({4{st[LOAD]}} & hot));
      ref_valid <= (ref_valid | ({4{st[LOAD]}} & hot)) & ~restart;
      ref_we <= 4'd0;
      if (st[IDLE] & pick_any) begin
        sel <= pick;
        hot <= 4'd1 << pick;
        ref_we <= 4'd1 << pick;
      end
      // measure the frequency twice after a new reference, since the first
      // measured word takes effect only after part of the next interval
      if (st[LOAD]) begin
        acquire <= (acquire & ~hot) | (hot & ~ref_valid);
        confirm <= (confirm & ~hot) | (hot & ref_valid & acquire);
      end
      theta_we <= {4{st_next[STEP] | (st[DELTA] & st_next[STORE])}} & hot;
      upd_q <= {4{st_next[UPDATE]}} & hot;
      if (st[STORE])
        steps <= 6'd40;
      else if (st[DIVIDE])
        steps <= steps - 6'd1;
    end
  end

  // datapath
  // LOAD only registers the selected slot and reference, and DIFFER takes
  // the differences in place, so no stream multiplexer feeds a subtractor.
  always_ff @(posedge clk) begin
    if (st[LOAD]) begin
      ref_m_q <= ref_m_sel;
      ref_n_q <= ref_n_sel;
      ref_c_q <= ref_c_sel;
      delta_n <= pend_n_sel;
      level_dev <= {1'b0, level_sel};
      theta_old <= theta_hot;
      fll <= |(hot & (acquire | confirm | ~running));
      skip <= ~|(hot & ref_valid);
    end else if (st[DIFFER]) begin
      delta_n <= delta_n - ref_n_q;
      level_dev <= level_dev - {1'b0, cfg_start_level};
    end

    if (st[DELTA]) begin
      neg <= 1'b0;
      skip <= no_divide;
    end else if (st[MAGN]) begin
      neg <= acc_a[35];
    end

    // frame and NCO count deltas, then the phase step in 16.16 frames
    // The NCO count carries 8 fraction bits, which is finer than the timestamp delay noise.
    if (st[LOAD])
      acc_a <= {4'd0, pend_m_sel, 16'd0};
    else if (st[DIFFER])
      acc_a <= {4'd0, acc_a[31:16] - ref_m_q, 16'd0};
    else if (st[DELTA] & ~fll)
      acc_a <= {{4{alu_sum[31]}}, alu_sum[31:0]};
    else if (st[PHASE] | st[STEP] | st[SUM] | st[MAGN])
      acc_a <= alu_sum;
    else if (st[PROP])
      acc_a <= shift_out;
    else if (st[STORE])
      acc_a <= freq_sel[35:0];

    if (st[LOAD])
      acc_b <= {4'd0, pend_c_sel, 8'd0};
    else if (st[DIFFER])
      acc_b <= {4'd0, acc_b[31:8] - ref_c_q, 8'd0};
    else if (st[ERROR] | st[ESTIMATE])
      acc_b <= alu_sum;
    else if (st[BLEND] | st[INTEG])
      acc_b <= shift_out;
    else if (st[STORE])
      acc_b <= {32'd0, freq_sel[39:36]};

    // The dividend is the step times 2^24, so the quotient is in word units.
    if (st[STORE]) begin
      rem <= {12'd0, acc_a[35:16]};
      quo <= {acc_a[15:0], 24'd0};
      ovf <= {12'd0, acc_a[35:16]} >= delta_n;
    end else if (st[DIVIDE]) begin
      // an overflowing quotient fills with ones, the saturated step
      rem <= trial[33] ? {rem[30:0], quo[39]} : trial[31:0];
      quo <= {quo[38:0], ~trial[33] | ovf};
    end else if (st[ADD] & ~fll) begin
      {add_carry, quo[19:0]} <= word_low;
    end else if (st[CLAMP] & ~fll) begin
      quo <= word_sat;
    end
  end

endmodule
