// SDP store write FIFO

module sdp_wfifo (
  input         clk,
  input         rst,
  input         test_en,

  // write side: units decided this cycle, data staged for the next cycle
  input  [1:0]  push,
  output        wr_odd,
  input  [66:0] even_unit,
  input  [66:0] odd_unit,

  // store side
  output        nonempty,
  output [66:0] head,
  output [3:0]  fill
);

  reg [2:0] wp_q;
  reg [2:0] rp_q;
  reg [3:0] count_q;
  reg       nonempty_q;
  reg [1:0] pend_q;
  reg [7:0] en_q;

  wire       pop = nonempty_q;

  // Pointer and entry enables are prepared from the flops, so the late
  // push count only selects among them.
  wire [2:0] wp_one = wp_q + 3'd1;
  wire [2:0] wp_two = wp_q + 3'd2;
  wire [7:0] at_wp  = 8'd1 << wp_q;
  wire [7:0] at_one = 8'd1 << wp_one;

  reg [2:0] wp_next;
  reg [7:0] en_next;

  always @(*) begin
    case (push)
      2'd1:    wp_next = wp_one;
      2'd2:    wp_next = wp_two;
      default: wp_next = wp_q;
    endcase
    en_next = ({8{push != 2'd0}} & at_wp) | ({8{push == 2'd2}} & at_one);
  end

  always @(posedge clk) begin
    if (rst) begin
      wp_q       <= 3'd0;
      rp_q       <= 3'd0;
      count_q    <= 4'd0;
      nonempty_q <= 1'b0;
      pend_q     <= 2'd0;
      en_q       <= 8'd0;
    end else begin
      wp_q       <= wp_next;
      rp_q       <= rp_q + {2'd0, pop};
      count_q    <= fill;
      nonempty_q <= fill != 4'd0;
      pend_q     <= push;
      en_q       <= en_next;
    end
  end

  // entries, even ones from the even staging register
  wire [67*8-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      wire        gclk;
      reg  [66:0] unit_q;

      clk_gate u_cg (
        .clk     (clk),
        .en      (en_q[i]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        unit_q <= (i % 2 == 0) ? even_unit : odd_unit;
      end

      assign entries[67*i +: 67] = unit_q;
    end
  endgenerate

  assign wr_odd   = wp_q[0];
  assign nonempty = pop;
  assign head     = entries[67*rp_q +: 67];
  assign fill     = count_q + {2'd0, pend_q} - {3'd0, pop};

endmodule
