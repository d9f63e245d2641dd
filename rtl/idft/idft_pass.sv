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
  input  logic [10:0]      in_base,
  output logic             busy,

  output logic [10:0]      ib_addr,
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
    logic       shift;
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
    logic       shift;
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
  logic       shift;
  logic [7:0] stride, span;
  logic [8:0] stride_r;
  logic [1:0] table_id;
  logic [6:0] dstep;
  logic [10:0] ib_ptr;

  // iterator

  logic [2:0] row;
  // row == rmax, lo + 1 == stride and lo_other + 1 == span, kept a cycle ahead
  logic       at_rmax, lo_wrap, other_wrap;
  logic [8:0] addr, hi, lo;
  logic [7:0] lo_other;
  // twiddle base of each lane, its lower digits times the table step
  logic [3:0][7:0] dlane, lbase, dlane3, lbase3;
  logic [7:0] dstep3;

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
      shift <= cfg.shift[0];
      stride <= cfg.stride;
      span <= cfg.span;
      stride_r <= times_radix(cfg.stride, cfg.radix);
      table_id <= cfg.table_id;
      dstep <= cfg.dstep;
      dstep3 <= 8'({cfg.dstep, 1'b0}) + 8'(cfg.dstep);
      ib_ptr <= in_base;
      row <= '0;
      addr <= '0;
      hi <= '0;
      lo <= '0;
      lo_other <= '0;
      at_rmax <= 1'b0;
      lo_wrap <= cfg.stride == 8'd1;
      other_wrap <= cfg.span == 8'd1;
      for (int t = 0; t < 4; t++) begin
        lbase[t] <= lane_base(cfg.lunit, t);
        dlane[t] <= lane_base(cfg.lunit, t);
        lbase3[t] <= lane_base(cfg.lunit, t) + 8'({lane_base(cfg.lunit, t), 1'b0});
        dlane3[t] <= lane_base(cfg.lunit, t) + 8'({lane_base(cfg.lunit, t), 1'b0});
      end
    end else if (running) begin
      ib_ptr <= ib_ptr == 11'(POOL_WORDS - 1) ? '0 : ib_ptr + 11'd1;
      at_rmax <= !at_rmax && row + 3'd1 == rmax;
      if (at_rmax) begin
        row <= '0;
        lo_wrap <= lo_wrap ? stride == 8'd1 : lo + 9'd2 == 9'(stride);
        other_wrap <= (lo_wrap || other_wrap) ? span == 8'd1 : lo_other + 8'd2 == span;
        if (lo_wrap) begin
          lo <= '0;
          lo_other <= '0;
          dlane <= lbase;
          dlane3 <= lbase3;
          hi <= hi + stride_r;
          addr <= hi + stride_r;
        end else begin
          lo <= lo + 9'd1;
          addr <= hi + lo + 9'd1;
          if (other_wrap) begin
            lo_other <= '0;
            for (int t = 0; t < 4; t++) begin
              dlane[t] <= dlane[t] + 8'(dstep);
              dlane3[t] <= dlane3[t] + dstep3;
            end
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
  assign ib_addr = ib_ptr;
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
        3'd3: exponent[t] = dlane3[t];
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
      tok1.last_row <= at_rmax;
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

  // W243 keeps its first half, the rest is the conjugate of W243^(243-e)
  logic conj1;
  logic [1:0] tab2;

  // radix-3 passes use rows 1 and 2 only, and their base changes at row 0, so
  // the folded exponents are computed one cycle ahead of use
  logic [7:0] fold1, fold2;
  logic       conj_f1, conj_f2;

  always_ff @(posedge clk) begin
    logic [7:0] twice;
    twice = {dlane[0][6:0], 1'b0};
    conj_f1 <= dlane[0] > 8'd121;
    fold1 <= dlane[0] > 8'd121 ? 8'd243 - dlane[0] : dlane[0];
    conj_f2 <= twice > 8'd121;
    fold2 <= twice > 8'd121 ? 8'd243 - twice : twice;
  end

  // the reset keeps synthesis from merging e1 into the tables as a read
  // register, which would put the exponent logic and the table in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1 <= '0;
      conj1 <= 1'b0;
      tab1 <= '0;
    end else begin
      e1 <= exponent;
      conj1 <= 1'b0;
      if (table_id == 2'd1) begin
        e1[0] <= row == 3'd1 ? fold1 : row == 3'd2 ? fold2 : '0;
        conj1 <= row == 3'd1 ? conj_f1 : row == 3'd2 && conj_f2;
      end
      tab1 <= table_id;
    end
  end

  always_ff @(posedge clk) tab2 <= tab1;

  // table read and quadrant rotation in two stages
  typedef struct packed {
    logic [35:0] raw;
    logic [1:0]  quad;
    logic        conj;
  } tw_raw_t;

  function automatic tw_raw_t lookup(input logic [1:0] tab, input logic [7:0] e, input logic conj);
    tw_raw_t r;
    r = '0;
    case (tab)
      2'd0: begin
        r.quad = e[7:6];
        r.raw = IDFT_W256_QUADRANT[e[5:0]];
      end
      2'd1: begin
        r.conj = conj;
        r.raw = IDFT_W243_HALF[7'(e)];
      end
      default: r.raw = IDFT_W25[5'(e)];
    endcase
    return r;
  endfunction

  function automatic logic [35:0] fixup(input tw_raw_t r);
    logic [17:0] c, s;
    c = r.raw[35:18];
    s = r.raw[17:0];
    case (r.quad)
      2'd0: return {c, r.conj ? 18'(-$signed(s)) : s};
      2'd1: return {18'(-$signed(s)), c};
      2'd2: return {18'(-$signed(c)), 18'(-$signed(s))};
      default: return {s, 18'(-$signed(c))};
    endcase
  endfunction

  // lanes 1 to 3 only ever need the radix-4 table, the others share lane 0's twiddle
  // W243 has the deepest table, so its output gets a register of its own and
  // the table select moves into the next stage
  tw_raw_t raw2 [4];
  tw_raw_t raw243, shared2;

  assign shared2 = tab2 == 2'd1 ? raw243 : raw2[0];

  always_ff @(posedge clk) begin
    raw2[0] <= lookup(tab1 == 2'd1 ? 2'd2 : tab1, e1[0], 1'b0);
    raw243 <= lookup(2'd1, e1[0], conj1);
    for (int t = 1; t < 4; t++) raw2[t] <= lookup(2'd0, e1[t], 1'b0);
    ib2 <= ib_data;
    wk2 <= wk_data;
  end

  function automatic logic [17:0] sat18(input logic signed [20:0] v);
    if (v[20:17] == '0 || v[20:17] == '1) return v[17:0];
    return v[20] ? 18'h20000 : 18'h1ffff;
  endfunction

  // first pass: radix 4 across the lanes on the raw input, doubled
  logic [3:0][35:0] lane_bfly, first3, first4, first5, first6;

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
    x3 <= wk2;
    w3[0] <= fixup(shared2);
    for (int t = 1; t < 4; t++) w3[t] <= fixup(tab2 == 2'd0 ? raw2[t] : shared2);
  end

  // the first pass needs no twiddle and goes straight to the write port
  always_ff @(posedge clk) begin
    first3 <= lane_bfly;
    first4 <= first3;
    first5 <= first4;
    first6 <= first5;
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

  // rows shift through chain, so row j of a radix-r group sits at position r-1-j
  logic [3:0][3:0][35:0] chain;
  logic [4:0][3:0][35:0] bank;
  logic [8:0] gbase_row0;
  logic       c_active;
  logic [2:0] c_step;
  logic [1:0] c_radix;
  logic       c_shift;
  logic       c_group;
  logic [8:0] c_gbase;
  logic [7:0] c_stride;
  logic [2:0] c_rmax;

  always_ff @(posedge clk) begin
    if (tok6.valid && !tok6.first) begin
      chain <= {chain[2:0], tw6};
      if (tok6.row == 3'd0) gbase_row0 <= tok6.addr;
      if (tok6.last_row) begin
        bank <= {chain, tw6};
        c_radix <= tok6.radix;
        c_shift <= tok6.shift;
        c_group <= tok6.group;
        c_gbase <= gbase_row0;
        c_stride <= tok6.stride;
        c_rmax <= tok6.row;
      end
    end
  end

  // lane select registered ahead of the butterfly inputs
  logic [1:0] k2;
  logic [2:0] next_step;

  assign next_step = c_step + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_active <= 1'b0;
      c_step <= '0;
      k2 <= '0;
    end else if (tok6.valid && !tok6.first && tok6.last_row) begin
      c_active <= 1'b1;
      c_step <= '0;
      k2 <= '0;
    end else if (c_active) begin
      c_step <= next_step;
      k2 <= (c_radix == 2'd1 || c_radix == 2'd2) ? {next_step[0], 1'b0} : next_step[1:0];
      if (c_step == c_rmax) c_active <= 1'b0;
    end
  end

  // butterfly inputs

  // lane select in two levels. radix 2 and 3 take lanes 0 and 1, then 2 and 3,
  // from the first level, so every unit shares one set of multiplexers
  logic [4:0][35:0] even_lane, odd_lane, column;
  logic [3:0][35:0] in4;
  logic [2:0][35:0] in3a, in3b;
  logic [4:0][35:0] in5;
  logic pair;

  always_comb begin
    pair = c_radix == 2'd1;
    for (int p = 0; p < 5; p++) begin
      even_lane[p] = k2[1] ? bank[p][2] : bank[p][0];
      odd_lane[p] = k2[1] ? bank[p][3] : bank[p][1];
      column[p] = k2[0] ? odd_lane[p] : even_lane[p];
    end
    for (int j = 0; j < 3; j++) begin
      in3a[j] = even_lane[2 - j];
      in3b[j] = odd_lane[2 - j];
    end
    if (pair) begin
      in4[0] = even_lane[1];
      in4[2] = even_lane[0];
      in4[1] = odd_lane[1];
      in4[3] = odd_lane[0];
    end else begin
      for (int j = 0; j < 4; j++) in4[j] = column[3 - j];
    end
  end

  logic [3:0][27:0] r4r, r4i;
  logic [2:0][27:0] r3ar, r3ai, r3br, r3bi;
  logic [4:0][27:0] r5r, r5i;

  // radix 5 takes its column one cycle late from a register, on steps 1 to 4,
  // so that no lane select sits in front of its first adder level
  logic [4:0][35:0] column5;

  always_ff @(posedge clk) column5 <= column;

  always_comb begin
    for (int j = 0; j < 5; j++) in5[j] = column5[4 - j];
  end

  logic en4, en3, en5;

  assign en4 = c_active && (c_radix == 2'd0 || c_radix == 2'd1);
  assign en3 = c_active && c_radix == 2'd2;
  assign en5 = c_active && c_radix == 2'd3 && c_step != 3'd0;

  idft_radix4 u_radix4 (.clk, .en(en4), .pair, .shift(c_shift), .x(in4), .yr(r4r), .yi(r4i));
  idft_radix3 u_radix3a (.clk, .en(en3), .shift(c_shift), .x(in3a), .yr(r3ar), .yi(r3ai));
  idft_radix3 u_radix3b (.clk, .en(en3), .shift(c_shift), .x(in3b), .yr(r3br), .yi(r3bi));
  idft_radix5 u_radix5 (.clk, .en(en5), .shift(c_shift), .x(in5), .yr(r5r), .yi(r5i));

  // step information follows the four butterfly stages
  step_t st0, st1, st2, st3, st4, st5;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t st6;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    st0.valid = c_active;
    case (c_radix)
      2'd0: st0.work = c_active && c_step < 3'd4;
      2'd3: st0.work = c_active && c_step != 3'd0;
      default: st0.work = c_active && c_step < 3'd2;
    endcase
    st0.final_step = c_step == c_rmax;
    st0.radix = c_radix;
    st0.shift = c_shift;
    st0.step = c_radix == 2'd3 ? 2'(c_step - 3'd1) : c_step[1:0];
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

  // the units have already added 2^(3+s), so rounding is a shift
  function automatic logic [17:0] round_sat(input logic [27:0] v, input logic s);
    logic signed [23:0] y;
    y = s ? 24'($signed(v) >>> 5) : 24'($signed(v) >>> 4);
    if (y[23:17] == '0 || y[23:17] == '1) return y[17:0];
    return y[23] ? 18'h20000 : 18'h1ffff;
  endfunction

  logic [4:0][27:0] er, ei;
  logic [2:0][27:0] orr, oi;
  logic [4:0][35:0] even;
  logic [2:0][35:0] odd;
  logic [1:0] lane_e;
  logic dual;

  // idle units output zero, so their results are merged by OR. in radix 2 the
  // upper pair lands in unused rows of the even side and is never written
  always_comb begin
    dual = st4.radix == 2'd1 || st4.radix == 2'd2;
    lane_e = dual ? {st4.step[0], 1'b0} : st4.step;
    er = r5r;
    ei = r5i;
    for (int q = 0; q < 4; q++) begin
      er[q] = er[q] | r4r[q];
      ei[q] = ei[q] | r4i[q];
    end
    for (int q = 0; q < 3; q++) begin
      er[q] = er[q] | r3ar[q];
      ei[q] = ei[q] | r3ai[q];
    end
    orr = r3br;
    oi = r3bi;
    for (int q = 0; q < 2; q++) begin
      orr[q] = orr[q] | r4r[q + 2];
      oi[q] = oi[q] | r4i[q + 2];
    end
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

  logic [4:0][3:0][35:0] obuf, wbank;
  logic       work3, work2;

  always_ff @(posedge clk) begin
    if (st6.work) begin
      for (int q = 0; q < 5; q++) obuf[q][lane_e6] <= even[q];
      if (dual6)
        for (int q = 0; q < 3; q++) obuf[q][{lane_e6[1], 1'b1}] <= odd[q];
    end
  end

  // radix 4 and radix 2 end on a working step, radix 3 and 5 on an idle one
  assign work3 = st6.work && lane_e6[1];
  assign work2 = st6.work && dual6 && lane_e6[1];

  always_ff @(posedge clk) begin
    if (st6.valid && st6.final_step) begin
      for (int q = 0; q < 5; q++) begin
        wbank[q][0] <= obuf[q][0];
        wbank[q][1] <= obuf[q][1];
        wbank[q][2] <= work2 ? even[q] : obuf[q][2];
      end
      for (int q = 0; q < 3; q++) wbank[q][3] <= work2 ? odd[q] : work3 ? even[q] : obuf[q][3];
      for (int q = 3; q < 5; q++) wbank[q][3] <= work3 ? even[q] : obuf[q][3];
    end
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
      wr_data = first6;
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
