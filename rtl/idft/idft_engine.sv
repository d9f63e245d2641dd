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
  localparam int QUEUE_DEPTH_LOG2 = 6;
  localparam int OPEN_DEPTH = 4;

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

  // input regions come from one circular buffer in order of open and go back in
  // the same order. a region freed early waits for the older ones, and the oldest
  // region goes back word by word while its first pass reads it

  localparam int ALLOC_DEPTH = 64;

  function automatic logic [10:0] wrap(input logic [10:0] v);
    return v >= 11'(POOL_WORDS) ? v - 11'(POOL_WORDS) : v;
  endfunction

  logic [10:0] pool_used;
  logic [10:0] pool_head;
  logic [8:0]  alloc_quarter [ALLOC_DEPTH];
  logic [ALLOC_DEPTH-1:0] alloc_freed;
  logic [6:0]  alloc_wr, alloc_rd;
  logic [8:0]  tail_taken;
  logic        alloc_full;
  logic [6:0]  alloc_used;
  logic        free_a, free_b, tail_step;
  logic [5:0]  free_a_id, free_b_id;
  logic        tail_free;
  logic [8:0]  tail_quarter;
  logic [10:0] released;

  typedef struct packed {
    logic [5:0] index;
    logic [10:0] base;
    logic [5:0] id;
  } open_entry_t;

  open_entry_t open_fifo [2][OPEN_DEPTH];
  logic [1:0] open_rd [2], open_wr [2];
  logic [2:0] open_count [2];

  logic [5:0] open_index;
  /* verilator lint_off UNUSEDSIGNAL */
  idft_size_t open_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic open_fire, sample_fire, close_fire;
  logic queue_full;

  always_comb begin
    open_index = legal_index(open_size);
    open_cfg = idft_size_cfg(open_index);
  end

  assign alloc_full = alloc_used[6];
  assign open_ready = live && (pool_used + 11'(open_cfg.quarter) <= 11'(POOL_WORDS)) && !alloc_full
                      && (open_count[open_stream] != 3'(OPEN_DEPTH));
  // a sample waits while its stream opens a user, so it cannot fall between two users
  assign sample_ready = live && !(open_valid && open_stream == sample_stream);
  assign close_ready = live && !queue_full;
  assign open_fire = open_valid && open_ready;
  assign sample_fire = sample_valid && sample_ready;
  assign close_fire = close_valid && close_ready;
  assign tail_quarter = alloc_quarter[alloc_rd[5:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_used <= '0;
      pool_head <= '0;
      alloc_wr <= '0;
      alloc_rd <= '0;
      alloc_used <= '0;
      alloc_freed <= '0;
      tail_taken <= '0;
      released <= '0;
      tail_free <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        open_rd[s] <= '0;
        open_wr[s] <= '0;
        open_count[s] <= '0;
      end
    end else begin
      // space comes back a cycle or two late, which only delays an open. the
      // tail check is registered and skips the cycle after a release, so a
      // region goes back at most every second cycle
      tail_free <= !tail_free && alloc_rd != alloc_wr && alloc_freed[alloc_rd[5:0]];
      released <= tail_free ? 11'(tail_quarter - tail_taken) : (tail_step ? 11'd1 : 11'd0);
      pool_used <= pool_used + (open_fire ? 11'(open_cfg.quarter) : 11'd0) - released;
      if (open_fire) begin
        pool_head <= wrap(pool_head + 11'(open_cfg.quarter));
        alloc_wr <= alloc_wr + 7'd1;
      end
      alloc_used <= alloc_used + 7'(open_fire) - 7'(tail_free);
      if (tail_free) begin
        alloc_rd <= alloc_rd + 7'd1;
        tail_taken <= '0;
      end else if (tail_step) begin
        tail_taken <= tail_taken + 9'd1;
      end
      for (int k = 0; k < ALLOC_DEPTH; k++) begin
        if ((free_a && free_a_id == 6'(k)) || (free_b && free_b_id == 6'(k))) alloc_freed[k] <= 1'b1;
        else if (tail_free && alloc_rd[5:0] == 6'(k)) alloc_freed[k] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        logic push, pop;
        push = open_fire && open_stream == 1'(s);
        pop = close_fire && close_stream == 1'(s) && open_count[s] != 0;
        if (push) open_wr[s] <= open_wr[s] + 2'd1;
        if (pop) open_rd[s] <= open_rd[s] + 2'd1;
        open_count[s] <= open_count[s] + 3'(push) - 3'(pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_fire) begin
      open_fifo[open_stream][open_wr[open_stream]] <= '{index: open_index, base: pool_head, id: alloc_wr[5:0]};
      alloc_quarter[alloc_wr[5:0]] <= open_cfg.quarter;
    end
  end

  // sample placement, prime-factor input map with digit-reversed factors

  logic [7:0] n1 [2];
  logic [4:0][1:0] d3 [2];
  logic [1:0][2:0] d5 [2];
  logic [10:0] ctx_base [2];
  logic [3:0] ctx_a [2];
  logic [2:0] ctx_b [2];
  logic [1:0] ctx_c [2];
  logic [4:0] ctx_w5lo [2];
  logic [7:0] ctx_w5hi [2];
  logic       ctx_open [2];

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

  function automatic logic [8:0] times_digit(input logic [7:0] w, input logic [2:0] d);
    case (d)
      3'd0: return '0;
      3'd1: return 9'(w);
      3'd2: return 9'({w, 1'b0});
      3'd3: return 9'({w, 1'b0}) + 9'(w);
      default: return 9'({w, 2'b0});
    endcase
  endfunction

  function automatic logic [8:0] digit_weight(input logic [1:0] d, input int pos);
    int weight;
    weight = 3 ** pos;
    case (d)
      2'd1: return 9'(weight);
      2'd2: return 9'(2 * weight);
      default: return '0;
    endcase
  endfunction

  // placement terms of the next sample of sample_stream, summed in the write stage
  logic [5:0] place_a2;
  logic [8:0] place_a3, place_a5;
  logic [1:0] place_lane;
  logic [3:0] place_up;

  always_comb begin
    logic [5:0] low;
    logic [7:0] count;
    logic [4:0][1:0] d3_now;
    logic [1:0][2:0] d5_now;
    count = n1[sample_stream];
    d3_now = d3[sample_stream];
    d5_now = d5[sample_stream];
    place_up = ctx_a[sample_stream] - 4'd2;
    low = 6'(count & ((8'd1 << place_up) - 8'd1));
    place_a2 = idft_permute_two(ctx_a[sample_stream], low);
    place_a3 = '0;
    for (int pos = 0; pos < 5; pos++) place_a3 = place_a3 + digit_weight(d3_now[pos], pos);
    place_a5 = times_digit(8'(ctx_w5lo[sample_stream]), d5_now[0]) + times_digit(ctx_w5hi[sample_stream], d5_now[1]);
    place_lane = 2'(count >> place_up);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) ctx_open[s] <= 1'b0;
    end else if (open_fire) begin
      ctx_open[open_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_fire) begin
      ctx_base[open_stream] <= pool_head;
      ctx_a[open_stream] <= open_cfg.a;
      ctx_b[open_stream] <= open_cfg.b;
      ctx_c[open_stream] <= open_cfg.c;
      ctx_w5lo[open_stream] <= open_cfg.w5lo;
      ctx_w5hi[open_stream] <= open_cfg.w5hi;
      n1[open_stream] <= '0;
      d3[open_stream] <= '0;
      d5[open_stream] <= '0;
    end
    if (sample_fire) begin
      n1[sample_stream] <= (n1[sample_stream] + 8'd1) & 8'((9'd1 << ctx_a[sample_stream]) - 9'd1);
      d3[sample_stream] <= step3(d3[sample_stream], ctx_b[sample_stream]);
      d5[sample_stream] <= step5(d5[sample_stream], ctx_c[sample_stream]);
    end
  end

  // input buffer, 4 banks of 1,536 samples

  logic        ib_we;
  logic [1:0]  ib_wlane;
  logic [10:0] ib_waddr, ib_wsum;
  logic        ib_we_0;
  logic [1:0]  ib_wlane_0;
  logic [31:0] ib_wdata_0;
  logic [31:0] ib_wdata;
  logic [10:0] ib_raddr;
  logic [3:0][31:0] ib_rdata;

  logic        pl_we;
  logic [1:0]  pl_lane;
  logic [5:0]  pl_a2;
  logic [8:0]  pl_a3, pl_a5;
  logic [3:0]  pl_up;
  logic [10:0] pl_base;
  logic [31:0] pl_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_we <= 1'b0;
      ib_we_0 <= 1'b0;
      ib_we <= 1'b0;
    end else begin
      pl_we <= sample_fire && ctx_open[sample_stream];
      ib_we_0 <= pl_we;
      ib_we <= ib_we_0;
    end
  end

  always_ff @(posedge clk) begin
    pl_lane <= place_lane;
    pl_a2 <= place_a2;
    pl_a3 <= place_a3;
    pl_a5 <= place_a5;
    pl_up <= place_up;
    pl_base <= ctx_base[sample_stream];
    pl_data <= sample_data;
    ib_wsum <= pl_base + 11'(9'(pl_a2) | 9'((pl_a3 + pl_a5) << pl_up));
    ib_wdata_0 <= pl_data;
    ib_wlane_0 <= pl_lane;
    ib_waddr <= wrap(ib_wsum);
    ib_wdata <= ib_wdata_0;
    ib_wlane <= ib_wlane_0;
  end

  for (genvar b = 0; b < 4; b++) begin : g_inbuf
    logic [31:0] mem [POOL_WORDS];
    always_ff @(posedge clk) begin
      if (ib_we && ib_wlane == 2'(b)) mem[ib_waddr] <= ib_wdata;
      ib_rdata[b] <= mem[ib_raddr];
    end
  end

  // closed users in order of close

  typedef struct packed {
    logic       keep;
    logic [5:0] index;
    logic [10:0] base;
    logic [5:0] id;
    logic [5:0] tag;
  } user_t;

  user_t queue [2 ** QUEUE_DEPTH_LOG2];
  logic [QUEUE_DEPTH_LOG2:0] q_rd, q_wr;
  user_t q_head;
  logic q_empty, q_pop;
  open_entry_t closing;

  assign queue_full = (q_wr - q_rd) == (QUEUE_DEPTH_LOG2 + 1)'(2 ** QUEUE_DEPTH_LOG2);
  assign q_empty = q_wr == q_rd;
  assign q_head = queue[q_rd[QUEUE_DEPTH_LOG2-1:0]];
  assign closing = open_fifo[close_stream][open_rd[close_stream]];

  always_ff @(posedge clk) begin
    if (close_fire && open_count[close_stream] != 0)
      queue[q_wr[QUEUE_DEPTH_LOG2-1:0]] <= '{keep: close_keep, index: closing.index,
                                             base: closing.base, id: closing.id, tag: close_tag};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd <= '0;
      q_wr <= '0;
    end else begin
      if (close_fire && open_count[close_stream] != 0) q_wr <= q_wr + 1'b1;
      if (q_pop) q_rd <= q_rd + 1'b1;
    end
  end

  // two work groups, each holding one user from its first pass to its read-out

  localparam int SLACK = 24;

  logic       u_active [2];
  logic       u_done [2];
  logic [5:0] u_index [2];
  logic [5:0] u_tag [2];
  logic [2:0] u_pass [2];
  logic [2:0] u_passes [2];
  logic [8:0] u_quarter [2];
  logic [10:0] u_inbase [2];
  logic [5:0] u_id [2];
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

  assign young = !oldest;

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

  // queue head, two stages ahead of an admission
  user_t      head_r;
  /* verilator lint_off UNUSEDSIGNAL */
  user_t      head_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_r_valid, admit_q;
  logic [8:0] head_quarter_q;
  logic [2:0] head_passes_q;
  logic [9:0] head_span_q;
  /* verilator lint_off UNUSEDSIGNAL */
  idft_size_t head_cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_cfg = idft_size_cfg(head_r.index);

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
    head_q <= head_r;
    head_quarter_q <= head_cfg.quarter;
    head_passes_q <= head_cfg.passes;
    head_span_q <= 10'(SETUP + LATENCY_FIRST) + 10'(head_cfg.quarter);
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
  logic discard;
  assign discard = !q_empty && !q_head.keep;
  assign q_pop = go_admit || discard;

  logic [5:0] req_index;
  logic [2:0] req_pass;
  logic       req_first, req_last, req_ctx;
  logic [8:0] req_quarter;
  logic [10:0] req_inbase;
  logic [5:0] req_id;
  idft_pass_t pass_cfg, table_out, table_q;
  logic       run_first;
  logic [5:0] run_id;
  logic [8:0] run_quarter;
  logic [9:0] done_wait [2];

  // the table is read for this pass before the pass and for the next pass while it runs
  logic [2:0] table_pass;

  assign table_out = idft_pass_cfg(req_index, table_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      for (int k = 0; k < 2; k++) begin
        u_active[k] <= 1'b0;
        u_done[k] <= 1'b0;
        u_busy[k] <= '0;
        done_wait[k] <= '0;
      end
      oldest <= 1'b0;
      next_admit <= 1'b0;
      next_read <= 1'b0;
      write_busy <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (u_busy[k] != 0) u_busy[k] <= u_busy[k] - 10'd1;
        if (done_wait[k] != 0) done_wait[k] <= done_wait[k] - 10'd1;
      end
      if (write_busy != 0) write_busy <= write_busy - 10'd1;

      case (state)
        S_IDLE: begin
          if (go) begin
            logic [9:0] span;
            span = go_admit ? head_span_q : span_q[go_ctx];
            state <= S_ADDRESS;
            write_busy <= span;
            u_busy[go_ctx] <= span;
            if (go_admit) begin
              u_active[go_ctx] <= 1'b1;
              next_admit <= !next_admit;
              if (!u_active[oldest]) oldest <= go_ctx;
            end
            if (go_last) begin
              u_active[go_ctx] <= 1'b0;
              u_done[go_ctx] <= 1'b1;
              done_wait[go_ctx] <= span;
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

      if (readout_done) begin
        u_done[next_read] <= 1'b0;
        next_read <= !next_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && go) begin
      if (go_admit) begin
        u_index[go_ctx] <= head_q.index;
        u_tag[go_ctx] <= head_q.tag;
        u_inbase[go_ctx] <= head_q.base;
        u_id[go_ctx] <= head_q.id;
        u_quarter[go_ctx] <= head_quarter_q;
        u_passes[go_ctx] <= head_passes_q;
        u_pass[go_ctx] <= 3'd1;
      end else begin
        u_pass[go_ctx] <= u_pass[go_ctx] + 3'd1;
      end
      req_ctx <= go_ctx;
      req_index <= go_admit ? head_q.index : u_index[go_ctx];
      req_pass <= go_admit ? 3'd0 : u_pass[go_ctx];
      req_first <= go_admit;
      req_last <= go_last;
      req_quarter <= go_admit ? head_quarter_q : u_quarter[go_ctx];
      req_inbase <= go_admit ? head_q.base : u_inbase[go_ctx];
      req_id <= go_admit ? head_q.id : u_id[go_ctx];
    end
    table_pass <= state == S_RUN ? req_pass + 3'd1 : req_pass;
    table_q <= table_out;
    if (state == S_RUN && !pass_busy && !req_last) begin
      u_latency[req_ctx] <= pass_latency(1'b0, table_q.radix);
      u_last[req_ctx] <= req_pass + 3'd2 == u_passes[req_ctx];
    end
    if (state == S_SETUP) begin
      pass_cfg <= table_q;
      run_first <= req_first;
      run_id <= req_id;
      run_quarter <= req_quarter;
    end
  end

  // input space is returned when a first pass has read it, or when a discarded user leaves
  assign free_a = state == S_RUN && !pass_busy && run_first;
  assign free_a_id = run_id;
  assign free_b = discard;
  assign free_b_id = q_head.id;
  // registered, so a word read by the oldest first pass goes back a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_step <= 1'b0;
    else tail_step <= pass_busy && run_first && run_id == alloc_rd[5:0] && alloc_rd != alloc_wr;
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
    .first(run_first),
    .group(req_ctx),
    .quarter(run_quarter),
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

  typedef enum logic [1:0] {R_IDLE, R_PREP, R_RUN} readout_t;
  readout_t r_state;
  logic [3:0][8:0] rm_raddr;
  logic       r_reading;
  logic       r_first_0, r_last_0, r_swap_0, r_group_0;
  logic [5:0] r_tag_0;
  logic [1:0][3:0][35:0] g_rdata;

  always_ff @(posedge clk) wk_group_1 <= wk_group;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [35:0] mem [512];
      logic [8:0] raddr;
      assign raddr = (r_reading && r_group_0 == 1'(g)) ? rm_raddr[b] : wk_raddr;
      always_ff @(posedge clk) begin
        if (wr_en && wr_group == 1'(g)) mem[wr_addr] <= wr_data[b];
        g_rdata[g][b] <= mem[raddr];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) wk_rdata[b] = g_rdata[wk_group_1][b];
  end

  // read-out in natural order

  /* verilator lint_off UNUSEDSIGNAL */
  idft_size_t r_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] r_prep;
  logic [8:0] r_beat;
  logic [5:0] r_tag;
  logic [7:0] r_acc1, r_mask;
  logic [7:0] r_acc2;
  logic [8:0] r_acc3;
  logic [3:0][7:0] k1, k2;
  logic [3:0][8:0] k3;
  logic       r_swap;

  function automatic logic [7:0] add_mod8(input logic [7:0] x, input logic [7:0] y, input logic [7:0] m);
    logic [8:0] sum;
    sum = 9'(x) + 9'(y);
    return sum >= 9'(m) ? 8'(sum - 9'(m)) : sum[7:0];
  endfunction

  function automatic logic [8:0] add_mod9(input logic [8:0] x, input logic [8:0] y, input logic [8:0] m);
    logic [9:0] sum;
    sum = 10'(x) + 10'(y);
    return sum >= 10'(m) ? 9'(sum - 10'(m)) : sum[8:0];
  endfunction

  assign readout_done = r_state == R_RUN && r_beat == r_cfg.quarter - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_state <= R_IDLE;
    end else begin
      case (r_state)
        R_IDLE: if (u_done[next_read] && done_wait[next_read] == 0) r_state <= R_PREP;
        R_PREP: if (r_prep == 2'd3) r_state <= R_RUN;
        default: if (readout_done) r_state <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (r_state)
      R_IDLE: begin
        r_cfg <= idft_size_cfg(u_index[next_read]);
        r_tag <= u_tag[next_read];
        r_prep <= '0;
        r_acc1 <= '0;
        r_acc2 <= '0;
        r_acc3 <= '0;
      end
      R_PREP: begin
        r_mask <= 8'((9'd1 << r_cfg.a) - 9'd1);
        k1[r_prep] <= r_acc1;
        k2[r_prep] <= r_acc2;
        k3[r_prep] <= r_acc3;
        r_acc1 <= (r_acc1 + r_cfg.v1) & 8'((9'd1 << r_cfg.a) - 9'd1);
        r_acc2 <= add_mod8(r_acc2, r_cfg.v2, r_cfg.n2);
        r_acc3 <= add_mod9(r_acc3, r_cfg.v3n2, r_cfg.n23);
        r_prep <= r_prep + 2'd1;
        r_beat <= '0;
        r_swap <= r_cfg.v1[1];
      end
      default: begin
        // the accumulators now hold four times each increment
        r_beat <= r_beat + 9'd1;
        for (int i = 0; i < 4; i++) begin
          k1[i] <= (k1[i] + r_acc1) & r_mask;
          k2[i] <= add_mod8(k2[i], r_acc2, r_cfg.n2);
          k3[i] <= add_mod9(k3[i], r_acc3, r_cfg.n23);
        end
      end
    endcase
  end

  // lane i reads bank i * v1 mod 4, which swaps lanes 1 and 3 when v1 is 3 mod 4
  logic [8:0] lane_addr [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] up;
      up = r_cfg.a - 4'd2;
      lane_addr[i] = (9'(k1[i]) >> 2) | 9'(9'(9'(k2[i]) + k3[i]) << up);
    end
  end

  // addresses are registered once more before the banks

  always_ff @(posedge clk) begin
    rm_raddr[0] <= lane_addr[0];
    rm_raddr[2] <= lane_addr[2];
    rm_raddr[1] <= r_swap ? lane_addr[3] : lane_addr[1];
    rm_raddr[3] <= r_swap ? lane_addr[1] : lane_addr[3];
    r_first_0 <= r_beat == 9'd0;
    r_last_0 <= readout_done;
    r_tag_0 <= r_tag;
    r_swap_0 <= r_swap;
    r_group_0 <= next_read;
  end

  logic       r_valid_1, r_first_1, r_last_1, r_swap_1, r_group_1;
  logic [5:0] r_tag_1;
  logic [35:0] rm [4];

  always_comb begin
    for (int b = 0; b < 4; b++) rm[b] = g_rdata[r_group_1][b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_reading <= 1'b0;
      r_valid_1 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      r_reading <= r_state == R_RUN;
      r_valid_1 <= r_reading;
      result_valid <= r_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    r_first_1 <= r_first_0;
    r_last_1 <= r_last_0;
    r_tag_1 <= r_tag_0;
    r_swap_1 <= r_swap_0;
    r_group_1 <= r_group_0;
    result_first <= r_first_1;
    result_last <= r_last_1;
    result_tag <= r_tag_1;
    result_data[35:0] <= rm[0];
    result_data[107:72] <= rm[2];
    result_data[71:36] <= r_swap_1 ? rm[3] : rm[1];
    result_data[143:108] <= r_swap_1 ? rm[1] : rm[3];
  end

endmodule
