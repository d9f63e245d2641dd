module idft_radix5
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             en,
  input  logic             shift,
  input  logic [4:0][35:0] x,
  output logic [4:0][27:0] yr,
  output logic [4:0][27:0] yi
);

  logic signed [20:0] xr [5], xi [5];
  logic signed [20:0] x0r, x0i, t1r, t1i, t2r, t2i, s24r, s24i, s2r, s2i, s4r, s4i;
  logic signed [27:0] y0r_2, y0i_2, cr, ci;
  logic signed [27:0] klr, kli, khr, khi, alr, ali, ahr, ahi;
  logic signed [27:0] plr, pli, phr, phi, mlr, mli, mhr, mhi;
  logic signed [27:0] y0r_3, y0i_3, a1r, a1i, a2r, a2i, b1r, b1i, b2r, b2i;
  logic signed [27:0] q0r, q0i, q1r, q1i, q2r, q2i, q3r, q3i, q4r, q4i;
  logic en_1, en_2, en_3, low;

  always_ff @(posedge clk) begin
    en_1 <= en;
    low <= !shift;
    en_2 <= en_1;
    en_3 <= en_2;
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      xr[k] = 21'($signed(x[k][35:18]));
      xi[k] = 21'($signed(x[k][17:0]));
    end
  end

  // sums and differences, two adder levels
  always_ff @(posedge clk) begin
    x0r <= xr[0] + 21'(shift);
    x0i <= xi[0] + 21'(shift);
    s2r <= xr[1] - xr[4];
    s2i <= xi[1] - xi[4];
    s4r <= xr[3] - xr[2];
    s4i <= xi[3] - xi[2];
    t1r <= (xr[1] + xr[4]) + (xr[2] + xr[3]);
    t1i <= (xi[1] + xi[4]) + (xi[2] + xi[3]);
    t2r <= (xr[1] + xr[4]) - (xr[2] + xr[3]);
    t2i <= (xi[1] + xi[4]) - (xi[2] + xi[3]);
    s24r <= (xr[1] - xr[4]) + (xr[3] - xr[2]);
    s24i <= (xi[1] - xi[4]) + (xi[3] - xi[2]);
  end

  // constant products as two partial sums each
  always_ff @(posedge clk) begin
    y0r_2 <= ((28'(x0r) + 28'(t1r)) <<< IDFT_GUARD) | 28'({low, 3'b000});
    y0i_2 <= ((28'(x0i) + 28'(t1i)) <<< IDFT_GUARD) | 28'({low, 3'b000});
    cr <= ((28'(x0r) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(t1r) <<< (IDFT_GUARD - 2));
    ci <= ((28'(x0i) <<< IDFT_GUARD) | 28'({low, 3'b000})) - (28'(t1i) <<< (IDFT_GUARD - 2));
    klr <= cm_k1_lo(t2r);
    kli <= cm_k1_lo(t2i);
    khr <= cm_k1_hi(t2r);
    khi <= cm_k1_hi(t2i);
    alr <= cm_sa_lo(s24r);
    ali <= cm_sa_lo(s24i);
    ahr <= cm_sa_hi(s24r);
    ahi <= cm_sa_hi(s24i);
    plr <= cm_sapb_lo(s4r);
    pli <= cm_sapb_lo(s4i);
    phr <= cm_sapb_hi(s4r);
    phi <= cm_sapb_hi(s4i);
    mlr <= cm_samb_lo(s2r);
    mli <= cm_samb_lo(s2i);
    mhr <= cm_samb_hi(s2r);
    mhi <= cm_samb_hi(s2i);
  end

  always_ff @(posedge clk) begin
    y0r_3 <= y0r_2;
    y0i_3 <= y0i_2;
    a1r <= cr + (klr + khr);
    a1i <= ci + (kli + khi);
    a2r <= cr - (klr + khr);
    a2i <= ci - (kli + khi);
    b1r <= (alr + ahr) - (plr + phr);
    b1i <= (ali + ahi) - (pli + phi);
    b2r <= (alr + ahr) - (mlr + mhr);
    b2i <= (ali + ahi) - (mli + mhi);
  end

  always_ff @(posedge clk) begin
    if (en_3) begin
      q0r <= y0r_3;
      q0i <= y0i_3;
      q1r <= a1r - b1i;
      q1i <= a1i + b1r;
      q2r <= a2r - b2i;
      q2i <= a2i + b2r;
      q3r <= a2r + b2i;
      q3i <= a2i - b2r;
      q4r <= a1r + b1i;
      q4i <= a1i - b1r;
    end else begin
      {q0r, q0i, q1r, q1i, q2r, q2i, q3r, q3i, q4r, q4i} <= '0;
    end
  end

  assign yr = {q4r, q3r, q2r, q1r, q0r};
  assign yi = {q4i, q3i, q2i, q1i, q0i};

endmodule
