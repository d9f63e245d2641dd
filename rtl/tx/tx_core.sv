module tx_core #(
  parameter int LEVEL_WIDTH = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0]                   fifo_valid,
  input  logic [3:0][49:0]             fifo_data,
  output logic [3:0]                   fifo_ready,
  input  logic [3:0]                   fifo_open,
  input  logic [3:0][LEVEL_WIDTH-1:0]  fifo_level,
  output logic [3:0]                   fifo_hold,

  input  logic                         symbol_end_valid,
  input  logic [7:0]                   symbol_end_number,

  output logic                         latency_valid,
  input  logic                         latency_ready,
  output logic [7:0]                   latency_symbol,
  output logic [15:0]                  latency_cycles,
  output logic [2:0]                   latency_flags,
  output logic [7:0]                   latency_flagged,

  output logic [47:0]                  link_word
);

  localparam logic [47:0] IDLE_WORD = 48'hAAAA_AAAA_AAAA;
  localparam logic [47:0] SYNC_WORD = 48'hF628_4D3C_A7B1;
  localparam logic [7:0]  QUANTUM   = 8'd65;
  localparam int          QUEUE     = 4;
  localparam int          STARTS    = 16;
  localparam int          SLOTS     = 4;
  localparam int          RING      = 16;

  // true when position a is at or past position b. positions wrap at 1024,
  // and the test is exact while a held segment finishes less than 256
  // entries beyond present and at most 767 behind it, which the FIFO level
  // of at most 512 guarantees
  function automatic logic reached(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference < 10'd768;
  endfunction

  // the same test on a difference already formed
  function automatic logic gap_reached(input logic [9:0] difference);
    return difference < 10'd768;
  endfunction

  // true when value < limit, for a constant limit. plain logic, because yosys
  // puts most magnitude compares on a carry chain, which costs more here
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++)
      result = limit[i] ? !value[i] || result : !value[i] && result;
    return result;
  endfunction

  // slot grid and segment state
  logic [9:0]  slot;
  logic        sync_now, slot_last, running;
  logic        active, header_pending, segment_one;
  logic [1:0]  active_lane;
  logic [6:0]  segment_left;
  logic [47:0] segment_word;
  logic        granted, granted_last, granted_stay, granted_turn_ready;
  logic [1:0]  granted_lane;
  logic [3:0]  granted_one, turn_one;
  logic        pop_active, final_word, decide;
  logic        active_next, pending_next, quiet;

  assign pop_active = active && !header_pending && !sync_now;
  assign final_word = pop_active && segment_one;

  // the comparisons hold the last grant three cycles after it, so the next
  // decision can fall on the last word of any segment of three words or more
  assign decide = (!active || final_word) && quiet;

  // lookahead per lane
  logic [3:0]                  pull_valid;
  logic [3:0][19:0]            pull_fields;
  logic [3:0][9:0]             pulled, write_position, write_ahead;
  logic [3:0][3:0]             read_next, head_position, inspect, inspect_one;
  logic [3:0][47:0]            head_word;

  // slot flags and segment figures
  logic [3:0][SLOTS-1:0]       slot_start, slot_end, slot_ready, slot_drop, slot_skip;
  logic [3:0][SLOTS-1:0][9:0]  slot_finish;

  // the slot at inspect
  logic [3:0]                  look_start, look_last, look_ready, look_drop;
  logic [3:0][7:0]             look_symbol;
  logic [3:0][2:0]             look_stream;
  logic [3:0][3:0]             look_user;
  logic [3:0][1:0]             look_status;
  logic [3:0][6:0]             look_length;
  logic [3:0][9:0]             look_after;
  logic [3:0][9:0]             look_finish;

  // present entries, pulled count and FIFO level of the same cycle added a
  // cycle later, which can only understate. present_early is the same count
  // a cycle ahead, for the readiness compares
  logic [3:0][9:0]             present_early, present, slack;
  logic [3:0][LEVEL_WIDTH-1:0] level_seen;
  logic [3:0]                  pull_kept;

  // packet state
  logic [3:0]       in_packet;
  logic [3:0][6:0]  next_length;
  logic [3:0]       next_ready;
  logic [3:0][9:0]  next_after;
  logic [3:0][9:0]  next_finish;
  logic [3:0][7:0]  deficit, deficit_top;

  // reads
  logic [3:0]       lane_active, busy, held, inspect_held, to_slot, take;
  logic [3:0]       pop_lane, pop_lane_next, sending, sending_next;
  logic [3:0][2:0]  stored;
  logic [3:0]       room;
  logic [3:0][3:0]  filled;
  logic [3:0]       end_pop, end_held, consume, abandon, idle;
  logic [3:0]       end_queue_full, end_waiting;
  logic [3:0][2:0]  closed_time;
  logic [3:0]       closed_six, closed_done;
  logic [3:0][3:0]  slot_pop;

  always_comb
    for (int l = 0; l < 4; l++) begin
      lane_active[l] = sending[l];
      busy[l]        = lane_active[l] || granted_one[l];
      held[l]        = filled[l][0];
      to_slot[l]     = pull_valid[l] && (room[l] || pop_lane[l]);
      take[l]        = running && fifo_valid[l] && (!pull_valid[l] || to_slot[l]);

      // the entry at inspect is in a slot, and for the sending lane it lies
      // segment_left entries behind the head
      inspect_held[l] = lane_active[l] ? (segment_left[6:2] == 5'd0) && filled[l][segment_left[1:0]]
                                       : held[l];

      // between packets the head and inspect positions are equal, so the
      // head is decoded through the inspect read
      idle[l]    = !busy[l] && !in_packet[l];
      end_pop[l]  = idle[l] && held[l] && (inspect_one[l] & slot_end[l]) != 4'd0 && !end_queue_full[l];
      end_held[l] = idle[l] && held[l] && (inspect_one[l] & slot_end[l]) != 4'd0 && end_queue_full[l];

      // a closed FIFO gets no more entries, so once its level has settled a
      // packet whose next segment is not whole is dropped from that point
      abandon[l]  = closed_done[l] && !busy[l]
                    && (in_packet[l] ? !next_ready[l] : held[l] && look_drop[l]);

      // an entry at inspect is read without a link slot when it is a symbol
      // end, a stray word or a dropped packet. the slot is selected by a
      // one-hot copy of inspect, which takes a level off this decision
      consume[l] = idle[l] && held[l] && (inspect_one[l] & slot_pop[l]) != 4'd0;

      fifo_ready[l] = take[l];
      fifo_hold[l]  = busy[l] || pull_valid[l] || held[l];
    end

  // lane views in two register stages, the next segment of each lane and
  // then its comparisons
  logic [3:0]       view_ready, view_first, view_last, view_single;
  logic [3:0][6:0]  view_length;
  logic [3:0][7:0]  view_symbol;
  logic [3:0][9:0]  view_after;
  logic [3:0][9:0]  view_finish;
  logic [3:0][2:0]  view_stream;
  logic [3:0][3:0]  view_user;
  logic [3:0][1:0]  view_status;

  logic [3:0]       choice_ready, choice_stay;
  logic [3:0][3:0]  choice_blocked;
  logic [3:0][7:0]  choice_spend, choice_refill;
  logic [3:0][6:0]  choice_next_length;
  logic [3:0][9:0]  choice_next_after;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) view_ready <= '0;
    else
      for (int l = 0; l < 4; l++)
        view_ready[l] <= in_packet[l] ? next_ready[l] : inspect_held[l] && look_start[l] && look_ready[l];

  // a first segment has at least three words, so only a later one can be a
  // single word
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      view_first[l]  <= !in_packet[l];
      view_single[l] <= in_packet[l] && next_length[l] == 7'd1;

      // the stream, user and symbol of a packet are held from its first
      // segment, whose inspect read stays put until the cycle after the grant
      if (in_packet[l]) begin
        view_last[l]   <= next_after[l] == 10'd0;
        view_length[l] <= next_length[l];
        view_after[l]  <= next_after[l];
        view_finish[l] <= next_finish[l];
        view_status[l] <= 2'd0;
      end else begin
        view_last[l]   <= look_last[l];
        view_length[l] <= look_length[l];
        view_symbol[l] <= look_symbol[l];
        view_after[l]  <= look_after[l];
        view_finish[l] <= look_finish[l];
        view_stream[l] <= look_stream[l];
        view_user[l]   <= look_user[l];
        view_status[l] <= look_status[l];
      end
    end

  // one subtract per pair of lanes, with the equality tests beside it so
  // that they stay off the carry chain
  logic [3:0][3:0] pair_older;

  always_comb begin
    pair_older = '0;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        automatic logic back = 8'(view_symbol[b] - view_symbol[a]) > 8'd127;
        automatic logic same = view_symbol[a] == view_symbol[b];
        automatic logic half = (view_symbol[a] ^ view_symbol[b]) == 8'h80;
        pair_older[a][b] = !back && !same;
        pair_older[b][a] = back && !half;
      end
  end

  // the carry of deficit less the cost says whether the deficit covers it
  logic [3:0]      covers;
  logic [3:0][7:0] spend;

  always_comb
    for (int l = 0; l < 4; l++)
      {covers[l], spend[l]} = {1'b0, deficit[l]} + {1'b0, ~{1'b0, view_length[l]}};

  // the symbol order of ready lanes and the stay test of the lane holding
  // the turn are registered. turn_one is taken a cycle before the decision,
  // which is safe because the turn only moves on a grant and no decision
  // falls in the cycle after one
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      choice_ready   <= '0;
      choice_blocked <= '0;
      choice_stay    <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        choice_ready[l] <= view_ready[l];
        choice_stay[l]  <= covers[l] && turn_one[l] && view_ready[l];
        for (int m = 0; m < 4; m++)
          choice_blocked[m][l] <= view_ready[m] && pair_older[m][l];
      end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      choice_spend[l]       <= spend[l];
      choice_refill[l]      <= deficit_top[l] - {1'b0, view_length[l]};
      choice_next_length[l] <= below(16'(view_after[l]), 16'd65) ? view_after[l][6:0] : 7'd64;
      choice_next_after[l]  <= below(16'(view_after[l]), 16'd65) ? 10'd0
                                                                  : {view_after[l][9:6] - 4'd1, view_after[l][5:0]};
    end

  // deficit round-robin among the lanes of the oldest symbol
  logic [3:0]      oldest, keep, first, grant_one;
  logic [3:0][3:0] turn_prior;
  logic            grant_valid, grant_stay;
  logic [1:0]      grant_lane;

  // lanes that come before each lane in the search from the turn, which
  // runs from the lane after the turn round to the turn itself
  function automatic logic [3:0][3:0] prior_of(input logic [1:0] turn);
    logic [3:0][3:0] prior;
    for (int l = 0; l < 4; l++)
      for (int m = 0; m < 4; m++)
        prior[l][m] = 2'(2'(m) - turn - 2'd1) < 2'(2'(l) - turn - 2'd1);
    return prior;
  endfunction

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      automatic logic passed = choice_blocked[0][l] || choice_blocked[1][l]
                               || choice_blocked[2][l] || choice_blocked[3][l];
      oldest[l] = choice_ready[l] && !passed;
      keep[l]   = choice_stay[l] && !passed;
    end
    for (int l = 0; l < 4; l++)
      first[l] = oldest[l] && (oldest & turn_prior[l]) == 4'd0;
    grant_valid = decide && (oldest != 4'd0);
    grant_stay  = keep != 4'd0;
    grant_one   = grant_stay ? turn_one : first;
    grant_lane  = {grant_one[3] || grant_one[2], grant_one[3] || grant_one[1]};
  end

  // the segment header and the lane updates come from the views in the cycle
  // after the decision, which still predate the grant
  logic [47:0] header_word, pop_word;
  logic [1:0]  lane_next;

  always_comb begin
    header_word = '0;
    for (int l = 0; l < 4; l++)
      if (granted_lane == 2'(l))
        header_word = {8'h5E, view_stream[l], view_user[l], view_symbol[l],
                       view_first[l], view_last[l], view_length[l], 16'h0000};
  end

  // the word a lane sends next is read a cycle early at its next read
  // position, which a sending lane only steps by its own pops. the lane is
  // registered from the decision, and after a decision without a grant it
  // may be wrong, which is harmless because no segment runs two cycles on
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lane_next <= '0;
    else lane_next <= decide ? grant_lane : granted ? granted_lane : active_lane;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (lane_next == 2'(l)) pop_word <= head_word[l];

  // link word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_word <= IDLE_WORD;
    else if (sync_now) link_word <= SYNC_WORD;
    else if (granted) link_word <= header_word;
    else if (active && header_pending) link_word <= segment_word;
    else if (pop_active) link_word <= pop_word;
    else link_word <= IDLE_WORD;

  // pop_lane is pop_active per lane, registered from next-state logic a
  // cycle ahead because it steps the read positions of every lane. the lane
  // comes from the one-hot grant and sending, not from lane_next, to keep
  // the wide lane select off this path
  assign active_next  = granted || (active && !final_word);
  assign pending_next = granted ? sync_now : header_pending && !(active && !sync_now);

  always_comb
    for (int l = 0; l < 4; l++) begin
      sending_next[l]  = granted ? granted_one[l] : sending[l] && active_next;
      pop_lane_next[l] = sending_next[l] && !pending_next && !slot_last;
    end

  always_ff @(posedge clk)
    if (granted) segment_word <= header_word;

  // segment sequencing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot               <= '0;
      sync_now           <= 1'b1;
      slot_last          <= 1'b0;
      running            <= 1'b0;
      segment_one        <= 1'b0;
      active             <= 1'b0;
      header_pending     <= 1'b0;
      active_lane        <= '0;
      segment_left       <= '0;
      granted            <= 1'b0;
      granted_last       <= 1'b0;
      quiet              <= 1'b1;
      granted_stay       <= 1'b0;
      granted_turn_ready <= 1'b0;
      granted_lane       <= '0;
      granted_one        <= '0;
      pop_lane           <= '0;
      sending            <= '0;
      turn_one           <= 4'b0001;
      turn_prior         <= prior_of(2'd0);
    end else begin
      running      <= 1'b1;
      granted      <= grant_valid;
      granted_one  <= decide ? grant_one : 4'd0;
      granted_last <= granted;

      // no grant in the last three cycles, registered from next state
      quiet        <= !grant_valid && !granted && !granted_last;

      // loaded on every cycle, because they are only read with granted
      granted_lane       <= grant_lane;
      granted_stay       <= grant_stay;
      granted_turn_ready <= (choice_ready & turn_one) != 4'd0;

      slot      <= slot + 10'd1;
      slot_last <= (slot == 10'd1022);
      sync_now  <= slot_last;
      if (active && header_pending && !sync_now) header_pending <= 1'b0;
      if (pop_active) begin
        segment_left <= segment_left - 7'd1;
        segment_one  <= (segment_left == 7'd2);
      end
      if (final_word) active <= 1'b0;

      pop_lane <= pop_lane_next;
      sending  <= sending_next;

      if (granted) begin
        active         <= 1'b1;
        header_pending <= sync_now;
        active_lane    <= granted_lane;
        segment_left   <= view_length[granted_lane];
        segment_one    <= view_single[granted_lane];
        turn_one       <= granted_one;
        turn_prior     <= prior_of(granted_lane);
      end
    end

`ifndef SYNTHESIS
  // positions wrap at 1024, which holds only while a level is at most 512
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (32'(fifo_level[l]) > 512)
        $error("tx_core: lane %0d FIFO level %0d is above 512", l, fifo_level[l]);

  // the stay test, the registered lane select and the head position rest
  // on these
  logic [3:0] turn_seen;

  always_ff @(posedge clk) begin
    turn_seen <= turn_one;
    if (running && decide && turn_seen != turn_one)
      $error("tx_core: a decision follows a turn change");
    if ((active || granted) && lane_next != (granted ? granted_lane : active_lane))
      $error("tx_core: lane select %0d is stale", lane_next);
    for (int l = 0; l < 4; l++)
      if (consume[l] && (pop_lane[l] || pop_lane_next[l]))
        $error("tx_core: lane %0d consumes beside a pop", l);
    for (int l = 0; l < 4; l++)
      if (running && inspect_one[l] != 4'b0001 << inspect[l][1:0])
        $error("tx_core: lane %0d inspect copies differ", l);
  end
`endif

  // lookahead fill and reads
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pull_valid     <= '0;
      pulled         <= '0;
      write_position <= '0;
      write_ahead    <= {4{10'd3}};
      read_next      <= {4{4'd1}};
      head_position  <= '0;
      inspect        <= '0;
      inspect_one    <= {4{4'b0001}};
      present_early  <= '0;
      level_seen     <= '0;
      present        <= '0;
      pull_kept      <= '0;
      slack          <= '0;
      stored         <= '0;
      filled         <= '0;
      room           <= '1;
      closed_time    <= '0;
      closed_six     <= '0;
      closed_done    <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        present_early[l] <= pulled[l] + 10'(fifo_level[l]);
        level_seen[l]    <= fifo_level[l];
        present[l]       <= present_early[l];
        pull_kept[l]     <= pull_valid[l] && !to_slot[l];
        slack[l]         <= present[l] - write_ahead[l];
        closed_time[l]  <= fifo_open[l] ? 3'd0 : closed_time[l] + 3'(closed_time[l] != 3'd7);
        closed_six[l]   <= !fifo_open[l] && closed_time[l] >= 3'd5;
        closed_done[l]  <= !fifo_open[l] && closed_six[l];

        if (to_slot[l]) begin
          write_position[l] <= write_position[l] + 10'd1;
          write_ahead[l]    <= write_ahead[l] + 10'd1;
        end
        if (take[l]) begin
          pull_valid[l] <= 1'b1;
          pulled[l]     <= pulled[l] + 10'd1;
        end else if (to_slot[l])
          pull_valid[l] <= 1'b0;

        if (consume[l]) begin
          inspect[l]     <= inspect[l] + 4'd1;
          inspect_one[l] <= {inspect_one[l][2:0], inspect_one[l][3]};
        end
        // the head read address is the read position plus the lane's pop,
        // and read_next is one past the read position. a consume never
        // meets a pop, and without either the head stays
        if (consume[l] || pop_lane[l]) read_next[l] <= read_next[l] + 4'd1;
        if (consume[l] || (pop_lane[l] != pop_lane_next[l])) head_position[l] <= read_next[l];
        else if (pop_lane[l]) head_position[l] <= read_next[l] + 4'd1;
        begin
          // room counts an entry read without a link slot for one more cycle,
          // which keeps the read decode off the slot write enables
          automatic logic [2:0] kept  = stored[l] + 3'(to_slot[l]) - 3'(pop_lane[l]);
          automatic logic [2:0] count = consume[l] ? kept - 3'd1 : kept;
          room[l]   <= kept < 3'(SLOTS);
          stored[l] <= count;
          for (int j = 0; j < 4; j++) filled[l][j] <= consume[l] ? kept > 3'(j + 1) : kept > 3'(j);
        end
        if (granted_one[l]) begin
          inspect[l]     <= view_finish[l][3:0];
          inspect_one[l] <= 4'b0001 << view_finish[l][1:0];
        end
      end

  // each entry goes into two small RAMs at its pulled position, the whole
  // word for the head read and the header fields for the inspect read. its
  // flags and finish are decoded on the way into its slot, and the segment
  // figures after the inspect read, which is only used for an entry that is
  // held in a slot
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [47:0] words [RING];
    logic [27:0] fields [RING];
    logic [9:0]  look_beyond;
    logic        last, take_last;
    logic [5:0]  finish_step, finish_back;

    // a last segment has at most 61 words, and write_ahead is three past
    // write_position, so one sum gives the finish of either kind. its step
    // is registered with the pulled entry to keep the sum off the decode
    assign last      = (pull_fields[l][9:6] == 4'd0) && (pull_fields[l][5:1] != 5'h1F);
    assign take_last = (fifo_data[l][17:14] == 4'd0) && (fifo_data[l][13:9] != 5'h1F);

    always_ff @(posedge clk) begin
      if (take[l]) begin
        words[pulled[l][3:0]]  <= fifo_data[l][47:0];
        fields[pulled[l][3:0]] <= {fifo_data[l][43:29], fifo_data[l][19:18], fifo_data[l][17:8] - 10'd61,
                                   take_last};
        pull_fields[l]         <= {fifo_data[l][49:40], fifo_data[l][17:8]};
        finish_step            <= take_last ? fifo_data[l][13:8] : 6'd61;
        finish_back            <= take_last ? ~(fifo_data[l][13:8] + 6'd2) : 6'd0;
      end
      if (to_slot[l]) begin
        slot_finish[l][write_position[l][1:0]] <= write_ahead[l] + 10'(finish_step);
      end
    end

    assign head_word[l] = words[head_position[l]];
    assign {look_stream[l], look_user[l], look_symbol[l], look_status[l], look_beyond, look_last[l]}
      = fields[inspect[l]];

    // segment figures of the entry at inspect. the RAM holds the LLR word
    // count less 61, which is the rest after a first segment of 64 words,
    // and for a last segment adding 64 (bit 6 inverted) gives count + 3
    assign look_length[l] = look_last[l] ? {!look_beyond[6], look_beyond[5:0]} : 7'd64;
    assign look_after[l]  = look_last[l] ? 10'd0 : look_beyond;

    // plain selects here, because yosys builds a shifter for an indexed
    // part select
    always_comb begin
      look_finish[l] = '0;
      for (int s = 0; s < SLOTS; s++)
        if (inspect[l][1:0] == 2'(s)) look_finish[l] = slot_finish[l][s];
    end

    // a slot just written takes its readiness from slack a cycle old, and
    // present less the new position is at least slack + 2 here
    logic       write_start, write_end, write_ready;

    assign write_start = pull_fields[l][19] && !pull_fields[l][18];
    assign write_end   = pull_fields[l][19] && pull_fields[l][18] && (pull_fields[l][17:10] == 8'hE0);
    assign write_ready = !(slack[l][9] && slack[l][8]) && (last ? slack[l] > pull_fields[l][9:0]
                                                                : !below(16'(slack[l]), 16'd62));

    // the readiness compares are registered a cycle ahead of the slot flags,
    // which takes the carry chain off the flag logic. a slot written in that
    // cycle has no finish yet. pulled runs pull_valid ahead of
    // write_position, so present_early less write_ahead is level_seen +
    // pull_kept - 3, and with the step also kept as ~(step + 2) the compare
    // of the new finish takes one sum
    logic [SLOTS-1:0] slot_reach;
    logic             write_reach;

    assign write_reach = gap_reached(10'(level_seen[l]) + {4'hF, finish_back} + 10'(pull_kept[l]));

    always_ff @(posedge clk)
      for (int s = 0; s < SLOTS; s++)
        slot_reach[s] <= to_slot[l] && write_position[l][1:0] == 2'(s) ? write_reach
                                                                      : reached(present_early[l], slot_finish[l][s]);

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      for (int s = 0; s < SLOTS; s++)
        if (running && slot_reach[s] != reached(present[l], slot_finish[l][s]))
          $error("tx_core: lane %0d slot %0d early readiness differs from its compare", l, s);
`endif

    // a packet start that was not written at the last edge and is not ready
    // is dropped on a close, so its drop flag shares the readiness stage.
    // whether an entry other than a symbol end is read without a link slot
    // is registered beside it, which keeps the consume path short
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        slot_start[l] <= '0;
        slot_end[l]   <= '0;
        slot_ready[l] <= '0;
        slot_drop[l]  <= '0;
        slot_skip[l]  <= '1;
      end else
        for (int s = 0; s < SLOTS; s++)
          if (to_slot[l] && write_position[l][1:0] == 2'(s)) begin
            slot_start[l][s] <= write_start;
            slot_end[l][s]   <= write_end;
            slot_ready[l][s] <= write_ready;
            slot_drop[l][s]  <= 1'b0;
            slot_skip[l][s]  <= !write_start;
          end else begin
            slot_ready[l][s] <= slot_reach[s];
            slot_drop[l][s]  <= slot_start[l][s] && !slot_reach[s];
            slot_skip[l][s]  <= !slot_start[l][s] || (!fifo_open[l] && closed_six[l] && !slot_reach[s]);
          end

    always_comb
      for (int s = 0; s < SLOTS; s++)
        slot_pop[l][s] = slot_end[l][s] ? !end_queue_full[l] : slot_skip[l][s];

    always_comb begin
      {look_start[l], look_ready[l], look_drop[l]} = '0;
      for (int s = 0; s < SLOTS; s++)
        if (inspect[l][1:0] == 2'(s))
          {look_start[l], look_ready[l], look_drop[l]} = {slot_start[l][s], slot_ready[l][s], slot_drop[l][s]};
    end
  end

  // packet state and deficits
  logic [3:0] open_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet  <= '0;
      next_ready <= '0;
      deficit    <= '0;
      open_seen  <= '0;
    end else begin
      open_seen <= fifo_open;
      for (int l = 0; l < 4; l++) begin
        next_ready[l] <= reached(present[l], next_finish[l]);
        if (abandon[l]) in_packet[l] <= 1'b0;
      end

      for (int l = 0; l < 4; l++) begin
        if (granted_one[l]) begin
          in_packet[l]  <= !view_last[l];
          next_ready[l] <= 1'b0;
        end

        // deficit round-robin
        if (granted && granted_stay) begin
          if (turn_one[l]) deficit[l] <= choice_spend[l];
        end else if (granted) begin
          if (turn_one[l] && !granted_turn_ready) deficit[l] <= '0;
          if (granted_one[l]) deficit[l] <= choice_refill[l];
        end
      end
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      if (granted_one[l]) begin
        next_length[l] <= choice_next_length[l];
        next_after[l]  <= choice_next_after[l];
        next_finish[l] <= view_finish[l] + 10'(choice_next_length[l]);
      end

      // a cycle behind the deficit, which is safe because no decision
      // uses the comparisons until three cycles after a grant
      deficit_top[l] <= (below(16'(deficit[l]), 16'(QUANTUM) + 16'd1) ? deficit[l] : QUANTUM) + 8'd64;
    end

  // per-symbol flags and symbol ends per lane. the flags are kept with the
  // symbol number of their packets, and a flagged packet of another symbol
  // restarts them. a flagged grant is applied a cycle later from registers,
  // with the symbol compare taken beside it, which keeps the compare off the
  // grant, and the clear after a symbol-end read is a cycle late as well.
  // a lane is sending for at least three cycles after its grant, so neither
  // its next grant nor its next symbol-end read meets the late update, and
  // no grant falls in the cycle of a symbol-end read
  logic [3:0][5:0]  flagged_count;
  logic [3:0]       flagged_corrupt, flagged_lost;
  logic [3:0][7:0]  flagged_symbol;
  logic [3:0]       flag_take, flag_clear, flag_same, flag_lost, flag_corrupt;
  logic [3:0][7:0]  flag_symbol;
  logic [3:0][23:0] end_head;
  logic [3:0][2:0]  end_count;
  logic [3:0][2:0]  end_read, end_write;
  logic [3:0]       end_take, end_drop;
  logic             restart;

  // a ring restarted by a reopen also holds the pairing off for four cycles,
  // and a take already on its way to such a ring is ignored
  assign end_drop = end_take & end_waiting;
  assign restart  = (fifo_open & ~open_seen) != 4'd0;

  // the queues restart when a FIFO reopens because a core reset can cut a
  // symbol short on some lanes and leave them out of step. the full and
  // empty tests are registered beside the count to keep them off the
  // consume decision and the completion
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flagged_count   <= '0;
      flagged_corrupt <= '0;
      flagged_lost    <= '0;
      end_count       <= '0;
      end_queue_full  <= '0;
      end_waiting     <= '0;
      end_read        <= '0;
      end_write       <= '0;
    end else
      for (int l = 0; l < 4; l++)
        if (fifo_open[l] && !open_seen[l]) begin
          flagged_count[l]   <= '0;
          flagged_corrupt[l] <= 1'b0;
          flagged_lost[l]    <= 1'b0;
          end_count[l]       <= '0;
          end_queue_full[l]  <= 1'b0;
          end_waiting[l]     <= 1'b0;
          end_read[l]        <= '0;
          end_write[l]       <= '0;
        end else begin
          if (flag_clear[l]) begin
            flagged_count[l]   <= '0;
            flagged_corrupt[l] <= 1'b0;
            flagged_lost[l]    <= 1'b0;
          end else if (flag_take[l]) begin
            flagged_count[l]   <= flag_same[l] ? flagged_count[l] + 6'd1 : 6'd1;
            flagged_corrupt[l] <= (flag_same[l] && flagged_corrupt[l]) || flag_corrupt[l];
            flagged_lost[l]    <= (flag_same[l] && flagged_lost[l]) || flag_lost[l];
          end
          begin
            automatic logic [2:0] count = end_count[l] + 3'(end_pop[l]) - 3'(end_drop[l]);
            end_count[l]      <= count;
            end_queue_full[l] <= count == 3'(QUEUE);
            end_waiting[l]    <= count != 3'd0;
          end
          end_write[l] <= end_write[l] + 3'(end_pop[l]);
          end_read[l]  <= end_read[l] + 3'(end_drop[l]);
        end

  // the flagged grant and the symbol of the flags. a reopen need not clear
  // the symbol, because it clears the flags that it tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flag_take      <= '0;
      flag_clear     <= '0;
      flagged_symbol <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        flag_take[l]  <= granted_one[l] && view_status[l] != 2'd0;
        flag_clear[l] <= end_pop[l];
        if (flag_take[l]) flagged_symbol[l] <= flag_symbol[l];
      end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      flag_same[l]    <= view_symbol[l] == flagged_symbol[l];
      flag_symbol[l]  <= view_symbol[l];
      flag_lost[l]    <= view_status[l] == 2'd2;
      flag_corrupt[l] <= view_status[l][0];
    end

`ifndef SYNTHESIS
  // the late updates hold only while a lane's grants and symbol-end reads
  // keep clear of the cycle after a flagged grant, and its grants of the
  // cycle of a symbol-end read
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if ((flag_take[l] && (end_pop[l] || granted_one[l])) || (end_pop[l] && granted_one[l]))
        $error("tx_core: lane %0d flags meet a grant or a symbol-end read", l);
`endif

  // each entry keeps the symbol of its flags, and the pairing uses the flags
  // only when that symbol is the entry's own. the row past the last entry is
  // written on every cycle and a symbol-end read only steps the write
  // position, so the read decision drives no RAM write enable. positions run
  // over eight rows to keep that row clear of four waiting entries
  for (genvar l = 0; l < 4; l++) begin : end_ring
    logic [23:0] entries [2 * QUEUE];

    always_ff @(posedge clk)
      entries[end_write[l]] <= {flagged_symbol[l], look_symbol[l], flagged_lost[l], flagged_corrupt[l],
                                flagged_count[l]};

    assign end_head[l] = entries[end_read[l]];
  end

  // symbol starts from the receiver. a start that finds four waiting is
  // marked late and reported incomplete when it is paired. it is still
  // queued, so that it is reported even when no completion comes. starts are
  // a frame apart and age out after 61,440 cycles, so at most ten wait
  logic [15:0] now;
  logic [24:0] start_entries [STARTS];
  logic [7:0]  start_symbol, start_next_symbol;
  logic [15:0] start_time, age;
  logic        start_late;
  logic [4:0]  start_count;
  logic [3:0]  start_read, start_next, start_write;
  logic        start_push, start_pop;

  assign start_push = symbol_end_valid && (start_count != 5'(STARTS));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now         <= '0;
      start_count <= '0;
      start_read  <= '0;
      start_next  <= 4'd1;
      start_write <= '0;
    end else begin
      now         <= now + 16'd1;
      start_count <= start_count + 5'(start_push) - 5'(start_pop);
      start_write <= start_write + 4'(start_push);
      start_read  <= start_read + 4'(start_pop);
      start_next  <= start_next + 4'(start_pop);
    end

  always_ff @(posedge clk)
    if (start_push) start_entries[start_write] <= {start_count >= 5'(QUEUE), symbol_end_number, now};

  assign {start_late, start_symbol, start_time} = start_entries[start_read];
  assign start_next_symbol = start_entries[start_next][23:16];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (symbol_end_valid && !start_push)
      $error("tx_core: symbol start %0d dropped with %0d waiting", symbol_end_number, start_count);
`endif
  assign age = now - start_time;

  // symbol order within 15. numbers further apart are taken as unrelated,
  // because the upstream card may restart its numbering after a link loss.
  // the result is {a before b, b before a}
  function automatic logic [1:0] order(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = b - a;
    return {difference[7:4] == 4'h0 && difference[3:0] != 4'h0,
            difference[7:4] == 4'hF && difference[3:0] != 4'h0};
  endfunction

  // ring and start heads, registered straight from the RAM reads and then
  // compared
  logic [3:0][23:0] seen_end;
  logic [7:0]       seen_start_symbol, seen_next_symbol;
  logic [15:0]      seen_age;
  logic             seen_complete, seen_start_valid, seen_next_valid, seen_start_old, seen_start_late;

  always_ff @(posedge clk) begin
    seen_end          <= end_head;
    seen_start_symbol <= start_symbol;
    seen_next_symbol  <= start_next_symbol;
    seen_age          <= age;
    seen_start_old    <= &age[15:12];
    seen_start_late   <= start_late;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen_complete    <= 1'b0;
      seen_start_valid <= 1'b0;
      seen_next_valid  <= 1'b0;
    end else begin
      seen_complete    <= end_waiting == 4'b1111;
      seen_start_valid <= start_count != 5'd0;
      seen_next_valid  <= start_count[4:1] != 4'd0;
    end

  logic [3:0][7:0] head_symbol, head_flags;
  logic [3:0][3:0] head_before, head_same;
  logic [3:0]      head_start_before, head_start_same, head_start_foreign;
  logic            head_complete, head_start_valid, head_start_old, head_start_late;
  logic [7:0]      head_start_symbol;
  logic [15:0]     head_age;

  always_ff @(posedge clk) begin
    head_before <= '0;
    head_same   <= '0;
    for (int a = 0; a < 4; a++) begin
      head_symbol[a] <= seen_end[a][15:8];
      head_flags[a]  <= seen_end[a][23:16] == seen_end[a][15:8] ? seen_end[a][7:0] : 8'd0;
      for (int b = a + 1; b < 4; b++) begin
        {head_before[a][b], head_before[b][a]} <= order(seen_end[a][15:8], seen_end[b][15:8]);
        head_same[a][b] <= seen_end[a][15:8] == seen_end[b][15:8];
      end
      head_start_before[a] <= order(seen_start_symbol, seen_end[a][15:8]) == 2'b10;
      head_start_same[a]   <= seen_start_symbol == seen_end[a][15:8];

      // the start at the head is unrelated to this completion while the
      // start behind it is related, so the head start is a leftover of a
      // reset or of an earlier numbering
      head_start_foreign[a] <= seen_next_valid && order(seen_start_symbol, seen_end[a][15:8]) == 2'b00
                               && seen_start_symbol != seen_end[a][15:8]
                               && (order(seen_next_symbol, seen_end[a][15:8]) != 2'b00
                                   || seen_next_symbol == seen_end[a][15:8]);
    end
    head_start_symbol <= seen_start_symbol;
    head_age          <= seen_age;
    head_start_old    <= seen_start_old;
    head_start_late   <= seen_start_late;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_complete    <= 1'b0;
      head_start_valid <= 1'b0;
    end else begin
      head_complete    <= seen_complete;
      head_start_valid <= seen_start_valid;
    end

  // a completion takes the lanes whose head no other lane passes, so a lane
  // that lost a symbol end in a reset falls back into step with the others
  logic [3:0]      pair_lanes;
  logic [7:0]      pair_symbol, pair_start_symbol;
  logic [6:0]      pair_flagged_low, pair_flagged_high;
  logic [15:0]     pair_age;
  logic            pair_lost, pair_corrupt, pair_mixed, pair_same, pair_start_before, pair_start_foreign;
  logic            pair_complete, pair_start_valid, pair_start_old, pair_start_late;

  always_ff @(posedge clk) begin
    automatic logic [3:0] lanes;
    automatic logic [7:0] symbol = head_symbol[3];
    automatic logic       same = head_start_same[3], earlier = head_start_before[3];
    automatic logic       foreign = head_start_foreign[3], differ = 1'b0;
    for (int l = 0; l < 4; l++)
      lanes[l] = (head_before[0][l] || head_before[1][l] || head_before[2][l] || head_before[3][l]) == 1'b0;
    for (int l = 2; l >= 0; l--)
      if (lanes[l]) {symbol, same, earlier, foreign} = {head_symbol[l], head_start_same[l], head_start_before[l],
                                                        head_start_foreign[l]};
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        differ = differ || (lanes[a] && lanes[b] && !head_same[a][b]);

    pair_lanes         <= lanes;
    pair_symbol        <= symbol;
    pair_same          <= same;
    pair_start_before  <= earlier;
    pair_start_foreign <= foreign;
    pair_mixed         <= lanes != 4'b1111 || differ;
    pair_lost          <= (lanes & {head_flags[3][7], head_flags[2][7], head_flags[1][7], head_flags[0][7]}) != 4'd0;
    pair_corrupt       <= (lanes & {head_flags[3][6], head_flags[2][6], head_flags[1][6], head_flags[0][6]}) != 4'd0;
    pair_flagged_low   <= (lanes[0] ? 7'(head_flags[0][5:0]) : 7'd0) + (lanes[1] ? 7'(head_flags[1][5:0]) : 7'd0);
    pair_flagged_high  <= (lanes[2] ? 7'(head_flags[2][5:0]) : 7'd0) + (lanes[3] ? 7'(head_flags[3][5:0]) : 7'd0);
    pair_start_symbol  <= head_start_symbol;
    pair_age           <= head_age;
    pair_start_old     <= head_start_old;
    pair_start_late    <= head_start_late;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_complete    <= 1'b0;
      pair_start_valid <= 1'b0;
    end else begin
      pair_complete    <= head_complete;
      pair_start_valid <= head_start_valid;
    end

  // pairing. a pop reaches the pair registers four cycles later, and no
  // decision is taken until then. lone says that the start queue was empty
  // while the completion at the head waited, so the next start to arrive
  // either is its own or shows that its own was lost. crowded says that a
  // lane holds a symbol end behind a full ring. with no start waiting, the
  // oldest completion is then reported incomplete at once. symbols cut by rx
  // resets bring no start, and their completions, leaving one per 16,383
  // cycles, would otherwise fill the ring and hold back the packets behind it
  logic [3:0]  hold;
  logic        crowded;
  logic        lone, load, match, start_stale, complete_stale, take_complete, take_start;
  logic [13:0] complete_wait;
  logic        complete_waited;
  logic        report_full;
  logic [7:0]  report_symbol, report_flagged;
  logic [15:0] report_cycles;
  logic [2:0]  report_flags;

  assign load = hold == 4'd0 && !report_full;

  always_comb begin
    match          = pair_complete && pair_start_valid && pair_same;
    complete_stale = pair_complete
                     && (pair_start_valid ? !pair_same && (lone || !pair_start_before && !pair_start_foreign)
                                          : complete_waited || crowded);
    start_stale    = pair_start_valid
                     && (pair_complete ? !pair_same && !lone && (pair_start_before || pair_start_foreign)
                                       : pair_start_old);
    take_complete  = load && (match || complete_stale);
    take_start     = load && (match || start_stale);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_take        <= '0;
      start_pop       <= 1'b0;
      hold            <= '0;
      crowded         <= 1'b0;
      lone            <= 1'b0;
      complete_wait   <= '0;
      complete_waited <= 1'b0;
    end else begin
      end_take  <= take_complete ? pair_lanes : 4'd0;
      start_pop <= take_start;
      hold      <= {hold[2:0], take_complete || take_start || restart};
      crowded   <= end_held != 4'd0;

      if (take_complete) lone <= 1'b0;
      else if (hold == 4'd0) lone <= pair_complete && (lone || !pair_start_valid);

      // complete_waited is complete_wait at its limit, kept beside it
      if (take_complete || !pair_complete) begin
        complete_wait   <= '0;
        complete_waited <= 1'b0;
      end else if (hold == 4'd0 && complete_wait != '1) begin
        complete_wait   <= complete_wait + 14'd1;
        complete_waited <= complete_wait == 14'h3FFE;
      end
    end

  // the report is held in two stages, so latency_ready only clears
  // latency_valid and stays off the pairing, which lies far from the
  // crossing that drives it
  always_ff @(posedge clk)
    if (load) begin
      report_symbol  <= start_stale ? pair_start_symbol : pair_symbol;
      report_cycles  <= match && !pair_start_late ? pair_age : 16'hFFFF;
      report_flags   <= start_stale ? 3'b100 : {pair_mixed || !match || pair_start_late, pair_lost, pair_corrupt};
      report_flagged <= start_stale ? 8'd0 : 8'(pair_flagged_low) + 8'(pair_flagged_high);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      report_full     <= 1'b0;
      latency_valid   <= 1'b0;
      latency_symbol  <= '0;
      latency_cycles  <= '0;
      latency_flags   <= '0;
      latency_flagged <= '0;
    end else begin
      if (load) report_full <= match || start_stale || complete_stale;
      else if (!latency_valid) report_full <= 1'b0;

      if (report_full && !latency_valid) begin
        latency_valid   <= 1'b1;
        latency_symbol  <= report_symbol;
        latency_cycles  <= report_cycles;
        latency_flags   <= report_flags;
        latency_flagged <= report_flagged;
      end else if (latency_ready) latency_valid <= 1'b0;
    end

endmodule
