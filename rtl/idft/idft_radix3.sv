module idft_radix3
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             en,
  input  logic             shift,
  input  logic [2:0][35:0] x,
  output logic [2:0][35:0] y,
  output logic             c3_en,
  output logic             c3_load,
  output logic [1:0][10:0] c3_high,
  input  logic [1:0][23:0] c3_product
);

  logic signed [20:0] x0r, x0i, sr, si;
  logic [9:0] dr, di;
  // every value past the first level fits 24 bits for 18-bit inputs
  logic signed [23:0] y0r_2, y0i_2, ar_2, ai_2, blr, bli, bhr, bhi;
  logic signed [23:0] y0r_3, y0i_3, ar_3, ai_3, br_3, bi_3;
  logic en_1, en_2, en_3, low, shift_2, shift_3;

  // kept apart from the multiplier scale register of the radix-5 unit, which
  // has the same input
  (* keep *) always_ff @(posedge clk) en_1 <= en;

  always_ff @(posedge clk) begin
    low <= !shift;
    en_2 <= en_1;
    en_3 <= en_2;
    shift_2 <= !low;
    shift_3 <= shift_2;
  end

  logic signed [20:0] dr_0, di_0;

  assign dr_0 = 21'($signed(x[1][35:18])) - 21'($signed(x[2][35:18]));
  assign di_0 = 21'($signed(x[1][17:0])) - 21'($signed(x[2][17:0]));

  always_ff @(posedge clk) begin
    x0r <= 21'($signed(x[0][35:18])) + 21'(shift);
    x0i <= 21'($signed(x[0][17:0])) + 21'(shift);
    sr <= 21'($signed(x[1][35:18])) + 21'($signed(x[2][35:18]));
    si <= 21'($signed(x[1][17:0])) + 21'($signed(x[2][17:0]));
    dr <= dr_0[9:0];
    di <= di_0[9:0];
  end

  // the c3 product is split at bit 10. the upper part goes through a k1
  // multiplier of the radix-5 unit, which is free whenever this unit runs, and
  // the lower part is the same shift-and-add on ten bits. the last two terms
  // of the lower part come from a table, to keep it to two adder levels. the
  // upper part leaves before the register, because the radix-5 unit registers
  // it next to its multiplier
  localparam logic [4:0] C3_TAIL [16] = '{0, 1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 13, 15, 16, 17, 18};

  function automatic logic [14:0] c3_low(input logic [9:0] l);
    return 15'({l, 4'b0000} - {l, 1'b0}) - (15'(l[9:3]) + 15'(C3_TAIL[l[9:6]]));
  endfunction

  assign c3_en = en_1;
  assign c3_load = en;
  assign c3_high = {11'(di_0 >>> 10), 11'(dr_0 >>> 10)};

  always_ff @(posedge clk) begin
    y0r_2 <= 24'(((28'(x0r) + 28'(sr)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    y0i_2 <= 24'(((28'(x0i) + 28'(si)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    ar_2 <= 24'(((28'(x0r) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(sr) <<< (IDFT_GUARD - 1)));
    ai_2 <= 24'(((28'(x0i) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(si) <<< (IDFT_GUARD - 1)));
    blr <= 24'(c3_low(dr));
    bli <= 24'(c3_low(di));
    bhr <= $signed(c3_product[0]);
    bhi <= $signed(c3_product[1]);
  end

  always_ff @(posedge clk) begin
    y0r_3 <= y0r_2;
    y0i_3 <= y0i_2;
    ar_3 <= ar_2;
    ai_3 <= ai_2;
    br_3 <= blr + bhr;
    bi_3 <= bli + bhi;
  end

  localparam int N = 6;
  logic [N-1:0][23:0] sum;
  logic signed [23:0] q1r, q1i, q2r, q2i;

  always_comb begin
    q1r = ar_3 - bi_3;
    q1i = ai_3 + br_3;
    q2r = ar_3 + bi_3;
    q2i = ai_3 - br_3;
    sum = {q2i >>> 4, q2r >>> 4, q1i >>> 4, q1r >>> 4, y0i_3 >>> 4, y0r_3 >>> 4};
  end

  // rounding and saturation end the last stage. the negative limit and idle
  // cycles clear the lower bits through the synchronous reset, which leaves
  // the LUT in front of each bit only the positive limit to add. the overflow
  // flag is kept as a net of its own, because synthesis otherwise copies the
  // range check into every bit
  logic [N-1:0]       sat_top;
  logic [N-1:0][16:0] sat_low;
  logic [N-1:0][17:0] body;
  (* keep *) logic [N-1:0] over;

  always_comb begin
    for (int n = 0; n < N; n++) {over[n], body[n]} = round_parts(sum[n], shift_3);
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < N; n++) begin
      if (!en_3 || over[n] && sum[n][23]) sat_low[n] <= '0;
      else sat_low[n] <= body[n][16:0] | {17{over[n]}};
      sat_top[n] <= en_3 && (over[n] ? sum[n][23] : body[n][17]);
    end
  end

  for (genvar k = 0; k < N / 2; k++) begin : g_y
    assign y[k] = {sat_top[2 * k], sat_low[2 * k], sat_top[2 * k + 1], sat_low[2 * k + 1]};
  end

endmodule
