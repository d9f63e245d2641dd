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

  function automatic logic older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] d;
    d = b - a;
    return (d != 8'd0) && !d[7];
  endfunction

  // slot grid and segment state
  logic [9:0]  slot;
  logic        sync_now;
  logic        active, header_pending, segment_one, active_continues, packet_gap;
  logic [1:0]  active_lane;
  logic [6:0]  segment_left;
  logic [47:0] segment_word;
  logic        granted, granted_last, granted_stay, granted_turn_ready;
  logic [1:0]  granted_lane;

  logic pop_active, final_word, decide;

  // per-lane packet state
  logic [3:0]       in_packet;
  logic [3:0][10:0] remaining;
  logic [3:0][2:0]  packet_stream;
  logic [3:0][3:0]  packet_user;
  logic [3:0][7:0]  packet_symbol;
  logic [3:0][7:0]  deficit;
  logic [1:0]       turn;

  logic [3:0]       head_start, head_end, lane_active, eligible;
  logic [3:0][7:0]  lane_symbol;
  logic [3:0][6:0]  lane_length;
  logic [3:0][10:0] packet_words, lane_words;
  logic [3:0]       end_pop, stray_pop, abandon;

  assign pop_active = active && !header_pending && !sync_now;
  assign final_word = pop_active && segment_one;

  // after a packet ends the next decision waits two cycles, until the view
  // holds the entry behind the packet's last word, because deciding earlier
  // would pass over that lane and cost it its turn, and since the grant is
  // applied a cycle after the decision from a view that still predates it,
  // a decision is never followed by another within two cycles
  assign decide = ((!active && !packet_gap) || (final_word && active_continues))
                  && !granted && !granted_last;

  // lane view
  // the level is taken a cycle late less that cycle's read, which can only
  // understate it
  logic [3:0][LEVEL_WIDTH-1:0] level;
  logic [3:0][6:0]             next_length;
  logic [LEVEL_WIDTH-1:0]      active_need;

  always_comb
    for (int l = 0; l < 4; l++) begin
      head_start[l]   = fifo_valid[l] && fifo_data[l][49] && !fifo_data[l][48];
      head_end[l]     = fifo_valid[l] && fifo_data[l][49] && fifo_data[l][48]
                        && (fifo_data[l][47:40] == 8'hE0);
      lane_active[l]  = active && (active_lane == 2'(l));
      packet_words[l] = {1'b0, fifo_data[l][17:8]} + 11'd3;
      lane_words[l]   = in_packet[l] ? remaining[l] : packet_words[l];
      lane_symbol[l]  = in_packet[l] ? packet_symbol[l] : fifo_data[l][36:29];
      lane_length[l]  = in_packet[l] ? next_length[l]
                        : (fifo_data[l][17:8] > 10'd61) ? 7'd64 : 7'(fifo_data[l][17:8]) + 7'd3;

      if (lane_active[l])
        eligible[l] = in_packet[l] && (level[l] >= active_need);
      else if (in_packet[l])
        eligible[l] = fifo_valid[l] && (level[l] >= LEVEL_WIDTH'(next_length[l]));
      else
        eligible[l] = head_start[l] && (level[l] >= LEVEL_WIDTH'(lane_length[l]));
    end

  logic [3:0] read_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      level     <= '0;
      read_last <= '0;
    end else begin
      read_last <= fifo_ready;
      for (int l = 0; l < 4; l++)
        level[l] <= fifo_ready[l] ? fifo_level[l] - LEVEL_WIDTH'(1) : fifo_level[l];
    end

  // the arbiter decides on this view a cycle later, which is only
  // conservative because levels grow except by the transmitter's own reads
  logic [3:0]       view_eligible, view_first, view_last, view_stay;
  logic [3:0][3:0]  view_older;
  logic [3:0][6:0]  view_length;
  logic [3:0][7:0]  view_symbol, view_spend, view_refill;
  logic [3:0][10:0] view_after;
  logic [3:0][6:0]  view_next_length;
  logic [3:0][LEVEL_WIDTH-1:0] view_need;
  logic [3:0][2:0]  view_stream;
  logic [3:0][3:0]  view_user;
  logic [3:0][1:0]  view_status;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      view_eligible <= '0;
      view_first    <= '0;
      view_last     <= '0;
      view_stay     <= '0;
      view_older    <= '0;
      view_length   <= '0;
      view_symbol   <= '0;
      view_spend    <= '0;
      view_refill   <= '0;
      view_after    <= '0;
      view_next_length <= '0;
      view_need     <= '0;
      view_stream   <= '0;
      view_user     <= '0;
      view_status   <= '0;
    end else
      for (int l = 0; l < 4; l++) begin
        automatic logic [7:0] cost = {1'b0, lane_length[l]} + 8'd1;
        view_eligible[l] <= eligible[l];
        view_first[l]    <= !in_packet[l];
        view_after[l]    <= (lane_words[l] > 11'd64) ? lane_words[l] - 11'd64 : 11'd0;
        view_last[l]     <= (lane_words[l] <= 11'd64);
        view_need[l]     <= (lane_words[l] > 11'd128) ? LEVEL_WIDTH'(128) : LEVEL_WIDTH'(lane_words[l]);
        view_next_length[l] <= (lane_words[l] > 11'd128) ? 7'd64
                               : (lane_words[l] > 11'd64) ? 7'(lane_words[l] - 11'd64) : 7'd0;
        view_length[l]   <= lane_length[l];
        view_symbol[l]   <= lane_symbol[l];
        view_stream[l]   <= in_packet[l] ? packet_stream[l] : fifo_data[l][43:41];
        view_user[l]     <= in_packet[l] ? packet_user[l] : fifo_data[l][40:37];
        view_status[l]   <= in_packet[l] ? 2'd0 : fifo_data[l][19:18];
        view_stay[l]     <= deficit[l] >= cost;
        view_spend[l]    <= deficit[l] - cost;
        view_refill[l]   <= ((deficit[l] > QUANTUM) ? QUANTUM : deficit[l]) + QUANTUM - cost;
        for (int m = 0; m < 4; m++)
          view_older[l][m] <= eligible[m] && older(lane_symbol[m], lane_symbol[l]);
      end

  // oldest symbol among ready lanes, then deficit round-robin among them
  logic [3:0] oldest;
  logic       grant_valid, grant_stay;
  logic [1:0] grant_lane;

  always_comb begin
    for (int l = 0; l < 4; l++)
      oldest[l] = view_eligible[l] && (view_older[l] == 4'd0);
    grant_valid = decide && (oldest != 4'd0);
    grant_stay  = oldest[turn] && view_stay[turn];
    grant_lane  = turn;
    if (!grant_stay)
      for (int step = 3; step >= 0; step--)
        if (oldest[2'(turn + 2'(step) + 2'd1)])
          grant_lane = 2'(turn + 2'(step) + 2'd1);
  end

  // reads that take no link slot
  logic [3:0] end_queue_full;

  always_comb
    for (int l = 0; l < 4; l++) begin
      end_pop[l]   = !lane_active[l] && !in_packet[l] && head_end[l] && !end_queue_full[l];
      stray_pop[l] = !lane_active[l] && !in_packet[l] && fifo_valid[l]
                     && !head_end[l] && !head_start[l];
      // a closed FIFO gets no more entries, so a packet it cannot finish is
      // dropped, judged on the registered view to keep this off the read
      // path and only when the lane was not read in the cycle before
      abandon[l]   = !fifo_open[l] && !lane_active[l] && !view_eligible[l] && !read_last[l]
                     && !head_end[l];
      fifo_ready[l] = (pop_active && active_lane == 2'(l)) || end_pop[l] || stray_pop[l]
                      || (abandon[l] && fifo_valid[l]);
      fifo_hold[l]  = lane_active[l] || (granted && granted_lane == 2'(l));
    end

  // the segment header and the lane updates come from the view in the cycle
  // after the decision, which still predates the grant and so describes the
  // granted segment, and the header is kept in case a sync slot delays it
  logic [47:0] header_word;

  assign header_word = {8'h5E, view_stream[granted_lane], view_user[granted_lane],
                        view_symbol[granted_lane], view_first[granted_lane],
                        view_last[granted_lane], view_length[granted_lane], 16'h0000};

  // link word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_word <= IDLE_WORD;
    else if (sync_now) link_word <= SYNC_WORD;
    else if (granted) link_word <= header_word;
    else if (active && header_pending) link_word <= segment_word;
    else if (pop_active) link_word <= fifo_data[active_lane][47:0];
    else link_word <= IDLE_WORD;

  // segment sequencing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot           <= '0;
      sync_now       <= 1'b1;
      segment_one    <= 1'b0;
      active_continues <= 1'b0;
      active         <= 1'b0;
      header_pending <= 1'b0;
      active_lane    <= '0;
      segment_left   <= '0;
      active_need    <= '0;
      segment_word   <= '0;
      granted        <= 1'b0;
      granted_last   <= 1'b0;
      granted_stay   <= 1'b0;
      granted_turn_ready <= 1'b0;
      granted_lane   <= '0;
      turn           <= '0;
      packet_gap     <= 1'b0;
    end else begin
      granted      <= grant_valid;
      granted_last <= granted;
      if (grant_valid) begin
        granted_lane       <= grant_lane;
        granted_stay       <= grant_stay;
        granted_turn_ready <= view_eligible[turn];
      end
      slot     <= slot + 10'd1;
      sync_now <= (slot == 10'd1023);
      packet_gap <= final_word && !active_continues;
      if (active && header_pending && !sync_now) header_pending <= 1'b0;
      if (pop_active) begin
        segment_left <= segment_left - 7'd1;
        segment_one  <= (segment_left == 7'd2);
        active_need  <= active_need - LEVEL_WIDTH'(1);
      end
      if (final_word) active <= 1'b0;

      if (granted) begin
        segment_word     <= header_word;
        active           <= 1'b1;
        header_pending   <= sync_now;
        active_lane      <= granted_lane;
        segment_left     <= view_length[granted_lane];
        segment_one      <= (view_length[granted_lane] == 7'd1);
        active_continues <= !view_last[granted_lane];
        active_need      <= view_need[granted_lane];
        turn             <= granted_lane;
      end
    end

  // lane state
  logic [3:0] open_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet     <= '0;
      remaining     <= '0;
      next_length   <= '0;
      packet_stream <= '0;
      packet_user   <= '0;
      packet_symbol <= '0;
      deficit       <= '0;
      open_seen     <= '0;
    end else begin
      open_seen <= fifo_open;
      for (int l = 0; l < 4; l++)
        if (abandon[l]) in_packet[l] <= 1'b0;

      if (granted) begin
        packet_stream[granted_lane] <= view_stream[granted_lane];
        packet_user[granted_lane]   <= view_user[granted_lane];
        packet_symbol[granted_lane] <= view_symbol[granted_lane];
        remaining[granted_lane]     <= view_after[granted_lane];
        next_length[granted_lane]   <= view_next_length[granted_lane];
        in_packet[granted_lane]     <= !view_last[granted_lane];

        if (granted_stay) deficit[turn] <= view_spend[turn];
        else begin
          if (!granted_turn_ready) deficit[turn] <= '0;
          deficit[granted_lane] <= view_refill[granted_lane];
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
          end else if (granted && granted_lane == 2'(l) && view_status[l] != 2'd0) begin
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
          end_queue[l][k] <= {fifo_data[l][36:29], flagged_lost[l], flagged_corrupt[l],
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
  logic        head_start_older, head_complete_older, head_equal;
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
      complete_pop        <= take_complete;
      start_pop           <= take_start;
      settle              <= take_complete || take_start || complete_pop || start_pop;
    end

  assign load = !settle && (!latency_valid || latency_ready);

  always_comb begin
    match          = head_complete && head_start_valid && head_equal;
    start_stale    = head_start_valid && ((head_complete && head_start_older)
                                          || (!head_complete && start_age[15:12] == 4'hF));
    complete_stale = head_complete && ((head_start_valid && head_complete_older)
                                       || (!head_start_valid && complete_wait == '1));
    take_complete  = load && (match || complete_stale);
    take_start     = load && (match || start_stale);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) complete_wait <= '0;
    else if (!head_complete || head_start_valid || take_complete) complete_wait <= '0;
    else if (complete_wait != '1) complete_wait <= complete_wait + 14'd1;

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
