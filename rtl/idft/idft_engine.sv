module idft_engine
  import idft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         open_valid,
  output logic         open_ready,
  input  logic         open_stream,
  input  logic [6:0]   open_size,

  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic         sample_stream,
  input  logic [31:0]  sample_data,

  input  logic         close_valid,
  output logic         close_ready,
  input  logic         close_stream,
  input  logic         close_keep,
  input  logic [5:0]   close_tag,

  output logic         result_valid,
  output logic [5:0]   result_tag,
  output logic         result_first,
  output logic         result_last,
  output logic [143:0] result_data
);

  // cycles from a pass decision to its first read
  localparam int SETUP = 5;
  localparam int OPEN_DEPTH = 4;
  localparam int ALLOC_DEPTH = 64;
  localparam int QUEUE_DEPTH = 64;

  logic readout_done;
  logic live;

  // ports open one cycle after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else live <= 1'b1;
  end

  function automatic logic [5:0] legal_index(input logic [6:0] size12);
    logic [6:0] index;
    index = idft_size_index(size12);
    return index[6] ? 6'd0 : index[5:0];
  endfunction

  // every sum wrapped here is below 2,048, and 1,536 is 3 << 9
  function automatic logic [10:0] wrap(input logic [10:0] v);
    return v[10] && v[9] ? {2'b00, v[8:0]} : v;
  endfunction

  // input regions

  typedef struct packed {
    logic [5:0]  index;
    logic [8:0]  quarter;
    logic [10:0] base;
  } region_t;

  typedef struct packed {
    logic       stream;
    logic [8:0] quarter;
  } alloc_t;

  logic [5:0]  open_index;
  logic [8:0]  open_quarter;
  logic        open_fire, sample_fire, close_fire, close_pop;
  logic        queue_full;

  logic [10:0] pool_used;
  logic [10:0] pool_head;
  alloc_t      alloc_mem [ALLOC_DEPTH];
  alloc_t      tail;
  logic [6:0]  alloc_wr, alloc_rd, alloc_used;
  logic [8:0]  tail_taken;
  logic [10:0] released;
  logic        tail_free, tail_step;

  region_t     open_mem [2 * OPEN_DEPTH];
  logic [1:0]  open_rd [2], open_wr [2];
  logic [2:0]  open_count [2];
  region_t     closing;

  // an illegal size is computed as size 12
  assign open_index = legal_index(open_size);
  assign open_quarter = idft_size_cfg(open_index).quarter;
  assign open_ready = live && (pool_used + 11'(open_quarter) <= 11'(POOL_WORDS)) && !alloc_used[6]
                      && (open_count[open_stream] != 3'(OPEN_DEPTH));
  // a sample waits while its stream opens a user, so it cannot fall between two users
  assign sample_ready = live && !(open_valid && open_stream == sample_stream);
  assign close_ready = live && !queue_full;
  assign open_fire = open_valid && open_ready;
  assign sample_fire = sample_valid && sample_ready;
  assign close_fire = close_valid && close_ready;
  assign close_pop = close_fire && open_count[close_stream] != 0;
  assign tail = alloc_mem[alloc_rd[5:0]];
  assign closing = open_mem[{close_stream, open_rd[close_stream]}];

  always_ff @(posedge clk) begin
    if (open_fire) begin
      open_mem[{open_stream, open_wr[open_stream]}] <= '{index: open_index, quarter: open_quarter, base: pool_head};
      alloc_mem[alloc_wr[5:0]] <= '{stream: open_stream, quarter: open_quarter};
    end
  end

  // regions go back in order of open. every stream frees its own regions in
  // order, so a count of freed regions per stream tells whether the oldest
  // region is free. a discard behind the user whose first pass is running
  // waits in discard_held until that pass ends, to keep the order. a discard
  // is counted a cycle late to keep the queue read out of the counters, and
  // the tail check adds it meanwhile
  logic [6:0] freed [2];
  logic [5:0] discard_held;
  logic       first_running, first_stream;
  logic       discard, discard_stream, free_first;
  logic       discarded, discarded_stream, held, counted;

  assign held = discarded && first_running && discarded_stream == first_stream;
  assign counted = discarded && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_used <= '0;
      pool_head <= '0;
      alloc_wr <= '0;
      alloc_rd <= '0;
      alloc_used <= '0;
      tail_taken <= '0;
      released <= '0;
      tail_free <= 1'b0;
      freed[0] <= '0;
      freed[1] <= '0;
      discard_held <= '0;
      discarded <= 1'b0;
      discarded_stream <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        open_rd[s] <= '0;
        open_wr[s] <= '0;
        open_count[s] <= '0;
      end
    end else begin
      logic [6:0] gain [2];

      // space comes back a cycle or two late, which only delays an open. the
      // tail check is registered and skips the cycle after a release, so a
      // region goes back at most every second cycle
      tail_free <= !tail_free && alloc_rd != alloc_wr
                   && (freed[tail.stream] != 0 || (counted && discarded_stream == tail.stream));
      released <= tail_free ? 11'(tail.quarter - tail_taken) : (tail_step ? 11'd1 : 11'd0);
      pool_used <= pool_used + (open_fire ? 11'(open_quarter) : 11'd0) - released;
      if (open_fire) begin
        pool_head <= wrap(pool_head + 11'(open_quarter));
        alloc_wr <= alloc_wr + 7'd1;
      end
      alloc_used <= alloc_used + 7'(open_fire) - 7'(tail_free);
      if (tail_free) begin
        alloc_rd <= alloc_rd + 7'd1;
        tail_taken <= '0;
      end else if (tail_step) begin
        tail_taken <= tail_taken + 9'd1;
      end

      discarded <= discard;
      discarded_stream <= discard_stream;
      for (int s = 0; s < 2; s++) begin
        gain[s] = '0;
        if (counted && discarded_stream == 1'(s)) gain[s] = 7'd1;
        if (free_first && first_stream == 1'(s)) gain[s] = 7'd1 + 7'(discard_held) + 7'(held);
        freed[s] <= freed[s] + gain[s] - 7'(tail_free && tail.stream == 1'(s));
      end
      if (free_first) discard_held <= '0;
      else if (held) discard_held <= discard_held + 6'd1;

      for (int s = 0; s < 2; s++) begin
        logic push, pop;
        push = open_fire && open_stream == 1'(s);
        pop = close_pop && close_stream == 1'(s);
        if (push) open_wr[s] <= open_wr[s] + 2'd1;
        if (pop) open_rd[s] <= open_rd[s] + 2'd1;
        open_count[s] <= open_count[s] + 3'(push) - 3'(pop);
      end
    end
  end

  // sample placement, prime-factor input map with digit-reversed factors

  typedef struct packed {
    logic [10:0] base;
    logic [3:0]  a;
    logic [2:0]  b;
  } place_user_t;

  typedef struct packed {
    logic [7:0]      n1;
    logic [4:0][1:0] d3;
    logic [1:0][2:0] d5;
  } place_count_t;

  // kept in registers, because a distributed RAM read is too slow ahead of the weight tables
  (* ram_style = "logic" *) place_user_t place_user [2];
  place_count_t place_count [2];
  (* ram_style = "logic" *) logic [1:0] place_digits5 [2];

  function automatic logic [4:0][1:0] step3(input logic [4:0][1:0] d, input logic [2:0] digits);
    logic carry;
    carry = 1'b1;
    for (int pos = 4; pos >= 0; pos--) begin
      if (3'(pos) < digits && carry) begin
        if (d[pos] == 2'd2) d[pos] = '0;
        else begin
          d[pos] = d[pos] + 2'd1;
          carry = 1'b0;
        end
      end
    end
    return d;
  endfunction

  function automatic logic [1:0][2:0] step5(input logic [1:0][2:0] d, input logic [1:0] digits);
    logic carry;
    carry = 1'b1;
    for (int pos = 1; pos >= 0; pos--) begin
      if (2'(pos) < digits && carry) begin
        if (d[pos] == 3'd4) d[pos] = '0;
        else begin
          d[pos] = d[pos] + 3'd1;
          carry = 1'b0;
        end
      end
    end
    return d;
  endfunction

  // digit weights are small tables of constants, so each sum is one adder deep

  function automatic logic [7:0] weigh3(input logic [5:0] digits, input int unit);
    logic [7:0] w;
    w = '0;
    for (int k = 0; k < 64; k++)
      if (digits == 6'(k)) w = 8'(unit * ((k & 3) + 3 * ((k >> 2) & 3) + 9 * (k >> 4)));
    return w;
  endfunction

  // factor-five digits weigh 3^b and 5 * 3^b, and b is at most 3 when c is not 0
  function automatic logic [7:0] weigh5(input logic [2:0] b, input logic [2:0] d, input int unit);
    logic [7:0] w;
    w = '0;
    for (int k = 1; k < 4; k++)
      for (int v = 1; v < 5; v++)
        if (b == 3'(k) && d == 3'(v)) w = 8'(unit * v * 3 ** k);
    return w;
  endfunction

  place_user_t  user_now;
  place_count_t count_now;
  logic [3:0]   up_now;
  logic [5:0]   place_a2;
  logic [7:0]   place_a3, place_a5;
  logic [1:0]   place_lane;

  always_comb begin
    logic [5:0] low;
    user_now = place_user[sample_stream];
    count_now = place_count[sample_stream];
    up_now = user_now.a - 4'd2;
    low = 6'(count_now.n1 & ((8'd1 << up_now) - 8'd1));
    place_a2 = idft_permute_two(user_now.a, low);
    place_lane = 2'(count_now.n1 >> up_now);
    place_a3 = weigh3({2'b00, count_now.d3[1:0]}, 1) + weigh3(count_now.d3[4:2], 9);
    place_a5 = weigh5(user_now.b, count_now.d5[0], 1) + weigh5(user_now.b, count_now.d5[1], 5);
  end

  always_ff @(posedge clk) begin
    if (open_fire) begin
      place_user[open_stream] <= '{base: pool_head, a: idft_size_cfg(open_index).a, b: idft_size_cfg(open_index).b};
      place_digits5[open_stream] <= idft_size_cfg(open_index).c;
    end
    for (int s = 0; s < 2; s++) begin
      if (open_fire && open_stream == 1'(s))
        place_count[s] <= '0;
      else if (sample_fire && sample_stream == 1'(s))
        place_count[s] <= '{n1: (count_now.n1 + 8'd1) & 8'((9'd1 << user_now.a) - 9'd1),
                            d3: step3(count_now.d3, user_now.b),
                            d5: step5(count_now.d5, place_digits5[sample_stream])};
    end
  end

  // input buffer, 4 banks of 1,536 samples

  logic        pl_we, sum_we, ib_we;
  logic [1:0]  pl_lane, sum_lane, ib_wlane;
  logic [5:0]  pl_a2;
  logic [7:0]  pl_a3, pl_a5;
  logic [3:0]  pl_up;
  logic [10:0] pl_base, ib_wsum, ib_waddr;
  logic [31:0] pl_data, sum_data, ib_wdata;
  logic [10:0] ib_raddr;
  logic        ib_rhigh;
  logic [3:0][31:0] ib_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_we <= 1'b0;
      sum_we <= 1'b0;
      ib_we <= 1'b0;
    end else begin
      pl_we <= sample_fire && open_count[sample_stream] != 0;
      sum_we <= pl_we;
      ib_we <= sum_we;
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0] offset;
    pl_lane <= place_lane;
    pl_a2 <= place_a2;
    pl_a3 <= place_a3;
    pl_a5 <= place_a5;
    pl_up <= up_now;
    pl_base <= user_now.base;
    pl_data <= sample_data;
    offset = 9'(pl_a2) | ((9'(pl_a3) + 9'(pl_a5)) << pl_up);
    ib_wsum <= pl_base + 11'(offset);
    sum_lane <= pl_lane;
    sum_data <= pl_data;
    ib_waddr <= wrap(ib_wsum);
    ib_wlane <= sum_lane;
    ib_wdata <= sum_data;
    ib_rhigh <= ib_raddr[10];
  end

  // each bank is a 1,024-word and a 512-word memory, so the read needs one select
  // level. a first pass never reads a word that is being written, so no
  // read-first bypass is built
  for (genvar b = 0; b < 4; b++) begin : g_inbuf
    (* no_rw_check *) logic [31:0] low_mem [1024];
    (* no_rw_check *) logic [31:0] high_mem [512];
    logic [31:0] low_q, high_q;
    always_ff @(posedge clk) begin
      if (ib_we && ib_wlane == 2'(b) && !ib_waddr[10]) low_mem[ib_waddr[9:0]] <= ib_wdata;
      if (ib_we && ib_wlane == 2'(b) && ib_waddr[10]) high_mem[ib_waddr[8:0]] <= ib_wdata;
      low_q <= low_mem[ib_raddr[9:0]];
      high_q <= high_mem[ib_raddr[8:0]];
    end
    assign ib_rdata[b] = ib_rhigh ? high_q : low_q;
  end

  // closed users in order of close

  typedef struct packed {
    logic        keep;
    logic        stream;
    logic [5:0]  index;
    logic [8:0]  quarter;
    logic [10:0] base;
    logic [5:0]  tag;
  } user_t;

  user_t queue [QUEUE_DEPTH];
  logic [6:0] q_rd, q_wr;
  user_t q_head;
  logic q_empty, q_pop;

  assign queue_full = (q_wr - q_rd) == 7'(QUEUE_DEPTH);
  assign q_empty = q_wr == q_rd;
  assign q_head = queue[q_rd[5:0]];

  always_ff @(posedge clk) begin
    if (close_pop)
      queue[q_wr[5:0]] <= '{keep: close_keep, stream: close_stream, index: closing.index,
                            quarter: closing.quarter, base: closing.base, tag: close_tag};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd <= '0;
      q_wr <= '0;
    end else begin
      if (close_pop) q_wr <= q_wr + 7'd1;
      if (q_pop) q_rd <= q_rd + 7'd1;
    end
  end

  // two work groups, each holding one user from its first pass to its read-out

  localparam int SLACK = 24;

  logic       u_active [2];
  logic       u_done [2];
  logic [5:0] u_index [2];
  logic [5:0] u_tag [2];
  logic [2:0] u_pass [2];
  logic [8:0] u_quarter [2];
  logic [9:0] u_busy [2];
  logic [4:0] u_latency [2];
  logic       u_last [2];
  logic       oldest, next_admit, next_read;
  logic [9:0] write_busy;

  // pass scheduler

  typedef enum logic [2:0] {S_IDLE, S_ADDRESS, S_TABLE, S_SETUP, S_START, S_RUN} sched_t;
  sched_t state;

  logic       go, go_ctx, go_admit, go_last;
  logic       pass_busy;
  logic       young;
  logic       req_ctx;

  assign young = !oldest;
  // the last pass set both, and the busy count of its group runs down to its last write
  assign write_busy = u_busy[req_ctx];

  // the decision uses flags registered a cycle earlier, with every countdown
  // threshold raised by one, so the decision itself is a few gates deep. a flag
  // is only used in the cycle after it was computed, and no decision happens in
  // that cycle, so the counters have only counted down meanwhile
  logic       ready_q [2];
  logic       lend_q;
  logic [9:0] span_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q[0] <= 1'b0;
      ready_q[1] <= 1'b0;
      lend_q <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        ready_q[k] <= u_active[k] && u_busy[k] <= 10'(SETUP + 1)
                      && write_busy <= 10'(u_latency[k]) + 10'(SETUP + 1);
      lend_q <= u_active[oldest] && 10'(u_quarter[young]) + 10'd7 <= u_busy[oldest] + 10'(SLACK);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) span_q[k] <= 10'(SETUP) + 10'(u_latency[k]) + 10'(u_quarter[k]);
  end

  // queue head, two stages ahead of an admission. the head cannot change
  // between the two stages, so head_r still holds it at the admission
  user_t      head_r;
  logic       head_r_valid, admit_q;
  logic [9:0] head_span_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_r_valid <= 1'b0;
      admit_q <= 1'b0;
    end else begin
      head_r_valid <= !q_empty && !q_pop;
      admit_q <= head_r_valid && head_r.keep && !q_pop && !u_active[next_admit] && !u_done[next_admit]
                 && !(state == S_IDLE && go) && write_busy <= 10'(LATENCY_FIRST + SETUP + 1);
    end
  end

  always_ff @(posedge clk) begin
    head_r <= q_head;
    head_span_q <= 10'(SETUP + LATENCY_FIRST) + 10'(head_r.quarter);
  end

  // the oldest user has the read port whenever it can use it. a younger pass may
  // overrun the oldest's drain by SLACK cycles, and a first pass is always let in
  // because it returns input buffer space
  always_comb begin
    go = 1'b0;
    go_ctx = oldest;
    go_admit = 1'b0;
    if (state == S_IDLE) begin
      if (ready_q[oldest]) begin
        go = 1'b1;
        go_ctx = oldest;
      end else if (ready_q[young] && lend_q) begin
        go = 1'b1;
        go_ctx = young;
      end else if (admit_q) begin
        go = 1'b1;
        go_ctx = next_admit;
        go_admit = 1'b1;
      end
    end
    go_last = !go_admit && u_last[go_ctx];
  end

  // discarded users leave the queue at once, kept ones when admitted
  assign discard = !q_empty && !q_head.keep;
  assign discard_stream = q_head.stream;
  assign q_pop = go_admit || discard;

  logic [5:0]  req_index;
  logic [2:0]  req_pass;
  logic        req_first, req_last;
  logic [8:0]  req_quarter;
  logic [10:0] req_inbase;
  idft_pass_t  pass_cfg, table_q;

  // the table gives this pass at S_SETUP, whether the pass after next exists
  // at S_START, and the next pass while this one runs. a pass that does not
  // exist reads as zero stride
  logic [2:0] table_pass;
  logic       last_next;

  always_ff @(posedge clk) begin
    case (state)
      S_TABLE: table_pass <= req_pass + 3'd2;
      S_SETUP, S_START, S_RUN: table_pass <= req_pass + 3'd1;
      default: table_pass <= req_pass;
    endcase
    table_q <= idft_pass_cfg(req_index, table_pass);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      for (int k = 0; k < 2; k++) begin
        u_active[k] <= 1'b0;
        u_done[k] <= 1'b0;
        u_busy[k] <= '0;
      end
      oldest <= 1'b0;
      next_admit <= 1'b0;
      next_read <= 1'b0;
      req_ctx <= 1'b0;
      first_running <= 1'b0;
      first_stream <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        if (u_busy[k] != 0) u_busy[k] <= u_busy[k] - 10'd1;

      case (state)
        S_IDLE: begin
          if (go) begin
            logic [9:0] span;
            span = go_admit ? head_span_q : span_q[go_ctx];
            state <= S_ADDRESS;
            u_busy[go_ctx] <= span;
            req_ctx <= go_ctx;
            if (go_admit) begin
              u_active[go_ctx] <= 1'b1;
              next_admit <= !next_admit;
              if (!u_active[oldest]) oldest <= go_ctx;
              first_running <= 1'b1;
              first_stream <= head_r.stream;
            end
            if (go_last) begin
              u_active[go_ctx] <= 1'b0;
              u_done[go_ctx] <= 1'b1;
              if (go_ctx == oldest) oldest <= !go_ctx;
            end
          end
        end
        S_ADDRESS: state <= S_TABLE;
        S_TABLE: state <= S_SETUP;
        S_SETUP: state <= S_START;
        S_START: state <= S_RUN;
        default: if (!pass_busy) state <= S_IDLE;
      endcase

      if (free_first) first_running <= 1'b0;

      if (readout_done) begin
        u_done[next_read] <= 1'b0;
        next_read <= !next_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && go) begin
      if (go_admit) begin
        u_index[go_ctx] <= head_r.index;
        u_tag[go_ctx] <= head_r.tag;
        u_quarter[go_ctx] <= head_r.quarter;
        u_pass[go_ctx] <= 3'd1;
      end else begin
        u_pass[go_ctx] <= u_pass[go_ctx] + 3'd1;
      end
      req_index <= go_admit ? head_r.index : u_index[go_ctx];
      req_pass <= go_admit ? 3'd0 : u_pass[go_ctx];
      req_first <= go_admit;
      req_last <= go_last;
      req_quarter <= go_admit ? head_r.quarter : u_quarter[go_ctx];
      if (go_admit) req_inbase <= head_r.base;
    end
    if (state == S_RUN && !pass_busy && !req_last) begin
      u_latency[req_ctx] <= pass_latency(1'b0, table_q.radix);
      u_last[req_ctx] <= last_next;
    end
    if (state == S_SETUP) pass_cfg <= table_q;
    if (state == S_START) last_next <= table_q.stride == 0;
  end

  // input space is returned when a first pass has read it, or when a discarded user leaves
  assign free_first = state == S_RUN && !pass_busy && req_first;

  // registered, so a word read by the oldest first pass goes back a cycle later.
  // the running first pass reads the oldest region exactly when that region is
  // of its stream and no region of its stream waits to go back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_step <= 1'b0;
    else tail_step <= pass_busy && req_first && alloc_rd != alloc_wr && tail.stream == first_stream
                      && freed[first_stream] == 0;
  end

  // datapath

  logic             wk_group, wk_group_1;
  logic [8:0]       wk_raddr;
  logic [3:0][35:0] wk_rdata;
  logic             wr_en, wr_group;
  logic [8:0]       wr_addr;
  logic [3:0][35:0] wr_data;

  idft_pass datapath (
    .clk, .rst_n,
    .start(state == S_START),
    .cfg(pass_cfg),
    .first(req_first),
    .group(req_ctx),
    .quarter(req_quarter),
    .in_base(req_inbase),
    .busy(pass_busy),
    .ib_addr(ib_raddr),
    .ib_data(ib_rdata),
    .wk_group,
    .wk_addr(wk_raddr),
    .wk_data(wk_rdata),
    .wr_en,
    .wr_group,
    .wr_addr,
    .wr_data
  );

  // work groups of 4 banks of 512 samples. the read-out takes the read ports of a
  // group once its user is complete, so passes and read-out never share one

  logic [3:0][8:0] rm_raddr;
  logic       r_reading, r_group, r_swap;
  logic       swap [2];
  logic [8:0] r_beat;
  logic [1:0][3:0][35:0] g_rdata;

  always_ff @(posedge clk) wk_group_1 <= wk_group;

  // a pass never reads a word in the cycle it writes it, and the read-out only
  // reads a group whose writes have ended, so no read-first bypass is built
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      (* no_rw_check *) logic [35:0] mem [512];
      logic [8:0] raddr;
      assign raddr = (r_reading && r_group == 1'(g)) ? rm_raddr[b] : wk_raddr;
      always_ff @(posedge clk) begin
        if (wr_en && wr_group == 1'(g)) mem[wr_addr] <= wr_data[b];
        g_rdata[g][b] <= mem[raddr];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) wk_rdata[b] = g_rdata[wk_group_1][b];
  end

  // read-out addresses. output sample n sits at factor indices n v_f mod N_f.
  // they are worked out one sample a cycle after admission into a table of
  // four bank addresses per beat, which is ready before the read-out needs it.
  // the factor-three and factor-five indices are kept shifted up by a - 2, so
  // a bank address is their sum with the factor-two word index in the low bits

  typedef struct packed {
    logic [7:0] v1;
    logic [2:0] up;
    logic [8:0] step3, mod3, step5;
  } readout_t;

  function automatic readout_t readout_cfg(input logic [5:0] index);
    readout_t r;
    r.v1 = idft_size_cfg(index).v1;
    r.up = 3'(idft_size_cfg(index).a - 4'd2);
    r.step3 = 9'(idft_size_cfg(index).v2) << r.up;
    r.mod3 = 9'(idft_size_cfg(index).n2) << r.up;
    r.step5 = idft_size_cfg(index).v3n2 << r.up;
    return r;
  endfunction

  function automatic logic [8:0] add_mod(input logic [8:0] x, input logic [8:0] y, input logic [8:0] m);
    logic [9:0] sum, over;
    sum = 10'(x) + 10'(y);
    over = sum - 10'(m);
    return over[9] ? sum[8:0] : over[8:0];
  endfunction

  readout_t   pre_cfg;
  logic       pre_pending [2];
  logic       pre_running, pre_group, pre_armed;
  logic [5:0] pre_index;
  logic [8:0] pre_quarter, pre_word;
  logic [1:0] pre_lane;
  logic [7:0] pre_k1;
  logic [8:0] pre_k3, pre_k5;
  logic [8:0] pre_address;
  logic [3:0][8:0] beat_addr;

  assign pre_address = (pre_k3 + pre_k5) | 9'(pre_k1 >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_pending[0] <= 1'b0;
      pre_pending[1] <= 1'b0;
      pre_running <= 1'b0;
      pre_group <= 1'b0;
      pre_armed <= 1'b0;
    end else begin
      if (state == S_IDLE && go_admit) pre_pending[go_ctx] <= 1'b1;
      pre_armed <= !pre_running && !pre_armed && pre_pending[pre_group];
      if (pre_armed) begin
        pre_running <= 1'b1;
        pre_pending[pre_group] <= 1'b0;
      end
      if (pre_running && pre_lane == 2'd3 && pre_word == pre_quarter - 9'd1) begin
        pre_running <= 1'b0;
        pre_group <= !pre_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    // the size is registered first, so the table for a user starts two cycles
    // after it is pending
    if (!pre_running) begin
      pre_index <= u_index[pre_group];
      pre_cfg <= readout_cfg(pre_index);
      pre_quarter <= u_quarter[pre_group];
      pre_word <= '0;
      pre_lane <= '0;
      pre_k1 <= '0;
      pre_k3 <= '0;
      pre_k5 <= '0;
    end else begin
      swap[pre_group] <= pre_cfg.v1[1];
      pre_lane <= pre_lane + 2'd1;
      if (pre_lane == 2'd3) pre_word <= pre_word + 9'd1;
      pre_k1 <= (pre_k1 + pre_cfg.v1) & 8'((9'd4 << pre_cfg.up) - 9'd1);
      pre_k3 <= add_mod(pre_k3, pre_cfg.step3, pre_cfg.mod3);
      pre_k5 <= add_mod(pre_k5, pre_cfg.step5, pre_quarter);
    end
  end

  // bank k1 mod 4 of beat n div 4. the other group is never read while its table is written
  (* no_rw_check *) logic [3:0][8:0] table_mem [1024];

  always_ff @(posedge clk) begin
    if (pre_running) table_mem[{pre_group, pre_word}][pre_k1[1:0]] <= pre_address;
    beat_addr <= table_mem[{r_group, r_beat}];
  end

  assign rm_raddr = beat_addr;

  // four idle cycles ahead of the first beat keep the read-out timing that the latency model uses
  typedef enum logic [1:0] {R_IDLE, R_PREP, R_RUN} readout_state_t;
  readout_state_t r_state;
  logic [8:0] r_quarter;
  logic [1:0] r_prep;

  assign readout_done = r_state == R_RUN && r_beat == r_quarter - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_state <= R_IDLE;
    end else begin
      case (r_state)
        R_IDLE: if (u_done[next_read] && u_busy[next_read] == 0) r_state <= R_PREP;
        R_PREP: if (r_prep == 2'd3) r_state <= R_RUN;
        default: if (readout_done) r_state <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (r_state)
      R_IDLE: begin
        r_quarter <= u_quarter[next_read];
        r_prep <= '0;
      end
      R_PREP: begin
        r_prep <= r_prep + 2'd1;
        r_beat <= '0;
      end
      default: r_beat <= r_beat + 9'd1;
    endcase
    if (r_state == R_PREP && r_prep == 2'd3) begin
      r_group <= next_read;
      r_swap <= swap[next_read];
      result_tag <= u_tag[next_read];
    end
  end

  // lane i reads bank i * v1 mod 4, which swaps lanes 1 and 3 when v1 is 3 mod 4

  logic        r_valid_1;
  logic [35:0] rm [4];

  always_comb begin
    for (int b = 0; b < 4; b++) rm[b] = g_rdata[r_group][b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_reading <= 1'b0;
      r_valid_1 <= 1'b0;
      result_valid <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
    end else begin
      r_reading <= r_state == R_RUN;
      r_valid_1 <= r_reading;
      result_valid <= r_valid_1;
      result_first <= r_valid_1 && !result_valid;
      result_last <= r_valid_1 && !r_reading;
    end
  end

  always_ff @(posedge clk) begin
    result_data[35:0] <= rm[0];
    result_data[107:72] <= rm[2];
    result_data[71:36] <= r_swap ? rm[3] : rm[1];
    result_data[143:108] <= r_swap ? rm[1] : rm[3];
  end

`ifndef SYNTHESIS
  // the block RAMs have no read-first bypass, so a read that is used must never meet a write
  logic table_ready [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready[0] <= 1'b0;
      table_ready[1] <= 1'b0;
    end else begin
      if (pre_armed) table_ready[pre_group] <= 1'b0;
      if (pre_running && pre_lane == 2'd3 && pre_word == pre_quarter - 9'd1) table_ready[pre_group] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_busy && req_first && ib_we && ib_waddr == ib_raddr)
      $error("idft_engine: first-pass read meets an input buffer write");
    if (pass_busy && wr_en && wr_group == wk_group && wr_addr == wk_raddr)
      $error("idft_engine: pass read meets a write of the same word");
    if (r_reading && wr_en && wr_group == r_group)
      $error("idft_engine: read-out meets a write to its group");
    if (r_reading && pre_running && pre_group == r_group)
      $error("idft_engine: read-out meets a table write of its group");
    if (r_state == R_RUN && r_beat == 9'd0 && !table_ready[r_group])
      $error("idft_engine: read-out starts before its address table is complete");
  end
`endif

endmodule
