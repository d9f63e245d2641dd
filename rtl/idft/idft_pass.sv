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
  output logic [8:0]       wk_addr_next,
  input  logic [3:0][35:0] wk_data,

  output logic             wr_en,
  output logic             wr_group,
  output logic [8:0]       wr_addr,
  output logic [3:0][35:0] wr_data
);

  typedef struct packed {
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
    logic       final_step;
    logic [1:0] radix;
    logic       shift;
    logic [1:0] lane;
    logic       dual;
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
    if (!rst_n) running <= 1'b0;
    else if (start) running <= 1'b1;
    else if (running && rows_left == 9'd1) running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) rows_left <= quarter;
    else if (running) rows_left <= rows_left - 9'd1;
  end

  // the next read address is also a port, so that every bank can hold its own copy
  logic [8:0] addr_next;

  always_comb begin
    addr_next = addr;
    if (start) addr_next = '0;
    else if (running && at_rmax) addr_next = lo_wrap ? hi + stride_r : hi + lo + 9'd1;
    else if (running) addr_next = addr + 9'(stride);
  end

  always_ff @(posedge clk) begin
    addr <= addr_next;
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
      ib_ptr <= in_base;
      row <= '0;
      hi <= '0;
      lo <= '0;
      lo_other <= '0;
      at_rmax <= 1'b0;
      lo_wrap <= cfg.stride == 8'd1;
      other_wrap <= cfg.span == 8'd1;
      for (int t = 0; t < 4; t++) begin
        lbase[t] <= lane_base(cfg.lunit, t);
        dlane[t] <= lane_base(cfg.lunit, t);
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
          hi <= hi + stride_r;
        end else begin
          lo <= lo + 9'd1;
          if (other_wrap) begin
            lo_other <= '0;
            for (int t = 0; t < 4; t++) dlane[t] <= dlane[t] + 8'(dstep);
          end else begin
            lo_other <= lo_other + 8'd1;
          end
        end
      end else begin
        row <= row + 3'd1;
      end
    end
  end

  assign busy = running;
  assign ib_addr = ib_ptr;
  assign wk_addr = addr;
  assign wk_addr_next = addr_next;
  assign wk_group = is_group;

  // twiddle exponents of the four lanes, row times the lane's base
  logic [3:0][7:0] exponent;

  always_ff @(posedge clk) begin
    if (start || running && at_rmax) exponent <= '0;
    else if (running) for (int t = 0; t < 4; t++) exponent[t] <= exponent[t] + dlane[t];
  end

  // row pipeline

  row_t tok1, tok2, tok3, tok4, tok5;
  logic [3:0][35:0] w2;
  logic [3:0][31:0] ib2;
  logic [3:0][35:0] wk2;
  logic signed [21:0] sr4 [4], si4 [4];
  logic [3:0][35:0] tw5;

  // only the valid flags are reset
  logic [5:1] tok_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tok_valid <= '0;
    else tok_valid <= {tok_valid[4:1], running};
  end

  always_ff @(posedge clk) begin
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
  end

  // the first pass writes a cycle after the last token stage
  logic       first6, first6_group;
  logic [8:0] first6_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) first6 <= 1'b0;
    else first6 <= tok_valid[5] && tok5.first;
  end

  always_ff @(posedge clk) begin
    first6_group <= tok5.group;
    first6_addr <= tok5.addr;
  end

  // twiddle tables in block RAM, one read port per lane. the address register
  // is the one inside the block RAM, and the slow block RAM output is
  // registered once more before the multipliers
  logic [35:0] twiddle_rom [IDFT_TWIDDLE_ENTRIES];
  logic [3:0][35:0] w1;

  initial for (int e = 0; e < IDFT_TWIDDLE_ENTRIES; e++) twiddle_rom[e] = IDFT_TWIDDLE[e];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) w1[t] <= twiddle_rom[{table_id, exponent[t]}];
    w2 <= w1;
    ib2 <= ib_data;
    wk2 <= wk_data;
  end

  function automatic logic [17:0] sat18(input logic signed [20:0] v);
    if (v[20:17] == '0 || v[20:17] == '1) return v[17:0];
    return v[20] ? 18'h20000 : 18'h1ffff;
  endfunction

  // twiddle multipliers, four MULT18X18D per lane
  logic signed [35:0] prr [4], pii [4], pri [4], pir [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      prr[t] <= $signed(wk2[t][35:18]) * $signed(w2[t][35:18]);
      pii[t] <= $signed(wk2[t][17:0]) * $signed(w2[t][17:0]);
      pri[t] <= $signed(wk2[t][35:18]) * $signed(w2[t][17:0]);
      pir[t] <= $signed(wk2[t][17:0]) * $signed(w2[t][35:18]);
    end
  end

  // the rounding offset goes in after the shift by 15, as an increment, because
  // yosys builds a wide sum with a constant 2^15 from extra LUTs
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic signed [36:0] vr, vi;
      vr = 37'(prr[t]) - 37'(pii[t]);
      vi = 37'(pri[t]) + 37'(pir[t]);
      sr4[t] <= 22'(vr >>> 15);
      si4[t] <= 22'(vi >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic signed [22:0] ur, ui;
      ur = 23'(sr4[t]) + 23'sd1;
      ui = 23'(si4[t]) + 23'sd1;
      tw5[t] <= {sat18(21'(ur >>> 1)), sat18(21'(ui >>> 1))};
    end
  end

  // group collection

  // rows 0 to r-2 of a group go to four distributed RAMs, lane t of row j to
  // RAM t ^ j at address {half, t}. a row, a lane, row 0 of lanes k and k ^ 1,
  // and rows 0 and 1 of lanes k and k ^ 3 each sit in four different RAMs,
  // and the second lane then appears in the main path's own positions. the
  // last row of the group stays in a register

  // lanes read by a butterfly step: lane k for the main path and, when the
  // flag is set, lane k ^ 1 (radix 2) or k ^ 3 (radix 3) for the second path.
  // radix 3 runs lane 0, lane 1 with lane 2 on the radix-5 unit, then lane 3
  function automatic logic [2:0] step_read(input logic [1:0] code, input logic [2:0] step);
    case (code)
      2'd1: return {1'b1, step[0], 1'b0};
      2'd2: begin
        case (step)
          3'd0: return 3'b111;
          3'd1: return 3'b110;
          default: return 3'b100;
        endcase
      end
      default: return {1'b0, step[1:0]};
    endcase
  endfunction

  // main lane, second lane and the lane each input RAM presents, a step ahead
  function automatic logic [11:0] read_select(input logic [1:0] code, input logic [2:0] step);
    logic [2:0] sel;
    logic [1:0] second;
    logic [3:0][1:0] lanes;
    sel = step_read(code, step);
    second = sel[1:0] ^ (code == 2'd2 ? 2'd3 : 2'd1);
    for (int m = 0; m < 4; m++) begin
      logic [1:0] position;
      position = 2'(m) ^ sel[1:0];
      lanes[m] = sel[2] && (code == 2'd2 ? position[1] : position == 2'd1) ? second : sel[1:0];
    end
    return {sel[1:0], second, lanes};
  endfunction

  // lanes written by a butterfly step, lane k and in dual steps lane k + 1
  function automatic logic [2:0] step_lane(input logic [1:0] code, input logic [2:0] step);
    case (code)
      2'd1: return {1'b1, step[0], 1'b0};
      2'd2: return step == 3'd2 ? 3'b110 : {1'b0, step[1:0]};
      default: return {1'b0, step[1:0]};
    endcase
  endfunction

  logic       in_load, in_half;
  logic [3:0][35:0] tail, in_data;
  logic [1:0] sel_lane, lane_b;
  logic [3:0][1:0] read_lane;
  logic [8:0] gbase_row0;
  logic       c_active, c_half;
  logic [2:0] c_step;
  logic [1:0] c_radix;
  logic       c_shift;
  logic       c_group;
  logic [8:0] c_gbase;
  logic [7:0] c_stride;
  logic [2:0] c_rmax;

  assign in_load = tok_valid[5] && !tok5.first && tok5.last_row;

  for (genvar m = 0; m < 4; m++) begin : g_in
    logic [35:0] ram [8];
    logic [1:0]  lane;
    logic [2:0]  raddr;

    assign lane = 2'(m) ^ tok5.row[1:0];

    always_ff @(posedge clk) begin
      if (tok_valid[5] && !tok5.first && !tok5.last_row) ram[{in_half, lane}] <= tw5[lane];
    end

    assign raddr = {c_half, read_lane[m]};
    assign in_data[m] = ram[raddr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_half <= 1'b0;
    else if (in_load) in_half <= !in_half;
  end

  always_ff @(posedge clk) begin
    if (tok_valid[5] && !tok5.first && tok5.row == 3'd0) gbase_row0 <= tok5.addr;
    if (in_load) begin
      tail <= tw5;
      c_half <= in_half;
      c_radix <= tok5.radix;
      c_shift <= tok5.shift;
      c_group <= tok5.group;
      c_gbase <= gbase_row0;
      c_stride <= tok5.stride;
      c_rmax <= tok5.row;
    end
  end

  // lane select registered a step ahead of the butterfly inputs
  logic [2:0] next_step;

  assign next_step = c_step + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) c_active <= 1'b0;
    else if (in_load) c_active <= 1'b1;
    else if (c_active && c_step == c_rmax) c_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      c_step <= '0;
      {sel_lane, lane_b, read_lane} <= read_select(tok5.radix, 3'd0);
    end else if (c_active) begin
      c_step <= next_step;
      {sel_lane, lane_b, read_lane} <= read_select(c_radix, next_step);
    end
  end

  // butterfly inputs, rows of lane k and in dual steps of the second lane
  logic [3:0][35:0] column;
  logic [35:0] last, last_b;
  logic [3:0][35:0] in4;
  logic [2:0][35:0] in3;
  logic pair;

  always_comb begin
    pair = c_radix == 2'd1;
    for (int j = 0; j < 4; j++) column[j] = in_data[sel_lane ^ 2'(j)];
    last = tail[sel_lane];
    last_b = tail[lane_b];
    in4[0] = column[0];
    in4[1] = column[1];
    in4[2] = pair ? last : column[2];
    in4[3] = pair ? last_b : last;
    in3 = {last_b, column[2], column[3]};
  end

  logic [3:0][35:0] r4;
  logic [2:0][35:0] r3;
  logic [4:0][35:0] r5;

  // the radix-5 unit takes its rows a cycle late from a register, so that no
  // lane select sits in front of its first adder level
  logic [4:0][35:0] in5;

  always_ff @(posedge clk) in5 <= {last, c_radix == 2'd2 ? 72'd0 : column[3:2], column[1:0]};

  logic en4, en3, en5;

  assign en4 = c_active && (c_radix == 2'd0 || c_radix == 2'd1);
  assign en3 = c_active && c_radix == 2'd2;
  assign en5 = c_active && (c_radix == 2'd3 ? c_step != 3'd0 : c_radix == 2'd2 && c_step == 3'd2);

  // the first pass runs its radix-4 butterfly across the four lanes of a word
  logic direct_en;

  assign direct_en = tok_valid[2] && tok2.first;

  idft_radix4 u_radix4 (.clk, .en(en4), .pair, .shift(c_shift), .x(in4), .direct_en, .direct(ib2),
                        .y(r4));

  // radix-3 c3 products on the radix-5 k1 multipliers
  logic             c3_en, c3_load;
  logic [1:0][10:0] c3_high;
  logic [1:0][23:0] c3_product;

  idft_radix3 u_radix3 (.clk, .en(en3), .shift(c_shift), .x(in3), .y(r3), .c3_en, .c3_load, .c3_high,
                        .c3_product);
  idft_radix5 u_radix5 (.clk, .en(en5), .shift(c_shift), .three(c_radix == 2'd2), .x(in5), .y(r5),
                        .c3_en, .c3_load, .c3_high, .c3_product);

  // step information follows the four butterfly stages
  step_t st0, st1, st2, st3;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t st4;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [4:1] st_valid, st_work;

  always_comb begin
    st0.final_step = c_step == c_rmax;
    st0.radix = c_radix;
    st0.shift = c_shift;
    {st0.dual, st0.lane} = step_lane(c_radix, c_radix == 2'd3 ? c_step - 3'd1 : c_step);
    st0.group = c_group;
    st0.gbase = c_gbase;
    st0.stride = c_stride;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= '0;
      st_work <= '0;
    end else begin
      st_valid <= {st_valid[3:1], c_active};
      st_work <= {st_work[3:1], c_active && (c_radix != 2'd3 || c_step != 3'd0)};
    end
  end

  always_ff @(posedge clk) begin
    st1 <= st0;
    st2 <= st1;
    st3 <= st2;
    st4 <= st3;
  end

  // idle units output zero, so their rounded results are merged by OR. the
  // radix-3 unit feeds the odd side alone in the final step of radix 3, where
  // the radix-5 unit leaves rows 0, 1 and 2 of its lane in positions 0, 1 and 4
  logic [4:0][35:0] even;
  logic [2:0][35:0] odd;

  always_comb begin
    even = r5;
    for (int q = 0; q < 4; q++) even[q] = even[q] | r4[q];
    for (int q = 0; q < 3; q++) even[q] = even[q] | (st4.final_step ? 36'd0 : r3[q]);
    odd = r3;
  end

  // results go to five distributed RAMs, row q of lane t to RAM (q + 2t) mod 5
  // at address {half, t}. only row 0 of lane 3 in the final step of radix 3,
  // which would meet row 2 of lane 2 in RAM 1, stays in a register
  logic       out_write, out_final, out_half;
  logic [4:0][35:0] out_data;
  logic [35:0] final_spare;

  assign out_write = st_work[4];
  assign out_final = st_valid[4] && st4.final_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_half <= 1'b0;
    else if (out_final) out_half <= !out_half;
  end

  always_ff @(posedge clk) begin
    if (out_final) final_spare <= odd[0];
  end

  logic [2:0] w_row;
  logic       w_half, w_spare;
  logic [4:0][1:0] w_lane;
  logic [3:0][4:0] w_pick;

  // row q of lane t sits in RAM (q + 2t) mod 5, so RAM m holds row q of lane
  // 3 (m - q) mod 5
  function automatic logic [1:0] lane_of(input int m, input int q);
    return 2'((3 * (m + 5 - q)) % 5);
  endfunction

  for (genvar m = 0; m < 5; m++) begin : g_out
    logic [35:0] ram [8];
    logic [35:0] wdata;
    logic [1:0]  wlane;

    // row (m - 2k) mod 5 of lane k. a radix-2 step of lanes k and k + 1 has
    // lane k + 1 in positions 2 and 3, which the pattern of lane k already
    // sends to the RAMs of its rows 0 and 1. in the final step of radix 3 the
    // odd side holds rows 1 and 2 of lane 3 for RAMs 2 and 3, and row 2 of
    // lane 2 sits in position 4. the choice is registered one-hot from st3,
    // because a binary source select maps to about twice the LUTs
    logic [5:0] take;

    always_ff @(posedge clk) begin
      take <= '0;
      wlane <= st3.lane;
      if (st3.dual && st3.radix == 2'd1 && (st3.lane[1] ? m == 1 || m == 2 : m == 2 || m == 3))
        wlane <= st3.lane | 2'd1;
      if (st3.dual && st3.radix == 2'd2 && (m == 2 || m == 3)) begin
        take[5] <= 1'b1;
        wlane <= 2'd3;
      end else begin
        case (st3.lane)
          2'd0: take[m] <= 1'b1;
          2'd1: take[(m + 3) % 5] <= 1'b1;
          2'd2: take[st3.radix == 2'd2 && m == 1 ? 4 : (m + 1) % 5] <= 1'b1;
          default: take[(m + 4) % 5] <= 1'b1;
        endcase
      end
    end

    always_comb begin
      wdata = '0;
      for (int q = 0; q < 5; q++) wdata = wdata | (even[q] & {36{take[q]}});
      wdata = wdata | (odd[(m + 4) % 5 % 3] & {36{take[5]}});
    end

    always_ff @(posedge clk) begin
      if (out_write) ram[{out_half, wlane}] <= wdata;
    end

    assign out_data[m] = ram[{w_half, w_lane[m]}];
  end

  // write-back

  logic       w_active;
  logic [2:0] w_rmax;
  logic       w_group;
  logic [8:0] w_addr;
  logic [7:0] w_stride;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) w_active <= 1'b0;
    else if (st_valid[4] && st4.final_step) w_active <= 1'b1;
    else if (w_active && w_row == w_rmax) w_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (st_valid[4] && st4.final_step) w_row <= '0;
    else if (w_active) w_row <= w_row + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (st_valid[4] && st4.final_step) begin
      w_rmax <= 3'(radix_of(st4.radix) - 1);
      w_half <= out_half;
      w_group <= st4.group;
      w_addr <= st4.gbase;
      w_stride <= st4.stride;
    end else if (w_active) begin
      w_addr <= w_addr + 9'(w_stride);
    end
  end

  // read addresses and one-hot RAM picks of the next row, registered so that
  // the write data comes straight from the RAMs through one AND-OR
  always_ff @(posedge clk) begin
    logic [2:0] q;
    q = st_valid[4] && st4.final_step ? 3'd0 : w_row + 3'd1;
    for (int m = 0; m < 5; m++) begin
      case (q)
        3'd0: w_lane[m] <= lane_of(m, 0);
        3'd1: w_lane[m] <= lane_of(m, 1);
        3'd2: w_lane[m] <= lane_of(m, 2);
        3'd3: w_lane[m] <= lane_of(m, 3);
        default: w_lane[m] <= lane_of(m, 4);
      endcase
    end
    w_spare <= st_valid[4] && st4.final_step && st4.dual && st4.radix == 2'd2;
    for (int t = 0; t < 4; t++)
      for (int m = 0; m < 5; m++) w_pick[t][m] <= (int'(q) + 2 * t) % 5 == m;
  end

  always_comb begin
    if (first6) begin
      wr_en = 1'b1;
      wr_group = first6_group;
      wr_addr = first6_addr;
      wr_data = even[3:0];
    end else begin
      wr_en = w_active;
      wr_group = w_group;
      wr_addr = w_addr;
      for (int t = 0; t < 4; t++) begin
        wr_data[t] = '0;
        for (int m = 0; m < 5; m++) wr_data[t] = wr_data[t] | (out_data[m] & {36{w_pick[t][m]}});
      end
      if (w_spare) wr_data[3] = final_spare;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (first6 && w_active)
      $error("idft_pass: first-pass write meets a group write");
    if (first6 && st_valid[4])
      $error("idft_pass: first-pass butterfly meets a group butterfly");
    if (tok_valid[5] && !tok5.first && tok5.last_row && c_active && c_step != c_rmax)
      $error("idft_pass: group loaded while the butterflies are busy");
    if (st_valid[4] && st4.final_step && w_active && w_row != w_rmax)
      $error("idft_pass: write bank reloaded before it was written out");
  end
`endif

endmodule
