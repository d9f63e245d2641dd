module tb_tx_core;

  localparam int ENTRIES = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0]       fifo_valid, fifo_ready, fifo_open, fifo_hold;
  logic [3:0][49:0] fifo_data;
  logic [3:0][9:0]  fifo_level;
  logic             symbol_end_valid;
  logic [7:0]       symbol_end_number;
  logic             latency_valid, latency_ready;
  logic [7:0]       latency_symbol, latency_flagged;
  logic [15:0]      latency_cycles;
  logic [2:0]       latency_flags;
  logic [47:0]      link_word;

  tx_core dut (.*);

  logic [49:0] entry [4][ENTRIES];
  int          arrival [4][ENTRIES];
  int          entries [4];
  int          read_index [4];
  int          event_cycle [256];
  int          event_symbol [256];
  int          events;
  int          close_lane, close_cycle, reopen_cycle;
  int          cycles, cycle, stall_percent;
  int          input_file, output_file, status, lane, value_cycle;
  logic [49:0] value;
  string       input_name, output_name;

  always #5 clk = !clk;

  // lane FIFOs with entries visible from their arrival cycle
  always_comb
    for (int l = 0; l < 4; l++) begin
      automatic int visible = read_index[l];
      while (visible < entries[l] && arrival[l][visible] <= cycle) visible++;
      fifo_valid[l] = visible > read_index[l];
      fifo_data[l]  = fifo_valid[l] ? entry[l][read_index[l]] : 50'h0;
      fifo_level[l] = 10'((visible - read_index[l] > 512) ? 512 : visible - read_index[l]);
      fifo_open[l]  = !(l == close_lane && cycle >= close_cycle && cycle < reopen_cycle);
    end

  always_comb begin
    symbol_end_valid  = 1'b0;
    symbol_end_number = 8'h00;
    for (int k = 0; k < events; k++)
      if (event_cycle[k] == cycle) begin
        symbol_end_valid  = 1'b1;
        symbol_end_number = 8'(event_symbol[k]);
      end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_name)) $fatal(1, "no +input");
    if (!$value$plusargs("output=%s", output_name)) $fatal(1, "no +output");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    close_lane = -1;
    close_cycle = 0;
    reopen_cycle = 0;
    entries = '{0, 0, 0, 0};
    read_index = '{0, 0, 0, 0};
    events = 0;
    cycle = 0;

    input_file = $fopen(input_name, "r");
    if (input_file == 0) $fatal(1, "cannot open %s", input_name);
    status = $fscanf(input_file, "cycles %d\n", cycles);
    if (status != 1) $fatal(1, "bad input header");
    while (!$feof(input_file)) begin
      status = $fscanf(input_file, "e %d %d %h\n", lane, value_cycle, value);
      if (status == 3) begin
        entry[lane][entries[lane]] = value;
        arrival[lane][entries[lane]] = value_cycle;
        entries[lane]++;
        continue;
      end
      status = $fscanf(input_file, "s %d %d\n", value_cycle, lane);
      if (status == 2) begin
        event_cycle[events] = value_cycle;
        event_symbol[events] = lane;
        events++;
        continue;
      end
      status = $fscanf(input_file, "c %d %d %d\n", close_lane, close_cycle, reopen_cycle);
      if (status != 3) $fatal(1, "bad input line");
    end
    $fclose(input_file);

    output_file = $fopen(output_name, "w");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #1;
      $fwrite(output_file, "w %h\n", link_word);
    end
    $fclose(output_file);
    $finish;
  end

  // cycle count and FIFO reads after each edge
  always @(posedge clk)
    if (rst_n) begin
      for (int l = 0; l < 4; l++)
        if (fifo_ready[l]) begin
          if (!fifo_valid[l]) $fatal(1, "lane %0d read while empty at cycle %0d", l, cycle);
          read_index[l] <= read_index[l] + 1;
        end
      cycle <= cycle + 1;
    end

  always @(posedge clk)
    if (rst_n && (dut.end_pop & dut.busy) != 4'd0)
      $fatal(1, "symbol end read on a busy lane at cycle %0d", cycle);

  // a segment is whole before its grant, so its words are always in the slots
  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst_n && dut.pop_lane[l] && !dut.filled[l][0])
        $fatal(1, "lane %0d reads a segment word from an empty lookahead at cycle %0d", l, cycle);

  // between packets the head is decoded through the inspect read. an idle
  // lane does not pop, so its head read address is its read position
  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst_n && dut.idle[l] && dut.filled[l][0] && dut.inspect[l] != dut.head_position[l])
        $fatal(1, "lane %0d inspects %0d with its head at %0d at cycle %0d", l, dut.inspect[l],
               dut.head_position[l], cycle);

  // the transmitter's registered copy of its pop strobe must match the strobe
  always @(posedge clk)
    if (rst_n && (dut.pop_lane != (dut.pop_active ? 4'b0001 << dut.active_lane : 4'b0000)
                  || dut.sending != (dut.active ? 4'b0001 << dut.active_lane : 4'b0000)))
      $fatal(1, "pop_lane %b against pop_active %b on lane %0d at cycle %0d", dut.pop_lane,
             dut.pop_active, dut.active_lane, cycle);

  // a lane keeps its packet fields in its views, so the inspect read of a
  // first segment must not move before the cycle after its grant
  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst_n && dut.granted_one[l] && !dut.in_packet[l]
          && {dut.look_stream[l], dut.look_user[l], dut.look_symbol[l]}
             != {dut.view_stream[l], dut.view_user[l], dut.view_symbol[l]})
        $fatal(1, "lane %0d packet fields moved at its grant at cycle %0d", l, cycle);

  // a segment header is held back only by a sync slot and goes out in the
  // slot after it, so pending_next is the same whichever of granted and
  // sync_now selects
  always @(posedge clk)
    if (rst_n && dut.header_pending && (dut.sync_now || !dut.active))
      $fatal(1, "header pending with sync_now %b and active %b at cycle %0d", dut.sync_now,
             dut.active, cycle);

  // at most four symbol ends wait on a lane
  logic [3:0] end_held_seen = '0;

  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst_n) begin
        if (dut.end_count[l] > 3'd4)
          $fatal(1, "lane %0d queues %0d symbol ends at cycle %0d", l, dut.end_count[l], cycle);
        if (dut.idle[l] && dut.held[l] && dut.slot_end[l][dut.inspect[l][1:0]]
            && dut.end_count[l] == 3'd4 && !end_held_seen[l]) begin
          end_held_seen[l] <= 1'b1;
          $display("lane %0d holds a symbol end behind a full queue at cycle %0d", l, cycle);
        end
      end

  always @(posedge clk)
    if (rst_n && latency_valid && latency_ready)
      $fwrite(output_file, "l %0d %0d %0d %0d %0d\n", cycle, latency_symbol, latency_cycles,
              latency_flags, latency_flagged);

  always @(negedge clk)
    latency_ready <= ($urandom_range(99) >= stall_percent);

  // a closed FIFO only reopens once the reader has drained it
  int drained_at = -1;

  always @(posedge clk)
    if (rst_n && close_lane >= 0 && cycle >= close_cycle && drained_at < 0) begin
      automatic int written = 0;
      while (written < entries[close_lane] && arrival[close_lane][written] < close_cycle) written++;
      if (read_index[close_lane] >= written && !fifo_hold[close_lane]) begin
        drained_at = cycle;
        $display("lane %0d drained %0d cycles after the close", close_lane, cycle - close_cycle);
      end
    end

  always @(posedge clk)
    if (rst_n && close_lane >= 0 && cycle == reopen_cycle - 1) begin
      automatic int written = 0;
      while (written < entries[close_lane] && arrival[close_lane][written] < close_cycle) written++;
      if (read_index[close_lane] < written || fifo_hold[close_lane])
        $fatal(1, "lane %0d not drained at reopen: read %0d of %0d, hold %b, in_packet %b, valid %b",
               close_lane, read_index[close_lane], written, fifo_hold, dut.in_packet, fifo_valid);
    end

endmodule
