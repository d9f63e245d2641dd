module idft_pass
  import idft_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  idft_pass_t       cfg,
  input  logic             first,
  input  logic             group,
  input  logic [8:0]       quarter,
  input  logic [9:0]       in_base,
  output logic             busy,

  output logic [9:0]       ib_addr,
  input  logic [3:0][31:0] ib_data,
  output logic             wk_group,
  output logic [8:0]       wk_addr,
  input  logic [3:0][35:0] wk_data,

  output logic             wr_en,
  output logic             wr_group,
  output logic [8:0]       wr_addr,
  output logic [3:0][35:0] wr_data
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       group;
    logic [1:0] radix;
    logic [1:0] shift;
    logic       last_row;
    logic [2:0] row;
    logic [8:0] addr;
    logic [7:0] stride;
  } row_t;

  typedef struct packed {
    logic       valid;
    logic       work;
    logic       final_step;
    logic [1:0] radix;
    logic [1:0] shift;
    logic [1:0] step;
    logic       group;
    logic [8:0] gbase;
    logic [7:0] stride;
  } step_t;

  // pass settings

  logic       running;
  logic [8:0] rows_left;
  logic       is_first, is_group;
  logic [1:0] radix;
  logic [2:0] rmax;
  logic [1:0] shift;
  logic [7:0] stride, span;
  logic [8:0] stride_r;
  logic [1:0] table_id;
  logic [6:0] dstep;
  logic [9:0] rbase;

  // iterator

  logic [2:0] row;
  logic [8:0] addr, hi, lo;
  logic [7:0] lo_other;
  // twiddle base of each lane, its lower digits times the table step
  logic [3:0][7:0] dlane, lbase;

  function automatic logic [7:0] lane_base(input logic [5:0] unit, input int t);
    case (t)
      0: return '0;
      1: return 8'(unit);
      2: return 8'({unit, 1'b0});
      default: return 8'({unit, 1'b0}) + 8'(unit);
    endcase
  endfunction

  function automatic logic [8:0] times_radix(input logic [7:0] v, input logic [1:0] code);
    case (code)
      2'd0: return 9'({v, 2'b0});
      2'd1: return 9'({v, 1'b0});
      2'd2: return 9'({v, 1'b0}) + 9'(v);
      default: return 9'({v, 2'b0}) + 9'(v);
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rows_left <= '0;
    end else if (start) begin
      running <= 1'b1;
      rows_left <= quarter;
    end else if (running) begin
      rows_left <= rows_left - 9'd1;
      if (rows_left == 9'd1) running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      is_first <= first;
      is_group <= group;
      radix <= cfg.radix;
      rmax <= 3'(radix_of(cfg.radix) - 1);
      shift <= cfg.shift;
      stride <= cfg.stride;
      span <= cfg.span;
      stride_r <= times_radix(cfg.stride, cfg.radix);
      table_id <= cfg.table_id;
      dstep <= cfg.dstep;
      rbase <= in_base;
      row <= '0;
      addr <= '0;
      hi <= '0;
      lo <= '0;
      lo_other <= '0;
      for (int t = 0; t < 4; t++) begin
        lbase[t] <= lane_base(cfg.lunit, t);
        dlane[t] <= lane_base(cfg.lunit, t);
      end
    end else if (running) begin
      if (row == rmax) begin
        row <= '0;
        if (lo + 9'd1 == 9'(stride)) begin
          lo <= '0;
          lo_other <= '0;
          dlane <= lbase;
          hi <= hi + stride_r;
          addr <= hi + stride_r;
        end else begin
          lo <= lo + 9'd1;
          addr <= hi + lo + 9'd1;
          if (lo_other + 8'd1 == span) begin
            lo_other <= '0;
            for (int t = 0; t < 4; t++) dlane[t] <= dlane[t] + 8'(dstep);
          end else begin
            lo_other <= lo_other + 8'd1;
          end
        end
      end else begin
        row <= row + 3'd1;
        addr <= addr + 9'(stride);
      end
    end
  end

  assign busy = running;
  assign ib_addr = rbase + 10'(addr);
  assign wk_addr = addr;
  assign wk_group = is_group;

  // twiddle exponents of the four lanes

  logic [3:0][7:0] exponent;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      case (row)
        3'd0: exponent[t] = '0;
        3'd1: exponent[t] = dlane[t];
        3'd2: exponent[t] = {dlane[t][6:0], 1'b0};
        3'd3: exponent[t] = {dlane[t][6:0], 1'b0} + dlane[t];
        default: exponent[t] = {dlane[t][5:0], 2'b0};
      endcase
    end
  end

  // row pipeline

  row_t tok1, tok2, tok3, tok4, tok5, tok6;
  logic [3:0][7:0] e1;
  logic [1:0] tab1;
  logic [3:0][35:0] w3;
  logic [3:0][31:0] ib2;
  logic [3:0][35:0] wk2;
  logic [3:0][35:0] x3;
  logic signed [35:0] prr [4], pii [4], pri [4], pir [4];
  logic signed [20:0] sr5 [4], si5 [4];
  logic [3:0][35:0] tw6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok1 <= '0;
      tok2 <= '0;
      tok3 <= '0;
      tok4 <= '0;
      tok5 <= '0;
      tok6 <= '0;
    end else begin
      tok1.valid <= running;
      tok1.first <= is_first;
      tok1.group <= is_group;
      tok1.radix <= radix;
      tok1.shift <= shift;
      tok1.last_row <= row == rmax;
      tok1.row <= row;
      tok1.addr <= addr;
      tok1.stride <= stride;
      tok2 <= tok1;
      tok3 <= tok2;
      tok4 <= tok3;
      tok5 <= tok4;
      tok6 <= tok5;
    end
  end

  always_ff @(posedge clk) begin
    e1 <= exponent;
    tab1 <= table_id;
  end

  // table read and quadrant rotation in two stages
  typedef struct packed {
    logic [35:0] raw;
    logic [1:0]  quad;
  } tw_raw_t;

  function automatic tw_raw_t lookup(input logic [1:0] tab, input logic [7:0] e);
    tw_raw_t r;
    r = '0;
    case (tab)
      2'd0: begin
        r.quad = e[7:6];
        r.raw = idft_quadrant256(e[5:0]);
      end
      2'd1: r.raw = idft_twiddle243(e);
      default: r.raw = idft_twiddle25(e);
    endcase
    return r;
  endfunction

  function automatic logic [35:0] fixup(input tw_raw_t r);
    logic [17:0] c, s;
    c = r.raw[35:18];
    s = r.raw[17:0];
    case (r.quad)
      2'd0: return {c, s};
      2'd1: return {18'(-$signed(s)), c};
      2'd2: return {18'(-$signed(c)), 18'(-$signed(s))};
      default: return {s, 18'(-$signed(c))};
    endcase
  endfunction

  // lanes 1 to 3 only ever need the radix-4 table, the others share lane 0's twiddle
  tw_raw_t raw2 [4];
  tw_raw_t raw_shared;

  always_comb raw_shared = lookup(tab1, e1[0]);

  always_ff @(posedge clk) begin
    raw2[0] <= raw_shared;
    for (int t = 1; t < 4; t++) raw2[t] <= tab1 == 2'd0 ? lookup(2'd0, e1[t]) : raw_shared;
    ib2 <= ib_data;
    wk2 <= wk_data;
  end

  function automatic logic [17:0] sat18(input logic signed [20:0] v);
    if (v[20:17] == '0 || v[20:17] == '1) return v[17:0];
    return v[20] ? 18'h20000 : 18'h1ffff;
  endfunction

  // first pass: radix 4 across the lanes on the raw input, doubled
  logic [3:0][35:0] lane_bfly;

  always_comb begin
    logic signed [19:0] ar, ai, br, bi, cr, ci, dr, di;
    logic signed [20:0] yr [4], yi [4];
    ar = 20'($signed(ib2[0][31:16])) + 20'($signed(ib2[2][31:16]));
    ai = 20'($signed(ib2[0][15:0])) + 20'($signed(ib2[2][15:0]));
    br = 20'($signed(ib2[0][31:16])) - 20'($signed(ib2[2][31:16]));
    bi = 20'($signed(ib2[0][15:0])) - 20'($signed(ib2[2][15:0]));
    cr = 20'($signed(ib2[1][31:16])) + 20'($signed(ib2[3][31:16]));
    ci = 20'($signed(ib2[1][15:0])) + 20'($signed(ib2[3][15:0]));
    dr = 20'($signed(ib2[1][31:16])) - 20'($signed(ib2[3][31:16]));
    di = 20'($signed(ib2[1][15:0])) - 20'($signed(ib2[3][15:0]));
    yr[0] = 21'(ar + cr) <<< 1;
    yi[0] = 21'(ai + ci) <<< 1;
    yr[1] = 21'(br - di) <<< 1;
    yi[1] = 21'(bi + dr) <<< 1;
    yr[2] = 21'(ar - cr) <<< 1;
    yi[2] = 21'(ai - ci) <<< 1;
    yr[3] = 21'(br + di) <<< 1;
    yi[3] = 21'(bi - dr) <<< 1;
    for (int t = 0; t < 4; t++) lane_bfly[t] = {sat18(yr[t]), sat18(yi[t])};
  end

  always_ff @(posedge clk) begin
    x3 <= tok2.first ? lane_bfly : wk2;
    for (int t = 0; t < 4; t++) w3[t] <= fixup(raw2[t]);
  end

  // twiddle multipliers, four MULT18X18D per lane
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      prr[t] <= $signed(x3[t][35:18]) * $signed(w3[t][35:18]);
      pii[t] <= $signed(x3[t][17:0]) * $signed(w3[t][17:0]);
      pri[t] <= $signed(x3[t][35:18]) * $signed(w3[t][17:0]);
      pir[t] <= $signed(x3[t][17:0]) * $signed(w3[t][35:18]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic signed [36:0] vr, vi;
      vr = 37'(prr[t]) - 37'(pii[t]) + 37'sd32768;
      vi = 37'(pri[t]) + 37'(pir[t]) + 37'sd32768;
      sr5[t] <= 21'(vr >>> 16);
      si5[t] <= 21'(vi >>> 16);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) tw6[t] <= {sat18(sr5[t]), sat18(si5[t])};
  end

  // group collection

  logic [4:0][3:0][35:0] collect, bank;
  logic [8:0] gbase_row0;
  logic       c_active;
  logic [2:0] c_step;
  logic [1:0] c_radix, c_shift;
  logic       c_group;
  logic [8:0] c_gbase;
  logic [7:0] c_stride;
  logic [2:0] c_rmax;

  always_ff @(posedge clk) begin
    if (tok6.valid && !tok6.first) begin
      collect[tok6.row] <= tw6;
      if (tok6.row == 3'd0) gbase_row0 <= tok6.addr;
      if (tok6.last_row) begin
        for (int j = 0; j < 5; j++)
          for (int t = 0; t < 4; t++)
            bank[j][t] <= (3'(j) == tok6.row) ? tw6[t] : collect[j][t];
        c_radix <= tok6.radix;
        c_shift <= tok6.shift;
        c_group <= tok6.group;
        c_gbase <= gbase_row0;
        c_stride <= tok6.stride;
        c_rmax <= tok6.row;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_active <= 1'b0;
      c_step <= '0;
    end else if (tok6.valid && !tok6.first && tok6.last_row) begin
      c_active <= 1'b1;
      c_step <= '0;
    end else if (c_active) begin
      c_step <= c_step + 3'd1;
      if (c_step == c_rmax) c_active <= 1'b0;
    end
  end

  // butterfly inputs

  logic [1:0] k2;
  logic [3:0][35:0] in4;
  logic [2:0][35:0] in3a, in3b;
  logic [4:0][35:0] in5;
  logic pair;

  always_comb begin
    k2 = c_step[1:0];
    pair = c_radix == 2'd1;
    for (int j = 0; j < 5; j++) in5[j] = bank[j][k2];
    for (int j = 0; j < 3; j++) begin
      in3a[j] = bank[j][{k2[0], 1'b0}];
      in3b[j] = bank[j][{k2[0], 1'b1}];
    end
    if (pair) begin
      in4[0] = bank[0][{k2[0], 1'b0}];
      in4[2] = bank[1][{k2[0], 1'b0}];
      in4[1] = bank[0][{k2[0], 1'b1}];
      in4[3] = bank[1][{k2[0], 1'b1}];
    end else begin
      for (int j = 0; j < 4; j++) in4[j] = bank[j][k2];
    end
  end

  logic [3:0][27:0] r4r, r4i;
  logic [2:0][27:0] r3ar, r3ai, r3br, r3bi;
  logic [4:0][27:0] r5r, r5i;

  idft_radix4 u_radix4 (.clk, .pair, .x(in4), .yr(r4r), .yi(r4i));
  idft_radix3 u_radix3a (.clk, .x(in3a), .yr(r3ar), .yi(r3ai));
  idft_radix3 u_radix3b (.clk, .x(in3b), .yr(r3br), .yi(r3bi));
  idft_radix5 u_radix5 (.clk, .x(in5), .yr(r5r), .yi(r5i));

  // step information follows the four butterfly stages
  step_t st0, st1, st2, st3, st4, st5;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t st6;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    st0.valid = c_active;
    st0.work = c_active && ((c_radix == 2'd1 || c_radix == 2'd2) ? c_step < 3'd2 : c_step < 3'd4);
    st0.final_step = c_step == c_rmax;
    st0.radix = c_radix;
    st0.shift = c_shift;
    st0.step = c_step[1:0];
    st0.group = c_group;
    st0.gbase = c_gbase;
    st0.stride = c_stride;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1 <= '0;
      st2 <= '0;
      st3 <= '0;
      st4 <= '0;
      st5 <= '0;
      st6 <= '0;
    end else begin
      st1 <= st0;
      st2 <= st1;
      st3 <= st2;
      st4 <= st3;
      st5 <= st4;
      st6 <= st5;
    end
  end

  // rounding, one per output position

  function automatic logic [17:0] round_sat(input logic [27:0] v, input logic [1:0] s);
    logic signed [27:0] x;
    logic signed [27:0] y;
    x = $signed(v) + $signed(28'd8 << s);
    case (s)
      2'd0: y = x >>> 4;
      2'd1: y = x >>> 5;
      2'd2: y = x >>> 6;
      default: y = x >>> 7;
    endcase
    // in range when the bits above the 18-bit sign are copies of it
    if (y[27:17] == '0 || y[27:17] == '1) return y[17:0];
    return y[27] ? 18'h20000 : 18'h1ffff;
  endfunction

  logic [4:0][27:0] er, ei;
  logic [2:0][27:0] orr, oi;
  logic [4:0][35:0] even;
  logic [2:0][35:0] odd;
  logic [1:0] lane_e;
  logic dual;

  always_comb begin
    er = '0;
    ei = '0;
    orr = '0;
    oi = '0;
    dual = 1'b0;
    lane_e = st4.step;
    case (st4.radix)
      2'd0: begin
        for (int q = 0; q < 4; q++) begin
          er[q] = r4r[q];
          ei[q] = r4i[q];
        end
      end
      2'd1: begin
        dual = 1'b1;
        lane_e = {st4.step[0], 1'b0};
        er[0] = r4r[0];
        ei[0] = r4i[0];
        er[1] = r4r[1];
        ei[1] = r4i[1];
        orr[0] = r4r[2];
        oi[0] = r4i[2];
        orr[1] = r4r[3];
        oi[1] = r4i[3];
      end
      2'd2: begin
        dual = 1'b1;
        lane_e = {st4.step[0], 1'b0};
        for (int q = 0; q < 3; q++) begin
          er[q] = r3ar[q];
          ei[q] = r3ai[q];
          orr[q] = r3br[q];
          oi[q] = r3bi[q];
        end
      end
      default: begin
        er = r5r;
        ei = r5i;
      end
    endcase
  end

  // rounding in a stage of its own
  logic [4:0][27:0] er5, ei5;
  logic [2:0][27:0] or5, oi5;
  logic [1:0] lane_e5;
  logic dual5;

  always_ff @(posedge clk) begin
    er5 <= er;
    ei5 <= ei;
    or5 <= orr;
    oi5 <= oi;
    lane_e5 <= lane_e;
    dual5 <= dual;
  end

  logic [1:0] lane_e6;
  logic dual6;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 5; q++) even[q] <= {round_sat(er5[q], st5.shift), round_sat(ei5[q], st5.shift)};
    for (int q = 0; q < 3; q++) odd[q] <= {round_sat(or5[q], st5.shift), round_sat(oi5[q], st5.shift)};
    lane_e6 <= lane_e5;
    dual6 <= dual5;
  end

  logic [4:0][3:0][35:0] obuf, obuf_next, wbank;

  always_comb begin
    obuf_next = obuf;
    if (st6.work) begin
      for (int q = 0; q < 5; q++) obuf_next[q][lane_e6] = even[q];
      if (dual6)
        for (int q = 0; q < 3; q++) obuf_next[q][{lane_e6[1], 1'b1}] = odd[q];
    end
  end

  always_ff @(posedge clk) begin
    obuf <= obuf_next;
    if (st6.valid && st6.final_step) wbank <= obuf_next;
  end

  // write-back

  logic       w_active;
  logic [2:0] w_row, w_rmax;
  logic       w_group;
  logic [8:0] w_addr;
  logic [7:0] w_stride;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_row <= '0;
    end else if (st6.valid && st6.final_step) begin
      w_active <= 1'b1;
      w_row <= '0;
    end else if (w_active) begin
      w_row <= w_row + 3'd1;
      if (w_row == w_rmax) w_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st6.valid && st6.final_step) begin
      w_rmax <= 3'(radix_of(st6.radix) - 1);
      w_group <= st6.group;
      w_addr <= st6.gbase;
      w_stride <= st6.stride;
    end else if (w_active) begin
      w_addr <= w_addr + 9'(w_stride);
    end
  end

  always_comb begin
    if (tok6.valid && tok6.first) begin
      wr_en = 1'b1;
      wr_group = tok6.group;
      wr_addr = tok6.addr;
      wr_data = tw6;
    end else begin
      wr_en = w_active;
      wr_group = w_group;
      wr_addr = w_addr;
      wr_data = wbank[w_row];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (tok6.valid && tok6.first && w_active)
      $error("idft_pass: first-pass write meets a group write");
    if (tok6.valid && !tok6.first && tok6.last_row && c_active && c_step != c_rmax)
      $error("idft_pass: group loaded while the butterflies are busy");
    if (st6.valid && st6.final_step && w_active && w_row != w_rmax)
      $error("idft_pass: write bank reloaded before it was written out");
  end
`endif

endmodule
