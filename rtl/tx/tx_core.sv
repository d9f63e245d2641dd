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
  localparam int          SLOTS     = 4;

  function automatic logic older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] d;
    d = b - a;
    return (a != b) && (d < 8'd128);
  endfunction

  // true when position a is at or past position b
  function automatic logic reached(input logic [10:0] a, input logic [10:0] b);
    return (a - b) < 11'd1024;
  endfunction

  // slot grid and segment state
  logic [9:0]  slot;
  logic        sync_now, running;
  logic        active, header_pending, segment_one;
  logic [1:0]  active_lane;
  logic [6:0]  segment_left;
  logic [47:0] segment_word;
  logic        granted, granted_last, granted_later, granted_stay, granted_turn_ready;
  logic [1:0]  granted_lane;
  logic [3:0]  granted_one, turn_one;
  logic        pop_active, final_word, decide;

  assign pop_active = active && !header_pending && !sync_now;
  assign final_word = pop_active && segment_one;

  // the comparisons hold the last grant three cycles after it, so the next
  // decision can fall on the last word of any segment of three words or more
  assign decide = (!active || final_word) && !granted && !granted_last && !granted_later;

  // lookahead per lane
  logic [3:0]                  pull_valid;
  logic [3:0][49:0]            pull_data;
  logic [3:0][10:0]            pulled, write_position, write_ahead, read_position, inspect;
  logic [SLOTS-1:0][47:0]      slot_data [4];
  logic [3:0][SLOTS-1:0]       slot_start, slot_end, slot_ready, slot_fresh;
  logic [3:0][SLOTS-1:0][7:0]  slot_symbol;
  logic [3:0][SLOTS-1:0][2:0]  slot_stream;
  logic [3:0][SLOTS-1:0][3:0]  slot_user;
  logic [3:0][SLOTS-1:0][1:0]  slot_status;
  logic [3:0][SLOTS-1:0][6:0]  slot_length;
  logic [3:0][SLOTS-1:0][9:0]  slot_after;
  logic [3:0][SLOTS-1:0][10:0] slot_finish;

  // present entries, pulled count and FIFO level of the same cycle added a
  // cycle later, which can only understate
  logic [3:0][10:0]            pulled_seen, present, slack;
  logic [3:0][LEVEL_WIDTH-1:0] level_seen;

  // packet state
  logic [3:0]       in_packet;
  logic [3:0][2:0]  packet_stream;
  logic [3:0][3:0]  packet_user;
  logic [3:0][7:0]  packet_symbol;
  logic [3:0][6:0]  next_length;
  logic [3:0]       next_ready;
  logic [3:0][9:0]  next_after;
  logic [3:0][10:0] next_finish;
  logic [3:0][7:0]  deficit, deficit_top;

  // reads
  logic [3:0]       lane_active, busy, held, inspect_held, to_slot, take;
  logic [3:0]       pop_lane, pop_lane_next, sending, sending_next;
  logic [3:0][3:0]  write_one;
  logic [3:0][2:0]  stored;
  logic [3:0]       room;
  logic [3:0][3:0]  filled;
  logic [3:0]       end_pop, stray_pop, drop_pop, consume, abandon;
  logic [3:0][1:0]  head_slot, write_slot;
  logic [3:0]       end_queue_full;
  logic [3:0][2:0]  closed_time;

  always_comb
    for (int l = 0; l < 4; l++) begin
      head_slot[l]   = read_position[l][1:0];
      write_slot[l]  = write_position[l][1:0];
      lane_active[l] = sending[l];
      busy[l]        = lane_active[l] || granted_one[l];
      held[l]        = filled[l][0];
      to_slot[l]     = pull_valid[l] && (room[l] || pop_lane[l]);
      take[l]        = running && fifo_valid[l] && (!pull_valid[l] || to_slot[l]);

      // the entry at inspect is in a slot, and for the sending lane it lies
      // segment_left entries behind the head
      inspect_held[l] = lane_active[l] ? (segment_left[6:2] == 5'd0) && filled[l][segment_left[1:0]]
                                       : held[l];

      // a symbol end can never be at the head of a lane that is sending or
      // granted, so end_pop needs no busy term
      end_pop[l]   = !in_packet[l] && held[l] && slot_end[l][head_slot[l]] && !end_queue_full[l];
      stray_pop[l] = !busy[l] && !in_packet[l] && held[l] && !slot_end[l][head_slot[l]]
                     && !slot_start[l][head_slot[l]];

      // a closed FIFO gets no more entries, so once its level has settled a
      // packet whose next segment is not whole is dropped from that point
      abandon[l]  = (closed_time[l] == 3'd7) && !busy[l]
                    && (in_packet[l] ? !next_ready[l]
                                     : held[l] && slot_start[l][head_slot[l]]
                                       && !slot_fresh[l][head_slot[l]]
                                       && !slot_ready[l][head_slot[l]]);
      drop_pop[l] = abandon[l] && !in_packet[l];
      consume[l]  = end_pop[l] || stray_pop[l] || drop_pop[l];

      fifo_ready[l] = take[l];
      fifo_hold[l]  = busy[l] || pull_valid[l] || held[l];
    end

  // lane views in two register stages, the next segment of each lane and
  // then its comparisons
  logic [3:0]       view_ready, view_first, view_last;
  logic [3:0][6:0]  view_length;
  logic [3:0][7:0]  view_symbol;
  logic [3:0][9:0]  view_after;
  logic [3:0][10:0] view_finish;
  logic [3:0][2:0]  view_stream;
  logic [3:0][3:0]  view_user;
  logic [3:0][1:0]  view_status;

  logic [3:0]       choice_ready, choice_oldest, choice_stay;
  logic [3:0][7:0]  choice_spend, choice_refill;
  logic [3:0][6:0]  choice_next_length;
  logic [3:0][9:0]  choice_next_after;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      view_ready  <= '0;
      view_first  <= '0;
      view_last   <= '0;
      view_length <= '0;
      view_symbol <= '0;
      view_after  <= '0;
      view_finish <= '0;
      view_stream <= '0;
      view_user   <= '0;
      view_status <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        automatic logic [1:0] k = inspect[l][1:0];
        view_first[l] <= !in_packet[l];
        if (in_packet[l]) begin
          view_ready[l]  <= next_ready[l];
          view_last[l]   <= next_after[l] == 10'd0;
          view_length[l] <= next_length[l];
          view_symbol[l] <= packet_symbol[l];
          view_after[l]  <= next_after[l];
          view_finish[l] <= next_finish[l];
          view_stream[l] <= packet_stream[l];
          view_user[l]   <= packet_user[l];
          view_status[l] <= 2'd0;
        end else begin
          view_ready[l]  <= inspect_held[l] && slot_start[l][k] && slot_ready[l][k];
          view_last[l]   <= slot_after[l][k] == 10'd0;
          view_length[l] <= slot_length[l][k];
          view_symbol[l] <= slot_symbol[l][k];
          view_after[l]  <= slot_after[l][k];
          view_finish[l] <= slot_finish[l][k];
          view_stream[l] <= slot_stream[l][k];
          view_user[l]   <= slot_user[l][k];
          view_status[l] <= slot_status[l][k];
        end
      end

  // one subtract per pair of lanes, with the equality test beside it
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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      choice_ready       <= '0;
      choice_oldest      <= '0;
      choice_stay        <= '0;
      choice_spend       <= '0;
      choice_refill      <= '0;
      choice_next_length <= '0;
      choice_next_after  <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        automatic logic passed = 1'b0;
        for (int m = 0; m < 4; m++)
          passed = passed || (view_ready[m] && pair_older[m][l]);
        choice_ready[l]       <= view_ready[l];
        choice_oldest[l]      <= view_ready[l] && !passed;
        choice_stay[l]        <= deficit[l] > {1'b0, view_length[l]};
        choice_spend[l]       <= deficit[l] + ~{1'b0, view_length[l]};
        choice_refill[l]      <= deficit_top[l] - {1'b0, view_length[l]};
        choice_next_length[l] <= (view_after[l] > 10'd64) ? 7'd64 : view_after[l][6:0];
        choice_next_after[l]  <= (view_after[l] > 10'd64) ? view_after[l] - 10'd64 : 10'd0;
      end

  // deficit round-robin among the lanes of the oldest symbol
  logic [3:0] oldest, grant_one;
  logic       grant_valid, grant_stay;
  logic [1:0] grant_lane;

  always_comb begin
    oldest      = choice_oldest;
    grant_valid = decide && (oldest != 4'd0);
    grant_stay  = (oldest & choice_stay & turn_one) != 4'd0;
    grant_one   = '0;
    for (int t = 0; t < 4; t++)
      if (turn_one[t]) begin
        if (grant_stay) grant_one = turn_one;
        else
          for (int step = 3; step >= 0; step--)
            if (oldest[(t + step + 1) % 4]) grant_one = 4'b0001 << ((t + step + 1) % 4);
      end
    grant_lane = '0;
    for (int l = 0; l < 4; l++)
      if (grant_one[l]) grant_lane = 2'(l);
  end

  // the segment header and the lane updates come from the views in the cycle
  // after the decision, which still predate the grant, and the one-hot grant
  // and pop strobes pick the lane so that no select fans out to every bit
  logic [47:0]      header_word, pop_word;
  logic [3:0][47:0] head_word;

  always_comb begin
    header_word = '0;
    pop_word    = '0;
    for (int l = 0; l < 4; l++) begin
      if (granted_one[l])
        header_word = header_word | {8'h5E, view_stream[l], view_user[l], view_symbol[l],
                                     view_first[l], view_last[l], view_length[l], 16'h0000};
      if (pop_lane[l]) pop_word = pop_word | head_word[l];
    end
  end

  // head_word follows the head through segment reads only, which is enough
  // because a lane reads nothing else from its grant to its last word, and it
  // needs no path from the pull register because a segment is whole before
  // its grant, so the slots never run empty under it (the bench checks this)
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      head_word[l] <= slot_data[l][2'(head_slot[l] + 2'(pop_lane[l]))];

  // link word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_word <= IDLE_WORD;
    else if (sync_now) link_word <= SYNC_WORD;
    else if (granted) link_word <= header_word;
    else if (active && header_pending) link_word <= segment_word;
    else if (pop_active) link_word <= pop_word;
    else link_word <= IDLE_WORD;

  // pop_lane is pop_active per lane and write_one is the slot write per slot,
  // both registered from next-state logic a cycle ahead, because they enable
  // wide register banks and would otherwise be too deep for them
  always_comb begin
    automatic logic       active_next  = granted || (active && !final_word);
    automatic logic       pending_next = granted ? sync_now
                                         : header_pending && !(active && !sync_now);
    automatic logic [1:0] lane_next    = granted ? granted_lane : active_lane;
    for (int l = 0; l < 4; l++) begin
      sending_next[l]  = active_next && (lane_next == 2'(l));
      pop_lane_next[l] = sending_next[l] && !pending_next && (slot != 10'd1023);
    end
  end

  // segment sequencing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot               <= '0;
      sync_now           <= 1'b1;
      running            <= 1'b0;
      segment_one        <= 1'b0;
      active             <= 1'b0;
      header_pending     <= 1'b0;
      active_lane        <= '0;
      segment_left       <= '0;
      segment_word       <= '0;
      granted            <= 1'b0;
      granted_last       <= 1'b0;
      granted_later      <= 1'b0;
      granted_stay       <= 1'b0;
      granted_turn_ready <= 1'b0;
      granted_lane       <= '0;
      granted_one        <= '0;
      pop_lane           <= '0;
      sending            <= '0;
      turn_one           <= 4'b0001;
    end else begin
      running      <= 1'b1;
      granted      <= grant_valid;
      granted_one  <= grant_valid ? grant_one : 4'd0;
      granted_last <= granted;
      granted_later <= granted_last;
      if (grant_valid) begin
        granted_lane       <= grant_lane;
        granted_stay       <= grant_stay;
        granted_turn_ready <= (choice_ready & turn_one) != 4'd0;
      end
      slot     <= slot + 10'd1;
      sync_now <= (slot == 10'd1023);
      if (active && header_pending && !sync_now) header_pending <= 1'b0;
      if (pop_active) begin
        segment_left <= segment_left - 7'd1;
        segment_one  <= (segment_left == 7'd2);
      end
      if (final_word) active <= 1'b0;

      pop_lane <= pop_lane_next;
      sending  <= sending_next;

      if (granted) begin
        segment_word   <= header_word;
        active         <= 1'b1;
        header_pending <= sync_now;
        active_lane    <= granted_lane;
        segment_left   <= view_length[granted_lane];
        segment_one    <= (view_length[granted_lane] == 7'd1);
        turn_one       <= granted_one;
      end
    end

  // lookahead fill and reads
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pull_valid     <= '0;
      pulled         <= '0;
      write_position <= '0;
      write_ahead    <= {4{11'd3}};
      read_position  <= '0;
      inspect        <= '0;
      pulled_seen    <= '0;
      level_seen     <= '0;
      present        <= '0;
      slack          <= '0;
      slot_ready     <= '0;
      slot_fresh     <= '0;
      stored         <= '0;
      filled         <= '0;
      write_one      <= '0;
      room           <= '1;
      closed_time    <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        pulled_seen[l] <= pulled[l];
        level_seen[l]  <= fifo_level[l];
        present[l]     <= pulled_seen[l] + 11'(level_seen[l]);
        slack[l]       <= present[l] - write_ahead[l];
        closed_time[l] <= fifo_open[l] ? 3'd0 : closed_time[l] + 3'(closed_time[l] != 3'd7);

        for (int s = 0; s < SLOTS; s++) begin
          slot_ready[l][s] <= reached(present[l], slot_finish[l][s]);
          slot_fresh[l][s] <= 1'b0;
        end
        // present less the new position is at least slack + 2 here
        if (to_slot[l]) begin
          automatic logic [9:0] count = pull_data[l][17:8];
          slot_ready[l][write_slot[l]] <= !slack[l][10]
                                          && (((count[9:6] == 4'd0) && (count[5:1] != 5'h1F))
                                              ? slack[l][9:0] > count
                                              : slack[l][9:0] >= 10'd62);
          slot_fresh[l][write_slot[l]] <= 1'b1;
          write_position[l]            <= write_position[l] + 11'd1;
          write_ahead[l]               <= write_ahead[l] + 11'd1;
        end
        if (take[l]) begin
          pull_valid[l] <= 1'b1;
          pulled[l]     <= pulled[l] + 11'd1;
        end else if (to_slot[l])
          pull_valid[l] <= 1'b0;

        if (consume[l]) inspect[l] <= inspect[l] + 11'd1;
        if (consume[l] || pop_lane[l]) read_position[l] <= read_position[l] + 11'd1;
        begin
          // room counts an entry read without a link slot for one more cycle,
          // which keeps the read decode off the slot write enables
          automatic logic [2:0] kept       = stored[l] + 3'(to_slot[l]) - 3'(pop_lane[l]);
          automatic logic [2:0] count      = consume[l] ? kept - 3'd1 : kept;
          automatic logic       pull_next  = take[l] || (pull_valid[l] && !to_slot[l]);
          automatic logic [1:0] slot_next  = write_slot[l] + 2'(to_slot[l]);
          automatic logic       write_next = pull_next && ((kept < 3'(SLOTS)) || pop_lane_next[l]);
          room[l]   <= kept < 3'(SLOTS);
          stored[l] <= count;
          for (int j = 0; j < 4; j++) filled[l][j] <= consume[l] ? kept > 3'(j + 1) : kept > 3'(j);
          for (int j = 0; j < SLOTS; j++) write_one[l][j] <= write_next && (slot_next == 2'(j));
        end
        if (granted_one[l]) inspect[l] <= view_finish[l];
      end

  // entry fields are decoded once, on the way into the slot
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      if (take[l]) pull_data[l] <= fifo_data[l];
      for (int s = 0; s < SLOTS; s++) if (write_one[l][s]) begin
        automatic logic [9:0] count = pull_data[l][17:8];
        automatic logic       last  = (count[9:6] == 4'd0) && (count[5:1] != 5'h1F);
        slot_data[l][s]      <= pull_data[l][47:0];
        slot_start[l][s]     <= pull_data[l][49] && !pull_data[l][48];
        slot_end[l][s]       <= pull_data[l][49] && pull_data[l][48]
                                && (pull_data[l][47:40] == 8'hE0);
        slot_symbol[l][s]    <= pull_data[l][36:29];
        slot_stream[l][s]    <= pull_data[l][43:41];
        slot_user[l][s]      <= pull_data[l][40:37];
        slot_status[l][s]    <= pull_data[l][19:18];
        slot_length[l][s]    <= last ? 7'(count) + 7'd3 : 7'd64;
        slot_after[l][s]     <= last ? 10'd0 : count - 10'd61;
        slot_finish[l][s]    <= last ? write_ahead[l] + 11'(count) : write_position[l] + 11'd64;
      end
    end

  // packet state and deficits
  logic [3:0] open_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet     <= '0;
      packet_stream <= '0;
      packet_user   <= '0;
      packet_symbol <= '0;
      next_length   <= '0;
      next_after    <= '0;
      next_finish   <= '0;
      next_ready    <= '0;
      deficit       <= '0;
      deficit_top   <= {4{8'd64}};
      open_seen     <= '0;
    end else begin
      open_seen <= fifo_open;
      for (int l = 0; l < 4; l++) begin
        next_ready[l] <= reached(present[l], next_finish[l]);
        if (abandon[l]) in_packet[l] <= 1'b0;
      end

      for (int l = 0; l < 4; l++) begin
        if (granted_one[l]) begin
          packet_stream[l] <= view_stream[l];
          packet_user[l]   <= view_user[l];
          packet_symbol[l] <= view_symbol[l];
          in_packet[l]     <= !view_last[l];
          next_length[l]   <= choice_next_length[l];
          next_after[l]    <= choice_next_after[l];
          next_finish[l]   <= view_finish[l] + 11'(choice_next_length[l]);
          next_ready[l]    <= 1'b0;
        end

        // deficit round-robin
        // a cycle behind the deficit, which is safe because no decision
        // uses the comparisons until three cycles after a grant
        deficit_top[l] <= ((deficit[l] > QUANTUM) ? QUANTUM : deficit[l]) + 8'd64;

        if (granted && granted_stay) begin
          if (turn_one[l]) deficit[l] <= choice_spend[l];
        end else if (granted) begin
          if (turn_one[l] && !granted_turn_ready) deficit[l] <= '0;
          if (granted_one[l]) deficit[l] <= choice_refill[l];
        end
      end
    end

  // per-symbol flags and symbol ends per lane
  logic [3:0][5:0] flagged_count;
  logic [3:0]      flagged_corrupt, flagged_lost;
  logic [15:0]     end_queue [4][QUEUE];
  logic [3:0][2:0] end_count;
  logic            complete, complete_pop;

  always_comb
    for (int l = 0; l < 4; l++)
      end_queue_full[l] = (end_count[l] == 3'(QUEUE));

  assign complete = (end_count[0] != 3'd0) && (end_count[1] != 3'd0)
                    && (end_count[2] != 3'd0) && (end_count[3] != 3'd0);

  // the queues restart when a FIFO reopens because a core reset can cut a
  // symbol short on some lanes and leave them out of step
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flagged_count   <= '0;
      flagged_corrupt <= '0;
      flagged_lost    <= '0;
      end_count       <= '0;
    end else
      for (int l = 0; l < 4; l++)
        if (fifo_open[l] && !open_seen[l]) begin
          flagged_count[l]   <= '0;
          flagged_corrupt[l] <= 1'b0;
          flagged_lost[l]    <= 1'b0;
          end_count[l]       <= '0;
        end else begin
          if (end_pop[l]) begin
            flagged_count[l]   <= '0;
            flagged_corrupt[l] <= 1'b0;
            flagged_lost[l]    <= 1'b0;
          end else if (granted_one[l] && view_status[l] != 2'd0) begin
            flagged_count[l]   <= flagged_count[l] + 6'd1;
            flagged_corrupt[l] <= flagged_corrupt[l] || view_status[l][0];
            flagged_lost[l]    <= flagged_lost[l] || (view_status[l] == 2'd2);
          end
          end_count[l] <= end_count[l] + 3'(end_pop[l]) - 3'(complete_pop);
        end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < QUEUE; k++)
        if (end_pop[l] && 3'(k) == end_count[l] - 3'(complete_pop))
          end_queue[l][k] <= {slot_symbol[l][head_slot[l]], flagged_lost[l], flagged_corrupt[l],
                              flagged_count[l]};
        else if (complete_pop && k < QUEUE - 1)
          end_queue[l][k] <= end_queue[l][k+1];

  // symbol starts from the receiver
  logic [15:0] now;
  logic [7:0]  start_symbol [QUEUE];
  logic [15:0] start_time [QUEUE];
  logic [2:0]  start_count;
  logic        start_push, start_pop;

  assign start_push = symbol_end_valid && (start_count != 3'(QUEUE));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now         <= '0;
      start_count <= '0;
    end else begin
      now         <= now + 16'd1;
      start_count <= start_count + 3'(start_push) - 3'(start_pop);
    end

  always_ff @(posedge clk)
    for (int k = 0; k < QUEUE; k++)
      if (start_push && 3'(k) == start_count - 3'(start_pop)) begin
        start_symbol[k] <= symbol_end_number;
        start_time[k]   <= now;
      end else if (start_pop && k < QUEUE - 1) begin
        start_symbol[k] <= start_symbol[k+1];
        start_time[k]   <= start_time[k+1];
      end

  // starts and completions are paired on queue heads registered a cycle
  // earlier, and a pairing pops the queues a cycle later and then rests until
  // the registered heads have caught up
  logic [7:0]  head_symbol, head_flagged, start_head;
  logic        head_lost, head_corrupt, head_mixed, head_complete, head_start_valid;
  logic        head_start_older, head_complete_older, head_equal, start_old, complete_waited;
  logic [15:0] start_age;
  logic [13:0] complete_wait;
  logic        settle, load;
  logic        match, start_stale, complete_stale, take_complete, take_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_symbol         <= '0;
      head_flagged        <= '0;
      start_head          <= '0;
      head_lost           <= 1'b0;
      head_corrupt        <= 1'b0;
      head_mixed          <= 1'b0;
      head_complete       <= 1'b0;
      head_start_valid    <= 1'b0;
      head_start_older    <= 1'b0;
      head_complete_older <= 1'b0;
      head_equal          <= 1'b0;
      start_age           <= '0;
      start_old           <= 1'b0;
      settle              <= 1'b0;
      complete_pop        <= 1'b0;
      start_pop           <= 1'b0;
    end else begin
      automatic logic [7:0] flagged = '0;
      automatic logic       lost = 1'b0, corrupt = 1'b0, mixed = 1'b0;
      for (int l = 0; l < 4; l++) begin
        lost    = lost || end_queue[l][0][7];
        corrupt = corrupt || end_queue[l][0][6];
        mixed   = mixed || (end_queue[l][0][15:8] != end_queue[0][0][15:8]);
        flagged = flagged + 8'(end_queue[l][0][5:0]);
      end
      head_symbol         <= end_queue[0][0][15:8];
      head_flagged        <= flagged;
      head_lost           <= lost;
      head_corrupt        <= corrupt;
      head_mixed          <= mixed;
      head_complete       <= complete;
      start_head          <= start_symbol[0];
      head_start_valid    <= (start_count != 3'd0);
      head_start_older    <= older(start_symbol[0], end_queue[0][0][15:8]);
      head_complete_older <= older(end_queue[0][0][15:8], start_symbol[0]);
      head_equal          <= (start_symbol[0] == end_queue[0][0][15:8]);
      start_age           <= now - start_time[0];
      start_old           <= (now - start_time[0]) >= 16'hF000;
      complete_pop        <= take_complete;
      start_pop           <= take_start;
      settle              <= take_complete || take_start || complete_pop || start_pop;
    end

  assign load = !settle && (!latency_valid || latency_ready);

  always_comb begin
    match          = head_complete && head_start_valid && head_equal;
    start_stale    = head_start_valid && ((head_complete && head_start_older)
                                          || (!head_complete && start_old));
    complete_stale = head_complete && ((head_start_valid && head_complete_older)
                                       || (!head_start_valid && complete_waited));
    take_complete  = load && (match || complete_stale);
    take_start     = load && (match || start_stale);
  end

  // complete_waited is complete_wait at its limit, kept beside it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      complete_wait   <= '0;
      complete_waited <= 1'b0;
    end else if (!head_complete || head_start_valid || take_complete) begin
      complete_wait   <= '0;
      complete_waited <= 1'b0;
    end else if (complete_wait != '1) begin
      complete_wait   <= complete_wait + 14'd1;
      complete_waited <= complete_wait == 14'h3FFE;
    end

  // latency report, held until taken
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      latency_valid   <= 1'b0;
      latency_symbol  <= '0;
      latency_cycles  <= '0;
      latency_flags   <= '0;
      latency_flagged <= '0;
    end else begin
      if (latency_ready) latency_valid <= 1'b0;
      if (load) latency_valid <= match || start_stale || complete_stale;
      if (load && match) begin
        latency_symbol  <= head_symbol;
        latency_cycles  <= start_age;
        latency_flags   <= {head_mixed, head_lost, head_corrupt};
        latency_flagged <= head_flagged;
      end else if (load && complete_stale) begin
        latency_symbol  <= head_symbol;
        latency_cycles  <= 16'hFFFF;
        latency_flags   <= {1'b1, head_lost, head_corrupt};
        latency_flagged <= head_flagged;
      end else if (load && start_stale) begin
        latency_symbol  <= start_head;
        latency_cycles  <= 16'hFFFF;
        latency_flags   <= 3'b100;
        latency_flagged <= '0;
      end
    end

endmodule
