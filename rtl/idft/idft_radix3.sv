module idft_radix3
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             en,
  input  logic             shift,
  input  logic [2:0][35:0] x,
  output logic [2:0][27:0] yr,
  output logic [2:0][27:0] yi
);

  logic signed [20:0] x0r, x0i, sr, si, dr, di;
  // every value past the first level fits 24 bits for 18-bit inputs
  logic signed [23:0] y0r_2, y0i_2, ar_2, ai_2, blr, bli, bhr, bhi;
  logic signed [23:0] y0r_3, y0i_3, ar_3, ai_3, br_3, bi_3;
  logic signed [23:0] q0r, q0i, q1r, q1i, q2r, q2i;
  logic en_1, en_2, en_3, low;

  always_ff @(posedge clk) begin
    en_1 <= en;
    low <= !shift;
    en_2 <= en_1;
    en_3 <= en_2;
  end

  always_ff @(posedge clk) begin
    x0r <= 21'($signed(x[0][35:18])) + 21'(shift);
    x0i <= 21'($signed(x[0][17:0])) + 21'(shift);
    sr <= 21'($signed(x[1][35:18])) + 21'($signed(x[2][35:18]));
    si <= 21'($signed(x[1][17:0])) + 21'($signed(x[2][17:0]));
    dr <= 21'($signed(x[1][35:18])) - 21'($signed(x[2][35:18]));
    di <= 21'($signed(x[1][17:0])) - 21'($signed(x[2][17:0]));
  end

  always_ff @(posedge clk) begin
    y0r_2 <= 24'(((28'(x0r) + 28'(sr)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    y0i_2 <= 24'(((28'(x0i) + 28'(si)) <<< IDFT_GUARD) | 28'({low, 3'b000}));
    ar_2 <= 24'(((28'(x0r) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(sr) <<< (IDFT_GUARD - 1)));
    ai_2 <= 24'(((28'(x0i) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(si) <<< (IDFT_GUARD - 1)));
    blr <= 24'(cm_c3_lo(dr));
    bli <= 24'(cm_c3_lo(di));
    bhr <= 24'(cm_c3_hi(dr));
    bhi <= 24'(cm_c3_hi(di));
  end

  always_ff @(posedge clk) begin
    y0r_3 <= y0r_2;
    y0i_3 <= y0i_2;
    ar_3 <= ar_2;
    ai_3 <= ai_2;
    br_3 <= blr + bhr;
    bi_3 <= bli + bhi;
  end

  always_ff @(posedge clk) begin
    if (en_3) begin
      q0r <= y0r_3;
      q0i <= y0i_3;
      q1r <= ar_3 - bi_3;
      q1i <= ai_3 + br_3;
      q2r <= ar_3 + bi_3;
      q2i <= ai_3 - br_3;
    end else begin
      {q0r, q0i, q1r, q1i, q2r, q2i} <= '0;
    end
  end

  assign yr = {28'(q2r), 28'(q1r), 28'(q0r)};
  assign yi = {28'(q2i), 28'(q1i), 28'(q0i)};

endmodule
