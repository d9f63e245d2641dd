module idft_radix4
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             pair,
  input  logic [3:0][35:0] x,
  output logic [3:0][27:0] yr,
  output logic [3:0][27:0] yi
);

  logic signed [18:0] tr [4], ti [4];
  logic signed [19:0] or1 [4], oi1 [4];
  logic signed [19:0] or2 [4], oi2 [4];
  logic signed [19:0] or3 [4], oi3 [4];
  logic pair_1;

  function automatic logic signed [18:0] re(input logic [3:0][35:0] v, input int k);
    return 19'($signed(v[k][35:18]));
  endfunction

  function automatic logic signed [18:0] im(input logic [3:0][35:0] v, input int k);
    return 19'($signed(v[k][17:0]));
  endfunction

  // first radix-2 level, which is the whole butterfly in pair mode
  always_ff @(posedge clk) begin
    tr[0] <= re(x, 0) + re(x, 2);
    ti[0] <= im(x, 0) + im(x, 2);
    tr[1] <= re(x, 0) - re(x, 2);
    ti[1] <= im(x, 0) - im(x, 2);
    tr[2] <= re(x, 1) + re(x, 3);
    ti[2] <= im(x, 1) + im(x, 3);
    tr[3] <= re(x, 1) - re(x, 3);
    ti[3] <= im(x, 1) - im(x, 3);
    pair_1 <= pair;
  end

  always_ff @(posedge clk) begin
    if (pair_1) begin
      for (int k = 0; k < 4; k++) begin
        or1[k] <= 20'(tr[k]);
        oi1[k] <= 20'(ti[k]);
      end
    end else begin
      or1[0] <= 20'(tr[0]) + 20'(tr[2]);
      oi1[0] <= 20'(ti[0]) + 20'(ti[2]);
      or1[1] <= 20'(tr[1]) - 20'(ti[3]);
      oi1[1] <= 20'(ti[1]) + 20'(tr[3]);
      or1[2] <= 20'(tr[0]) - 20'(tr[2]);
      oi1[2] <= 20'(ti[0]) - 20'(ti[2]);
      or1[3] <= 20'(tr[1]) + 20'(ti[3]);
      oi1[3] <= 20'(ti[1]) - 20'(tr[3]);
    end
    or2 <= or1;
    oi2 <= oi1;
    or3 <= or2;
    oi3 <= oi2;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      yr[k] = 28'(or3[k]) <<< IDFT_GUARD;
      yi[k] = 28'(oi3[k]) <<< IDFT_GUARD;
    end
  end

endmodule
