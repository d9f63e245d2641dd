module idft_radix5
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             en,
  input  logic             shift,
  input  logic             three,
  input  logic [4:0][35:0] x,
  output logic [4:0][35:0] y,
  input  logic             c3_en,
  input  logic             c3_load,
  input  logic [1:0][10:0] c3_high,
  output logic [1:0][23:0] c3_product
);

  logic signed [20:0] xr [5], xi [5];
  logic signed [20:0] x0r, x0i, t1r, t1i, s24r, s24i, s2r, s2i, s4r, s4i;
  // widths past the first level are the largest that 18-bit inputs reach
  logic signed [24:0] y0r_2, y0i_2;
  logic signed [23:0] cr, ci;
  logic signed [23:0] khr, khi, ahr, ahi, phr, phi, mhr, mhi;
  logic [17:0] klr, kli, alr, ali, plr, pli, mlr, mli;
  logic signed [24:0] y0r_3, y0i_3, a1r, a1i, a2r, a2i, b1r, b1i, b2r, b2i;
  logic en_1, en_2, en_3, low, three_1, shift_2, shift_3;

  always_ff @(posedge clk) begin
    en_1 <= en;
    low <= !shift;
    en_2 <= en_1;
    en_3 <= en_2;
    shift_2 <= !low;
    shift_3 <= shift_2;
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      xr[k] = 21'($signed(x[k][35:18]));
      xi[k] = 21'($signed(x[k][17:0]));
    end
  end

  // sums and differences, two adder levels
  logic signed [20:0] p14r, p14i, m14r, m14i, p23r, p23i, m32r, m32i, t2cr, t2ci, s24cr, s24ci;

  always_comb begin
    p14r = xr[1] + xr[4];
    p14i = xi[1] + xi[4];
    m14r = xr[1] - xr[4];
    m14i = xi[1] - xi[4];
    p23r = xr[2] + xr[3];
    p23i = xi[2] + xi[3];
    m32r = xr[3] - xr[2];
    m32i = xi[3] - xi[2];
    t2cr = p14r - p23r;
    t2ci = p14i - p23i;
    s24cr = m14r + m32r;
    s24ci = m14i + m32i;
  end

  always_ff @(posedge clk) begin
    x0r <= xr[0] + 21'(shift);
    x0i <= xi[0] + 21'(shift);
    s2r <= m14r;
    s2i <= m14i;
    s4r <= m32r;
    s4i <= m32i;
    t1r <= p14r + p23r;
    t1i <= p14i + p23i;
    s24r <= s24cr;
    s24i <= s24ci;
  end

  // constant products, a multiplier on the bits above the split and a block
  // RAM table of the exact product of the bits below it. the tables are read
  // with the first level and their output is registered again, because the
  // block RAM output is too slow for two adder levels
  logic [17:0] k1_low [1024], sa_c3_low [1024], sapb_low [1024];
  logic [17:0] klt_r, klt_i, alt_r, alt_i, plt_r, plt_i;

  initial begin
    for (int e = 0; e < 1024; e++) begin
      k1_low[e] = IDFT_K1_LOW[e];
      sa_c3_low[e] = IDFT_SA_C3_LOW[e];
      sapb_low[e] = IDFT_SAPB_LOW[e];
    end
  end

  always_ff @(posedge clk) begin
    klt_r <= k1_low[t2cr[IDFT_K1_SPLIT-1:0]];
    klt_i <= k1_low[t2ci[IDFT_K1_SPLIT-1:0]];
    alt_r <= sa_c3_low[{three, s24cr[IDFT_SA_SPLIT-1:0]}];
    alt_i <= sa_c3_low[{three, s24ci[IDFT_SA_SPLIT-1:0]}];
    plt_r <= sapb_low[m32r[IDFT_SAPB_SPLIT-1:0]];
    plt_i <= sapb_low[m32i[IDFT_SAPB_SPLIT-1:0]];
  end

  // a radix-3 butterfly feeds x0, x1 and x4 with x2 = x3 = 0, takes c3 in
  // place of sa and half of t1 in place of a quarter. k1 t2 is forced to zero,
  // so y1 and y4 of this unit are y1 and y2 of the radix-3 butterfly
  logic signed [17:0] m3_scale;

  // m3_scale and three_1 have the same input and are kept apart, because
  // three_1 drives fabric logic and the multiplier wants its own register
  (* keep *) always_ff @(posedge clk) three_1 <= three;
  (* keep *) always_ff @(posedge clk) m3_scale <= three ? IDFT_C3_SCALE : IDFT_SA_SCALE;

  // the k1 multipliers also serve the radix-3 unit, whose c3 product splits at
  // the same place. k1 t2 is zero whenever they do, so the radix-5 copy of the
  // product is cleared then. the operand select sits in front of the operand
  // registers, so every multiplier input comes straight from a flip-flop
  localparam logic signed [27:0] K1_SCALE = cm_k1_high(21'sd1024);

  logic signed [10:0] kin_r, kin_i;
  logic signed [15:0] k_scale;
  logic signed [23:0] kp_r, kp_i;

  always_ff @(posedge clk) begin
    kin_r <= c3_load ? $signed(c3_high[0]) : three ? '0 : 11'(t2cr >>> IDFT_K1_SPLIT);
    kin_i <= c3_load ? $signed(c3_high[1]) : three ? '0 : 11'(t2ci >>> IDFT_K1_SPLIT);
  end

  (* keep *) always_ff @(posedge clk) k_scale <= c3_load ? 16'(IDFT_C3_SCALE) : 16'(K1_SCALE);

  always_comb begin
    kp_r = 24'(28'(kin_r) * 28'(k_scale));
    kp_i = 24'(28'(kin_i) * 28'(k_scale));
  end

  assign c3_product = {kp_i, kp_r};

  always_ff @(posedge clk) begin
    y0r_2 <= 25'(((28'(x0r) + 28'(t1r)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    y0i_2 <= 25'(((28'(x0i) + 28'(t1i)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    cr <= 24'(((28'(x0r) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(t1r) <<< (three_1 ? IDFT_GUARD - 1 : IDFT_GUARD - 2)));
    ci <= 24'(((28'(x0i) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(t1i) <<< (three_1 ? IDFT_GUARD - 1 : IDFT_GUARD - 2)));
    khr <= c3_en ? '0 : kp_r;
    khi <= c3_en ? '0 : kp_i;
    klr <= three_1 ? '0 : klt_r;
    kli <= three_1 ? '0 : klt_i;
    ahr <= 24'((29'(s24r >>> IDFT_SA_SPLIT) * 29'(m3_scale)) >>> 1);
    ahi <= 24'((29'(s24i >>> IDFT_SA_SPLIT) * 29'(m3_scale)) >>> 1);
    alr <= alt_r;
    ali <= alt_i;
    phr <= 24'(cm_sapb_high(s4r));
    phi <= 24'(cm_sapb_high(s4i));
    plr <= plt_r;
    pli <= plt_i;
    mhr <= 24'(cm_samb_high(s2r));
    mhi <= 24'(cm_samb_high(s2i));
    mlr <= IDFT_SAMB_LOW[s2r[IDFT_SAMB_SPLIT-1:0]];
    mli <= IDFT_SAMB_LOW[s2i[IDFT_SAMB_SPLIT-1:0]];
  end

  always_ff @(posedge clk) begin
    y0r_3 <= y0r_2;
    y0i_3 <= y0i_2;
    a1r <= 25'(cr) + (25'(khr) + 25'(klr));
    a1i <= 25'(ci) + (25'(khi) + 25'(kli));
    a2r <= 25'(cr) - (25'(khr) + 25'(klr));
    a2i <= 25'(ci) - (25'(khi) + 25'(kli));
    b1r <= (25'(ahr) + 25'(alr)) - (25'(phr) + 25'(plr));
    b1i <= (25'(ahi) + 25'(ali)) - (25'(phi) + 25'(pli));
    b2r <= (25'(ahr) + 25'(alr)) - (25'(mhr) + 25'(mlr));
    b2i <= (25'(ahi) + 25'(ali)) - (25'(mhi) + 25'(mli));
  end

  localparam int N = 10;
  logic [N-1:0][23:0] sum;
  logic signed [25:0] qr [5], qi [5];

  always_comb begin
    qr[0] = 26'(y0r_3);
    qi[0] = 26'(y0i_3);
    qr[1] = 26'(a1r) - 26'(b1i);
    qi[1] = 26'(a1i) + 26'(b1r);
    qr[2] = 26'(a2r) - 26'(b2i);
    qi[2] = 26'(a2i) + 26'(b2r);
    qr[3] = 26'(a2r) + 26'(b2i);
    qi[3] = 26'(a2i) - 26'(b2r);
    qr[4] = 26'(a1r) + 26'(b1i);
    qi[4] = 26'(a1i) - 26'(b1r);
    for (int k = 0; k < 5; k++) begin
      sum[2 * k] = 24'(qr[k] >>> 4);
      sum[2 * k + 1] = 24'(qi[k] >>> 4);
    end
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
