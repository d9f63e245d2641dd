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
  output logic [3:0][27:0] yr,
  output logic [3:0][27:0] yi
);

  logic signed [18:0] xr [4], xi [4];
  logic signed [19:0] tr [4], ti [4];
  logic signed [20:0] or1 [4], oi1 [4];
  logic signed [20:0] or3 [4], oi3 [4];
  logic pair_1, pair_2, en_1, en_2, en_3, low_3;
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

  always_ff @(posedge clk) begin
    or3 <= en_3 ? or1 : '{default: '0};
    oi3 <= en_3 ? oi1 : '{default: '0};
    low_3 <= en_3 && !shift_3;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      yr[k] = {24'(or3[k]), low_3, 3'b000};
      yi[k] = {24'(oi3[k]), low_3, 3'b000};
    end
  end

endmodule
