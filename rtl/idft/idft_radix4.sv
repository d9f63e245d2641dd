module idft_radix4
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             en,
  input  logic             pair,
  input  logic             shift,
  input  logic [3:0][35:0] x,
  input  logic             direct_en,
  input  logic [3:0][31:0] direct,
  output logic [3:0][35:0] y
);

  logic signed [18:0] xr [4], xi [4];
  logic signed [19:0] tr [4], ti [4];
  logic signed [20:0] or1 [4], oi1 [4];
  logic pair_1, pair_2, en_1, en_2, en_3;
  logic shift_1, shift_2, shift_3;

  // the rounding offset of the output stage goes in with x0 (and x1 in pair
  // mode), because every output carries those inputs with weight one. direct
  // words of the first pass enter scaled by four and always shift by one
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic add;
      logic [35:0] word;
      word = direct_en ? {direct[k][31:16], 2'b00, direct[k][15:0], 2'b00} : x[k];
      add = direct_en ? k == 0 : shift && (k == 0 || (k == 1 && pair));
      xr[k] <= 19'($signed(word[35:18])) + 19'(add);
      xi[k] <= 19'($signed(word[17:0])) + 19'(add);
    end
    pair_1 <= pair && !direct_en;
    shift_1 <= shift || direct_en;
    en_1 <= en || direct_en;
  end

  // first radix-2 level, which is the whole butterfly in pair mode
  always_ff @(posedge clk) begin
    tr[0] <= 20'(xr[0]) + 20'(xr[2]);
    ti[0] <= 20'(xi[0]) + 20'(xi[2]);
    tr[1] <= 20'(xr[0]) - 20'(xr[2]);
    ti[1] <= 20'(xi[0]) - 20'(xi[2]);
    tr[2] <= 20'(xr[1]) + 20'(xr[3]);
    ti[2] <= 20'(xi[1]) + 20'(xi[3]);
    tr[3] <= 20'(xr[1]) - 20'(xr[3]);
    ti[3] <= 20'(xi[1]) - 20'(xi[3]);
    pair_2 <= pair_1;
    shift_2 <= shift_1;
    en_2 <= en_1;
  end

  always_ff @(posedge clk) begin
    if (pair_2) begin
      for (int k = 0; k < 4; k++) begin
        or1[k] <= 21'(tr[k]);
        oi1[k] <= 21'(ti[k]);
      end
    end else begin
      or1[0] <= 21'(tr[0]) + 21'(tr[2]);
      oi1[0] <= 21'(ti[0]) + 21'(ti[2]);
      or1[1] <= 21'(tr[1]) - 21'(ti[3]);
      oi1[1] <= 21'(ti[1]) + 21'(tr[3]);
      or1[2] <= 21'(tr[0]) - 21'(tr[2]);
      oi1[2] <= 21'(ti[0]) - 21'(ti[2]);
      or1[3] <= 21'(tr[1]) + 21'(ti[3]);
      oi1[3] <= 21'(ti[1]) - 21'(tr[3]);
    end
    shift_3 <= shift_2;
    en_3 <= en_2;
  end

  localparam int N = 8;
  logic [N-1:0][23:0] sum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[2 * k] = 24'(or1[k]);
      sum[2 * k + 1] = 24'(oi1[k]);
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
