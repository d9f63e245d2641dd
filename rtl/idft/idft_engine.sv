module idft_engine
  import idft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         open_valid,
  input  logic         open_stream,
  input  logic [6:0]   open_size,
  output logic         open_done,
  output logic         open_accepted,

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

  logic readout_done [2];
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
    logic [6:0]  size;
    logic [10:0] base;
  } region_t;

  typedef struct packed {
    logic       stream;
    logic [6:0] size;
  } alloc_t;

  logic        open_fire, close_pop;
  logic        queue_full;

  logic [10:0] pool_used;
  logic [10:0] pool_head;
  alloc_t      alloc_mem [ALLOC_DEPTH];
  alloc_t      tail;
  logic [6:0]  alloc_wr, alloc_rd;
  logic        alloc_full;
  logic [8:0]  tail_taken, tail_quarter;
  logic [10:0] released;
  logic        tail_free, tail_step;

  region_t     open_mem [2 * OPEN_DEPTH];
  logic [1:0]  open_rd [2], open_wr [2];
  logic [2:0]  open_count [2];
  region_t     closing;

  // input registers
  // Every port to the front end starts or ends at a register, because the front end can be
  // placed far from the engine. An open is taken whatever the state and answered two cycles
  // later, and a close waits a cycle behind the one being entered so the queue cannot overfill.
  logic        open_in, open_in_stream;
  logic [6:0]  open_in_size, open_in_size12;
  logic [8:0]  open_in_quarter;
  logic [5:0]  open_in_index;
  logic        sample_in, sample_in_stream;
  logic [31:0] sample_in_data;
  logic        close_in, close_in_stream, close_in_keep;
  logic [5:0]  close_in_tag;

  assign sample_ready = live;
  assign close_ready = live && !queue_full && !close_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_in <= 1'b0;
      sample_in <= 1'b0;
      close_in <= 1'b0;
      open_done <= 1'b0;
      open_accepted <= 1'b0;
    end else begin
      open_in <= open_valid;
      sample_in <= sample_valid && sample_ready;
      close_in <= close_valid && close_ready;
      open_done <= open_in;
      open_accepted <= open_fire;
    end
  end

  // an illegal size is computed as size 12. its region size is formed ahead
  // of the register, because behind it the pool compare and the open fire
  // were too long, and the size table is read behind it
  always_ff @(posedge clk) begin
    logic [6:0] size12;
    size12 = idft_size_index(open_size) == 7'h7f ? 7'd1 : open_size;
    open_in_stream <= open_stream;
    open_in_size <= open_size;
    open_in_size12 <= size12;
    open_in_quarter <= 9'(size12) + 9'({size12, 1'b0});
    sample_in_stream <= sample_stream;
    sample_in_data <= sample_data;
    close_in_stream <= close_stream;
    close_in_keep <= close_keep;
    close_in_tag <= close_tag;
  end

  assign open_in_index = legal_index(open_in_size);
  assign alloc_full = alloc_wr == {!alloc_rd[6], alloc_rd[5:0]};
  assign open_fire = open_in && live && (pool_used + 11'(open_in_quarter) <= 11'(POOL_WORDS)) && !alloc_full
                     && (open_count[open_in_stream] != 3'(OPEN_DEPTH));
  assign close_pop = close_in && open_count[close_in_stream] != 0;
  assign tail = alloc_mem[alloc_rd[5:0]];
  assign closing = open_mem[{close_in_stream, open_rd[close_in_stream]}];

  always_ff @(posedge clk) begin
    if (open_fire) begin
      open_mem[{open_in_stream, open_wr[open_in_stream]}] <= '{size: open_in_size12, base: pool_head};
      alloc_mem[alloc_wr[5:0]] <= '{stream: open_in_stream, size: open_in_size12};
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
      released <= tail_free ? 11'(tail_quarter - tail_taken) : (tail_step ? 11'd1 : 11'd0);
      pool_used <= pool_used + (open_fire ? 11'(open_in_quarter) : 11'd0) - released;
      if (open_fire) begin
        pool_head <= wrap(pool_head + 11'(open_in_quarter));
        alloc_wr <= alloc_wr + 7'd1;
      end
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
        push = open_fire && open_in_stream == 1'(s);
        pop = close_pop && close_in_stream == 1'(s);
        if (push) open_wr[s] <= open_wr[s] + 2'd1;
        if (pop) open_rd[s] <= open_rd[s] + 2'd1;
        open_count[s] <= open_count[s] + 3'(push) - 3'(pop);
      end
    end
  end

  // tail_free is never high in two cycles running, so the tail it frees was
  // already the tail a cycle earlier
  always_ff @(posedge clk) tail_quarter <= 9'(tail.size) + 9'({tail.size, 1'b0});

  // sample placement, prime-factor input map with digit-reversed factors

  typedef struct packed {
    logic [10:0] base;
    logic [2:0]  up;
    logic [2:0]  b;
  } place_user_t;

  // a35 is the sum of the digit-reversed factor-three and factor-five
  // indices, kept up to date with their digits
  typedef struct packed {
    logic [1:0]      lane;
    logic [5:0]      low;
    logic [4:0][1:0] d3;
    logic [1:0][2:0] d5;
    logic [7:0]      a35;
  } place_count_t;

  // steps of the factor-five part less 3^b, mod 256: its top digit counts on,
  // its top digit wraps and the next one counts on, or every digit wraps
  typedef struct packed {
    logic [7:0] fast;
    logic [7:0] back;
    logic [7:0] wrap;
  } place_step_t;

  // kept in registers, because a distributed RAM read is too slow ahead of the placement adders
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

  // when digit j takes the carry, the digits above it wrap and the factor-three
  // index moves by 4 * 3^j - 3^b. when every digit wraps it moves by 1 - 3^b
  function automatic logic [8:0] rise3(input logic [4:0][1:0] d, input logic [2:0] digits);
    logic [8:0] rise;
    logic carry;
    rise = 9'd1;
    carry = 1'b1;
    for (int pos = 4; pos >= 0; pos--) begin
      if (3'(pos) < digits && carry && d[pos] != 2'd2) begin
        rise = 9'(4 * 3 ** pos);
        carry = 1'b0;
      end
    end
    return rise;
  endfunction

  // factor-five digits weigh 3^b and 5 * 3^b, and b is at most 3 when c is not 0
  function automatic place_step_t steps_of(input logic [2:0] b, input logic [1:0] c);
    place_step_t step;
    step = '0;
    for (int k = 1; k < 6; k++) begin
      if (b == 3'(k)) begin
        step.fast = c == 2'd2 ? 8'(4 * 3 ** k) : 8'd0;
        step.back = 8'(-20 * 3 ** k);
        case (c)
          2'd0: step.wrap = 8'(-(3 ** k));
          2'd1: step.wrap = 8'(-5 * 3 ** k);
          default: step.wrap = 8'(-25 * 3 ** k);
        endcase
      end
    end
    return step;
  endfunction

  place_user_t  user_now;
  place_count_t count_now;
  logic [3:0]   up_now;
  logic [5:0]   place_a2;
  logic [7:0]   place_a35;
  logic [1:0]   place_lane;

  always_comb begin
    user_now = place_user[sample_in_stream];
    count_now = place_count[sample_in_stream];
    up_now = 4'(user_now.up);
    place_a2 = idft_permute_two(4'(user_now.up) + 4'd2, count_now.low);
    place_lane = count_now.lane;
    place_a35 = count_now.a35;
  end

  logic [7:0] a35_next;
  logic       low_wrap;

  // the factor-two index counts its a - 2 low bits and the lane above them
  assign low_wrap = count_now.low == 6'((7'd1 << up_now) - 7'd1);

  always_comb begin
    logic [1:0] digits5;
    logic [7:0] move5;
    logic       wrap5, back5;
    place_step_t step;
    digits5 = place_digits5[sample_in_stream];
    step = steps_of(user_now.b, digits5);
    wrap5 = digits5 == 2'd0 || (digits5 == 2'd1 && count_now.d5[0] == 3'd4)
            || (digits5 == 2'd2 && count_now.d5[1] == 3'd4 && count_now.d5[0] == 3'd4);
    back5 = digits5 == 2'd2 && count_now.d5[1] == 3'd4;
    move5 = wrap5 ? step.wrap : (back5 ? step.back : step.fast);
    a35_next = 8'(10'(count_now.a35) + 10'(rise3(count_now.d3, user_now.b)) + 10'(move5));
  end

  always_ff @(posedge clk) begin
    if (open_fire) begin
      place_user[open_in_stream] <= '{base: pool_head, up: 3'(idft_size_cfg(open_in_index).a - 4'd2),
                                      b: idft_size_cfg(open_in_index).b};
      place_digits5[open_in_stream] <= idft_size_cfg(open_in_index).c;
    end
    for (int s = 0; s < 2; s++) begin
      if (open_fire && open_in_stream == 1'(s))
        place_count[s] <= '0;
      else if (sample_in && sample_in_stream == 1'(s))
        place_count[s] <= '{lane: count_now.lane + 2'(low_wrap),
                            low: low_wrap ? 6'd0 : count_now.low + 6'd1,
                            d3: step3(count_now.d3, user_now.b),
                            d5: step5(count_now.d5, place_digits5[sample_in_stream]),
                            a35: a35_next};
    end
  end

  // input buffer, 4 banks of 1,536 samples

  logic        pl_we, sum_we, ib_we;
  logic [1:0]  pl_lane, sum_lane, ib_wlane;
  logic [5:0]  pl_a2;
  logic [7:0]  pl_a35;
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
      pl_we <= sample_in && open_count[sample_in_stream] != 0;
      sum_we <= pl_we;
      ib_we <= sum_we;
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0] offset;
    pl_lane <= place_lane;
    pl_a2 <= place_a2;
    pl_a35 <= place_a35;
    pl_up <= up_now;
    pl_base <= user_now.base;
    pl_data <= sample_in_data;
    offset = 9'(pl_a2) | (9'(pl_a35) << pl_up);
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
    logic [6:0]  size;
    logic [10:0] base;
    logic [5:0]  tag;
  } user_t;

  logic [6:0] q_rd, q_wr;
  logic       q_keep, q_stream;
  user_t      q_word [4];
  logic       q_empty, q_pop;

  assign queue_full = q_wr == {!q_rd[6], q_rd[5:0]};
  assign q_empty = q_wr == q_rd;
  assign q_keep = q_word[q_rd[5:4]].keep;
  assign q_stream = q_word[q_rd[5:4]].stream;

  // four distributed RAMs of 16 entries, so the registered head can be an OR
  // of four words, each cleared unless its RAM holds the head
  for (genvar i = 0; i < 4; i++) begin : g_queue
    user_t mem [QUEUE_DEPTH / 4];
    always_ff @(posedge clk) begin
      if (close_pop && q_wr[5:4] == 2'(i))
        mem[q_wr[3:0]] <= '{keep: close_in_keep, stream: close_in_stream, size: closing.size,
                            base: closing.base, tag: close_in_tag};
    end
    assign q_word[i] = mem[q_rd[3:0]];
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
  logic [4:0] u_ready_at [2];
  logic [4:0] u_span_at [2];
  logic       u_last [2];
  logic       oldest, next_admit;
  logic       admit_group;
  logic       table_done [2];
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

  logic signed [10:0] lend_margin;

  assign lend_margin = 11'(u_busy[oldest]) - 11'(u_quarter[young]) + 11'(SLACK - 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q[0] <= 1'b0;
      ready_q[1] <= 1'b0;
      lend_q <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        ready_q[k] <= u_active[k] && u_busy[k] <= 10'(SETUP + 1)
                      && write_busy[9:5] == '0 && write_busy[4:0] <= u_ready_at[k];
      lend_q <= u_active[oldest] && lend_margin >= 0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) span_q[k] <= 10'(u_span_at[k]) + 10'(u_quarter[k]);
  end

  // queue head, two stages ahead of an admission. the head cannot change
  // between the two stages, so head_r still holds it at the admission, and
  // head_quarter and head_index, formed from the head a cycle earlier, belong
  // to the same user
  user_t      head_r;
  user_t      head_part [4];
  logic [8:0] head_quarter;
  logic [5:0] head_index;
  logic       head_r_valid, admit_q;
  logic       free_group [2];

  assign free_group[0] = !u_active[0] && !u_done[0];
  assign free_group[1] = !u_active[1] && !u_done[1];

  assign head_r = head_part[0] | head_part[1] | head_part[2] | head_part[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_r_valid <= 1'b0;
      admit_q <= 1'b0;
    end else begin
      head_r_valid <= !q_empty && !q_pop;
      admit_q <= head_r_valid && head_r.keep && !q_pop && (free_group[0] || free_group[1])
                 && !(state == S_IDLE && go) && write_busy <= 10'(LATENCY_FIRST + SETUP + 1);
    end
  end

  // only an admission takes a group, and no two admissions come in adjacent
  // cycles, so the group chosen here is still free when admit_q is used
  always_ff @(posedge clk) admit_group <= free_group[next_admit] ? next_admit : !next_admit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) head_part[i] <= q_rd[5:4] == 2'(i) ? q_word[i] : '0;
    head_quarter <= 9'(head_r.size) + 9'({head_r.size, 1'b0});
    head_index <= idft_size_index(head_r.size)[5:0];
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
        go_ctx = admit_group;
        go_admit = 1'b1;
      end
    end
    go_last = !go_admit && u_last[go_ctx];
  end

  // discarded users leave the queue at once, kept ones when admitted
  assign discard = !q_empty && !q_keep;
  assign discard_stream = q_stream;
  assign q_pop = go_admit || discard;

  logic [5:0]  req_index;
  logic [2:0]  req_pass;
  logic        req_first, req_last;
  logic [8:0]  req_quarter;
  logic [10:0] req_inbase;
  idft_pass_t  pass_cfg, table_q;

  // the pass takes its size only at its start, and u_quarter of the running group holds then
  assign req_quarter = u_quarter[req_ctx];

  // the table gives this pass at S_SETUP, whether the pass after next exists
  // at S_START, and the next pass while this one runs. a pass that does not
  // exist reads as zero stride. the lookup takes two register stages, four
  // quarter tables and a select, so the pass number is chosen a state earlier
  logic [2:0] table_pass;
  logic       last_next;
  idft_pass_t table_part [4];
  logic [1:0] table_high;

  // radix 4 and 2 use W256, radix 3 W243 and radix 5 W25
  function automatic logic [1:0] table_of(input logic [1:0] radix);
    return radix[1] ? {radix[0], !radix[0]} : 2'd0;
  endfunction

  always_ff @(posedge clk) begin
    case (state)
      S_IDLE: table_pass <= go_admit ? 3'd0 : u_pass[go_ctx];
      S_ADDRESS: table_pass <= req_pass + 3'd2;
      default: table_pass <= req_pass + 3'd1;
    endcase
    for (int k = 0; k < 4; k++) table_part[k] <= idft_pass_cfg({2'(k), req_index[3:0]}, table_pass);
    table_high <= req_index[5:4];
    table_q <= table_part[table_high];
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
            span = go_admit ? 10'(SETUP + LATENCY_FIRST) + 10'(head_quarter) : span_q[go_ctx];
            state <= S_ADDRESS;
            u_busy[go_ctx] <= span;
            req_ctx <= go_ctx;
            if (go_admit) begin
              u_active[go_ctx] <= 1'b1;
              next_admit <= !go_ctx;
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

      for (int k = 0; k < 2; k++)
        if (readout_done[k]) u_done[k] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE && go) begin
      if (go_admit) begin
        u_index[go_ctx] <= head_index;
        u_tag[go_ctx] <= head_r.tag;
        u_quarter[go_ctx] <= head_quarter;
        u_pass[go_ctx] <= 3'd1;
      end else begin
        u_pass[go_ctx] <= u_pass[go_ctx] + 3'd1;
      end
      req_index <= go_admit ? head_index : u_index[go_ctx];
      req_pass <= go_admit ? 3'd0 : u_pass[go_ctx];
      req_first <= go_admit;
      req_last <= go_last;
      if (go_admit) req_inbase <= head_r.base;
    end
    if (state == S_RUN && !pass_busy && !req_last) begin
      u_ready_at[req_ctx] <= pass_latency(1'b0, table_q.radix) + 5'(SETUP + 1);
      u_span_at[req_ctx] <= pass_latency(1'b0, table_q.radix) + 5'(SETUP);
      u_last[req_ctx] <= last_next;
    end
    if (state == S_SETUP) begin
      pass_cfg <= table_q;
      pass_cfg.table_id <= table_of(table_q.radix);
    end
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

  logic             wk_group;
  logic [8:0]       wk_raddr, wk_raddr_next;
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
    .wk_addr_next(wk_raddr_next),
    .wk_data(wk_rdata),
    .wr_en,
    .wr_group,
    .wr_addr,
    .wr_data
  );

  // work groups of 4 banks of 512 samples. the read-out takes the read ports of a
  // group once its user is complete, so passes and read-out never share one

  logic [3:0][8:0] rm_raddr;
  logic       r_issue, r_group, r_swap;
  logic       swap [2];
  logic [8:0] r_beat;
  logic [1:0][3:0][35:0] g_rdata;

  logic       fetch_group;
  logic [3:0] wk_pick, read_group;

  // every bank has its own registers for its write port, its read address and
  // its read select, marked keep so that synthesis does not merge them back.
  // a write lands a cycle after the pass presents it, which the pass latencies
  // include. a pass never reads a word in the cycle it is written, and the
  // read-out only reads a group whose writes have ended, so no read-first
  // bypass is built
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      (* no_rw_check *) logic [35:0] mem [512];
      logic        we, fetch;
      logic [8:0]  waddr, wk_addr_copy, raddr;
      logic [35:0] wdata;

      (* keep *) always_ff @(posedge clk) begin
        we <= wr_en && wr_group == 1'(g);
        waddr <= wr_addr;
        wdata <= wr_data[b];
        fetch <= r_issue && r_group == 1'(g);
        wk_addr_copy <= wk_raddr_next;
      end

      assign raddr = fetch ? rm_raddr[b] : wk_addr_copy;

      always_ff @(posedge clk) begin
        if (we) mem[waddr] <= wdata;
        g_rdata[g][b] <= mem[raddr];
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (we && !fetch && pass_busy && wk_group == 1'(g) && waddr == wk_raddr)
          $error("idft_engine: pass read meets a write of the same word");
        if (we && fetch)
          $error("idft_engine: read-out meets a write to its group");
      end
`endif
    end
  end

  // one copy of each group select per bank column
  for (genvar b = 0; b < 4; b++) begin : g_pick
    (* keep *) always_ff @(posedge clk) wk_pick[b] <= wk_group;
    (* keep *) always_ff @(posedge clk) read_group[b] <= fetch_group;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) wk_rdata[b] = g_rdata[wk_pick[b]][b];
  end

  // read-out addresses. output sample n sits at factor indices n v_f mod N_f.
  // they are worked out one sample a cycle after admission into a table of
  // four bank addresses per beat, which is ready before the read-out needs it.
  // the factor-three and factor-five indices are kept shifted up by a - 2, so
  // a bank address is their sum with the factor-two word index in the low bits

  typedef struct packed {
    logic [7:0] v1, k1_mask;
    logic [8:0] step3, mod3, step5;
  } readout_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic readout_t readout_cfg(input idft_size_t size);
    readout_t r;
    logic [2:0] up;
    up = 3'(size.a - 4'd2);
    r.v1 = size.v1;
    r.k1_mask = 8'((9'd4 << up) - 9'd1);
    r.step3 = 9'(size.v2) << up;
    r.mod3 = 9'(size.n2) << up;
    r.step5 = size.v3n2 << up;
    return r;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] add_mod(input logic [8:0] x, input logic [8:0] y, input logic [8:0] m);
    logic [9:0] sum, over;
    sum = 10'(x) + 10'(y);
    over = sum - 10'(m);
    return over[9] ? sum[8:0] : over[8:0];
  endfunction

  readout_t   pre_cfg;
  logic       pre_pending [2];
  logic       pre_running, pre_group, pre_armed;
  /* verilator lint_off UNUSEDSIGNAL */
  idft_size_t pre_size;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] pre_quarter, pre_word;
  logic [1:0] pre_lane;
  logic [7:0] pre_k1;
  logic [8:0] pre_k3, pre_k5;
  logic [8:0] pre_address;
  logic [3:0][8:0] beat_addr;

  logic [8:0] pre_next;
  logic       pre_last;

  assign pre_address = (pre_k3 + pre_k5) | 9'(pre_k1 >> 2);
  assign pre_next = pre_word + 9'd1;
  assign pre_last = pre_running && pre_lane == 2'd3 && pre_next == pre_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_pending[0] <= 1'b0;
      pre_pending[1] <= 1'b0;
      pre_running <= 1'b0;
      pre_group <= 1'b0;
      pre_armed <= 1'b0;
      table_done[0] <= 1'b0;
      table_done[1] <= 1'b0;
    end else begin
      if (state == S_IDLE && go_admit) begin
        pre_pending[go_ctx] <= 1'b1;
        table_done[go_ctx] <= 1'b0;
      end
      if (pre_last) table_done[pre_group] <= 1'b1;
      pre_armed <= !pre_running && !pre_armed && pre_pending[pre_group];
      if (pre_armed) begin
        pre_running <= 1'b1;
        pre_pending[pre_group] <= 1'b0;
      end
      if (pre_last) begin
        pre_running <= 1'b0;
        pre_group <= !pre_group;
      end else if (state == S_IDLE && go_admit && !pre_running && !pre_armed) begin
        // a group can be admitted twice running, so an idle builder follows the admission
        pre_group <= go_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    // the size table and the shifts take a cycle each, so the table for a user
    // starts two cycles after it is pending
    if (!pre_running) begin
      pre_size <= idft_size_cfg(u_index[pre_group]);
      pre_cfg <= readout_cfg(pre_size);
      pre_quarter <= u_quarter[pre_group];
      pre_word <= '0;
      pre_lane <= '0;
      pre_k1 <= '0;
      pre_k3 <= '0;
      pre_k5 <= '0;
    end else begin
      swap[pre_group] <= pre_cfg.v1[1];
      pre_lane <= pre_lane + 2'd1;
      if (pre_lane == 2'd3) pre_word <= pre_next;
      pre_k1 <= (pre_k1 + pre_cfg.v1) & pre_cfg.k1_mask;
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

  // each group has its own read-out. four idle cycles ahead of its first beat
  // keep the timing that the latency model uses, and the table is read in the
  // last of them. when both groups are read out they take beats in turn, so a
  // small user that completes during a large user's read-out leaves at once and
  // frees its group. the lane's estimator holds the sums of two users for this
  typedef enum logic [1:0] {R_IDLE, R_PREP, R_RUN} readout_state_t;
  readout_state_t r_state [2];
  logic [1:0] r_prep [2];
  logic [8:0] r_next [2];
  logic [8:0] r_quarter [2];
  logic [8:0] r_final [2];
  logic       r_ready [2];
  logic       r_pick, r_last_pick;
  logic       r_first, r_last;
  logic [5:0] r_tag;

  // a small user can complete its passes while the table of an older large
  // user is still being built ahead of its own, so it waits for its table
  function automatic logic can_read(input logic g);
    return u_done[g] && u_busy[g] == 0 && table_done[g];
  endfunction

  always_comb begin
    for (int k = 0; k < 2; k++)
      r_ready[k] = (r_state[k] == R_PREP && r_prep[k] == 2'd2) || (r_state[k] == R_RUN && r_next[k] != r_quarter[k]);
    r_pick = r_ready[0] && r_ready[1] ? !r_last_pick : r_ready[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        r_state[k] <= R_IDLE;
        readout_done[k] <= 1'b0;
      end
      r_issue <= 1'b0;
      r_last_pick <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        case (r_state[k])
          R_IDLE: if (can_read(1'(k))) r_state[k] <= R_PREP;
          R_PREP: if (r_prep[k] == 2'd2) r_state[k] <= R_RUN;
          default: if (readout_done[k]) r_state[k] <= R_IDLE;
        endcase
        readout_done[k] <= r_state[k] == R_RUN && r_next[k] == r_quarter[k] && !readout_done[k];
      end
      r_issue <= r_ready[0] || r_ready[1];
      if (r_ready[0] || r_ready[1]) r_last_pick <= r_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (r_state[k] == R_IDLE) begin
        r_prep[k] <= '0;
        r_next[k] <= '0;
        r_quarter[k] <= u_quarter[k];
        r_final[k] <= u_quarter[k] - 9'd1;
      end else begin
        r_prep[k] <= r_prep[k] + 2'd1;
        if ((r_ready[0] || r_ready[1]) && r_pick == 1'(k)) r_next[k] <= r_next[k] + 9'd1;
      end
    end
    r_beat <= r_next[r_pick];
    r_first <= r_next[r_pick] == 9'd0;
    r_last <= r_next[r_pick] == r_final[r_pick];
    r_tag <= u_tag[r_pick];
  end

  // kept apart from the per-bank copies, which take it a cycle later
  (* keep *) always_ff @(posedge clk) r_group <= r_pick;

  // issue, bank read, bank data and lane select, each a register stage
  logic [2:0] beat_valid, beat_first, beat_last;
  logic [5:0] beat_tag [3];

  always_ff @(posedge clk) begin
    fetch_group <= r_group;
    r_swap <= swap[fetch_group];
    beat_tag[0] <= r_tag;
    beat_tag[1] <= beat_tag[0];
    beat_tag[2] <= beat_tag[1];
    result_tag <= beat_tag[2];
  end

  // lane i reads bank i * v1 mod 4, which swaps lanes 1 and 3 when v1 is 3 mod 4.
  // lanes 1 and 3 each have four candidate words, and all but the chosen one are
  // cleared by the synchronous reset of their register, so the lane is a plain OR

  logic [35:0] even_q [2];
  logic [35:0] odd_q [2][2][2];

  always_ff @(posedge clk) begin
    even_q[0] <= g_rdata[read_group[0]][0];
    even_q[1] <= g_rdata[read_group[2]][2];
    for (int lane = 0; lane < 2; lane++)
      for (int g = 0; g < 2; g++) begin
        odd_q[lane][g][0] <= (read_group[2 * lane + 1] == 1'(g) && !r_swap) ? g_rdata[g][2 * lane + 1] : '0;
        odd_q[lane][g][1] <= (read_group[3 - 2 * lane] == 1'(g) && r_swap) ? g_rdata[g][3 - 2 * lane] : '0;
      end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      result_valid <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
    end else begin
      beat_valid <= {beat_valid[1:0], r_issue};
      result_valid <= beat_valid[2];
      result_first <= beat_valid[2] && beat_first[2];
      result_last <= beat_valid[2] && beat_last[2];
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= {beat_first[1:0], r_first};
    beat_last <= {beat_last[1:0], r_last};
  end

  always_ff @(posedge clk) begin
    result_data[35:0] <= even_q[0];
    result_data[107:72] <= even_q[1];
    result_data[71:36] <= odd_q[0][0][0] | odd_q[0][0][1] | odd_q[0][1][0] | odd_q[0][1][1];
    result_data[143:108] <= odd_q[1][0][0] | odd_q[1][0][1] | odd_q[1][1][0] | odd_q[1][1][1];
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
      if (pre_last) table_ready[pre_group] <= 1'b1;
    end
  end

  logic [5:0] table_tag [2];

  always_ff @(posedge clk) if (pre_armed) table_tag[pre_group] <= u_tag[pre_group];

  always_ff @(posedge clk) begin
    if (pass_busy && req_first && ib_we && ib_waddr == ib_raddr)
      $error("idft_engine: first-pass read meets an input buffer write");
    if (r_issue && pre_running && pre_group == r_group)
      $error("idft_engine: read-out meets a table write of its group");
    if (r_issue && r_first && !(table_ready[r_group] && table_tag[r_group] == r_tag))
      $error("idft_engine: read-out starts before its address table is complete");
  end
`endif

endmodule
