`timescale 1ps / 1ps

module async_fifo_tb;

  localparam int WIDTH      = 24;
  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH      = 2**DEPTH_LOG2;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_arst_n = 1'b1, rd_arst_n = 1'b1;
  logic wr_rst_n, rd_rst_n;
  logic wr_valid = 1'b0, wr_ready, wr_open, wr_held;
  logic [WIDTH-1:0] wr_data;
  logic rd_valid, rd_ready = 1'b0, rd_open, rd_hold = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] rd_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  reset_sync wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  // clocks with a random walk on each period
  int wr_half = 3333, rd_half = 5555;
  bit wr_clock_run = 1'b1;
  int errors = 0;

  // let the reset synchronizers rise once, so that every asynchronous reset
  // in the design sees a falling edge
  bit armed = 1'b0;

  // without jitter the periods are fixed, and one stretched read half period
  // moves the read clock's phase for the sweep at the end
  bit jitter = 1'b1;
  int rd_stretch = 0;
  longint rd_last_rise = 0;

  always begin
    #(wr_half + (jitter ? $urandom_range(0, 400) : 0)) if (wr_clock_run) wr_clk = !wr_clk;
  end
  always begin : read_clock
    int stretch;
    stretch = rd_stretch;
    rd_stretch = 0;
    #(rd_half + (jitter ? $urandom_range(0, 400) : 0) + stretch) rd_clk = !rd_clk;
    if (rd_clk) rd_last_rise = $time;
  end

  // traffic
  logic [WIDTH-1:0] next_value = 1;
  int wr_rate = 80, rd_rate = 80, hold_rate = 0;
  bit wr_valid_force = 1'b0, rd_ready_force = 1'b0;

  assign wr_data = next_value;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) next_value <= next_value + 1'b1;
    wr_valid <= armed && (wr_valid_force || ($urandom_range(0, 99) < wr_rate));
  end

  always @(posedge rd_clk) begin
    rd_ready <= armed && (rd_ready_force || ($urandom_range(0, 99) < rd_rate));
    rd_hold  <= ($urandom_range(0, 99) < hold_rate);
  end

  // reference queue
  logic [WIDTH-1:0] expected [$];
  int written = 0, read = 0, drained = 0, discarded = 0, closes = 0;
  bit wr_open_last = 1'b0;

  always @(posedge wr_clk) begin
    // every entry still queued when the write side reopens was dropped by the close
    if (wr_open && !wr_open_last) begin
      discarded += expected.size();
      expected.delete();
      closes++;
    end
    wr_open_last <= wr_open;
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      written++;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: read %0h with nothing written", $time, rd_data);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("ERROR %0t: read %0h, expected %0h (open %0b)", $time, rd_data, expected[0], rd_open);
          errors++;
        end
        void'(expected.pop_front());
      end
      read++;
      if (!rd_open) drained++;
    end
  end

  // port rules
  always @(posedge wr_clk) begin
    if (armed && !wr_rst_n && (wr_ready || wr_open)) begin
      $display("ERROR %0t: write port open in write reset", $time);
      errors++;
    end
    if (wr_open && dut.wr_used > DEPTH) begin
      $display("ERROR %0t: write side sees %0d entries", $time, dut.wr_used);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    if (armed && !rd_rst_n && (rd_valid || rd_open)) begin
      $display("ERROR %0t: read port active in read reset", $time);
      errors++;
    end
    if (rd_level > DEPTH) begin
      $display("ERROR %0t: read level %0d", $time, rd_level);
      errors++;
    end
  end

  // a gray pointer may move by more than one bit only while the far side ignores it
  function automatic int changed_bits(input logic [DEPTH_LOG2:0] a, input logic [DEPTH_LOG2:0] b);
    int n = 0;
    for (int i = 0; i <= DEPTH_LOG2; i++) n += (a[i] !== b[i]);
    return n;
  endfunction

  logic [DEPTH_LOG2:0] wr_gray_last = '0, pop_gray_last = '0;

  always @(posedge wr_clk) begin
    if (changed_bits(dut.wr_gray, wr_gray_last) > 1 && !(dut.rd_ack && dut.close_seen)) begin
      $display("ERROR %0t: write pointer jump %0h to %0h", $time, wr_gray_last, dut.wr_gray);
      errors++;
    end
    wr_gray_last <= dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    if (changed_bits(dut.pop_gray, pop_gray_last) > 1 && dut.wr_open) begin
      $display("ERROR %0t: read pointer jump %0h to %0h", $time, pop_gray_last, dut.pop_gray);
      errors++;
    end
    pop_gray_last <= dut.pop_gray;
  end

  // seen pointers only move forward, by at most the depth
  logic [DEPTH_LOG2:0] wr_seen_last = '0, wr_step;
  logic fetch_enable_last = 1'b0;

  assign wr_step = dut.wr_seen - wr_seen_last;

  always @(posedge rd_clk) begin
    if (dut.fetch_enable && fetch_enable_last && wr_step > DEPTH) begin
      $display("ERROR %0t: write pointer seen moving from %0d to %0d", $time, wr_seen_last, dut.wr_seen);
      errors++;
    end
    wr_seen_last      <= dut.wr_seen;
    fetch_enable_last <= dut.fetch_enable;
  end

  // no acknowledge while the reader holds the close
  logic hold_blocks = 1'b0;

  always @(posedge rd_clk) begin
    if (hold_blocks && dut.rd_ack) begin
      $display("ERROR %0t: close acknowledged during rd_hold", $time);
      errors++;
    end
    hold_blocks <= rd_hold && !dut.rd_request && !dut.rd_ack;
  end

  // wr_held is high through a read reset and low from the next reopen until
  // another read reset, which covers write resets and normal traffic
  bit read_reset_pending = 1'b1;
  logic [2:0] read_reset_history = '0;
  int held_checks = 0, free_checks = 0;

  always @(negedge rd_rst_n) read_reset_pending = 1'b1;

  always @(posedge wr_clk) begin
    read_reset_history <= {read_reset_history[1:0], !rd_rst_n};
    if (armed && &read_reset_history) begin
      held_checks++;
      if (wr_held !== 1'b1) begin
        $display("ERROR %0t: wr_held %b in a read reset", $time, wr_held);
        errors++;
      end
    end
    if (armed && !read_reset_pending) begin
      if (!wr_rst_n) free_checks++;
      if (wr_held !== 1'b0) begin
        $display("ERROR %0t: wr_held %b with no read reset since the last reopen", $time, wr_held);
        errors++;
      end
    end
    if (wr_open && rd_open && rd_rst_n) read_reset_pending = 1'b0;
  end

  // first cycle after a reset
  task automatic release_write;
    @(negedge wr_clk) wr_arst_n = 1'b1;
    wait (wr_rst_n);
    wr_valid_force = 1'b1;
    @(posedge wr_clk);
    #1;
    if (wr_ready) begin
      $display("ERROR %0t: write accepted in the first cycle after reset", $time);
      errors++;
    end
    wr_valid_force = 1'b0;
  endtask

  task automatic release_read;
    @(negedge rd_clk) rd_arst_n = 1'b1;
    wait (rd_rst_n);
    rd_ready_force = 1'b1;
    @(posedge rd_clk);
    #1;
    if (rd_valid) begin
      $display("ERROR %0t: read offered in the first cycle after reset", $time);
      errors++;
    end
    rd_ready_force = 1'b0;
  endtask

  task automatic wait_open(input int limit);
    int n = 0;
    while (!(wr_open && rd_open) && n < limit) begin
      @(posedge rd_clk);
      n++;
    end
    if (!(wr_open && rd_open)) begin
      $display("ERROR %0t: fifo did not reopen", $time);
      errors++;
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge rd_clk);
  endtask

  int lost_before;

  // write reset right behind an accepted write
  localparam int WRITE_PERIOD = 6666, READ_PERIOD = 11110;
  localparam int PHASES = 161, LAST_PULSE = 100, ACCEPT_CYCLE = LAST_PULSE + 2;
  longint accept_time = 0, accept_phase = 0;
  int close_points = 0, close_failures = 0;

  always @(posedge wr_clk)
    if (wr_valid && wr_ready) begin
      accept_time = $time;
      accept_phase = $time - rd_last_rise;
    end

  task automatic close_behind_write(input int phase, input int delay);
    longint accept;
    int read_before, dropped_before;

    @(posedge wr_clk);
    accept = $time + ACCEPT_CYCLE * WRITE_PERIOD;
    rd_stretch = int'(((accept - rd_last_rise - phase) % READ_PERIOD + READ_PERIOD) % READ_PERIOD);
    read_before = read;
    dropped_before = discarded;

    // thirty writes one every third cycle, then one isolated write
    for (int cycle = 0; cycle <= LAST_PULSE; cycle++) begin
      #1 wr_valid_force = (cycle < 90 && cycle % 3 == 0) || cycle == LAST_PULSE;
      @(posedge wr_clk);
    end
    #1 wr_valid_force = 1'b0;

    #(accept + delay - $time) wr_arst_n = 1'b0;
    repeat (3) @(posedge wr_clk);
    release_write();
    wait_open(500);

    close_points++;
    if (accept_time != accept || accept_phase != phase) begin
      $display("ERROR %0t: last write accepted at %0t with read phase %0d ps, planned %0t and %0d ps",
               $time, accept_time, accept_phase, accept, phase);
      errors++;
    end
    if (read - read_before != 31 || discarded != dropped_before) begin
      if (close_failures < 10)
        $display("ERROR %0t: write reset %0d ps after the last write, read phase %0d ps: %0d of 31 read",
                 $time, delay, phase, read - read_before);
      close_failures++;
      errors++;
    end
  endtask

  initial begin
    #40000;
    armed = 1'b1;
    wr_arst_n = 1'b0;
    rd_arst_n = 1'b0;
    #20000;
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    wait_open(200);

    // free running at several rate pairs
    run(3000);
    wr_half = 5555; rd_half = 3100;
    run(3000);
    wr_rate = 100; rd_rate = 30;
    run(2000);
    wr_rate = 30; rd_rate = 100;
    run(2000);
    wr_rate = 80; rd_rate = 80;
    if (discarded != 0) begin
      $display("ERROR: %0d entries lost without a close", discarded);
      errors++;
    end

    // resets of one side alone in mid traffic
    for (int k = 0; k < 40; k++) begin
      wr_half = 2500 + $urandom_range(0, 5000);
      rd_half = 2500 + $urandom_range(0, 5000);
      hold_rate = (k % 3 == 0) ? 60 : 0;
      run($urandom_range(50, 400));
      if (k % 2 == 0) begin
        // the read side is not reset, so it must drain every entry written
        lost_before = discarded;
        #($urandom_range(0, 9000)) wr_arst_n = 1'b0;
        repeat ($urandom_range(1, 12)) @(posedge wr_clk);
        release_write();
        wait_open(500);
        if (discarded != lost_before) begin
          $display("ERROR %0t: %0d entries dropped by a write reset", $time, discarded - lost_before);
          errors++;
        end
      end else begin
        #($urandom_range(0, 9000)) rd_arst_n = 1'b0;
        repeat ($urandom_range(1, 12)) @(posedge rd_clk);
        release_read();
        wait_open(500);
      end
    end

    // both sides reset, overlapping
    hold_rate = 0;
    run(200);
    wr_arst_n = 1'b0;
    run(3);
    rd_arst_n = 1'b0;
    run(5);
    fork
      release_write();
      release_read();
    join
    wait_open(500);

    // write clock stopped during the close
    run(300);
    wr_rate = 100; rd_rate = 0;
    run(100);
    if (rd_level != DEPTH) begin
      $display("ERROR %0t: fifo not full before the clock stop (level %0d)", $time, rd_level);
      errors++;
    end
    rd_rate = 60;
    lost_before = discarded;
    wr_clock_run = 1'b0;
    #30000 wr_arst_n = 1'b0;
    run(500);
    if (rd_open || wr_open) begin
      $display("ERROR %0t: fifo open with the write clock stopped", $time);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0t: %0d entries not drained with the write clock stopped", $time, expected.size());
      errors++;
    end
    if (!dut.rd_ack) begin
      $display("ERROR %0t: read side did not acknowledge the close", $time);
      errors++;
    end
    wr_clock_run = 1'b1;
    wr_rate = 80; rd_rate = 80;
    run(20);
    release_write();
    wait_open(500);
    if (discarded != lost_before) begin
      $display("ERROR: %0d entries lost across the clock stop", discarded - lost_before);
      errors++;
    end
    run(2000);

    // close behind an isolated write at the record FIFO's clocks
    jitter = 1'b0;
    wr_half = WRITE_PERIOD / 2;
    rd_half = READ_PERIOD / 2;
    wr_rate = 0;
    rd_rate = 100;
    hold_rate = 0;
    run(100);
    for (int delay = 100; delay <= 6000; delay += 1475)
      for (int p = 0; p < PHASES; p++)
        close_behind_write((2 * p + 1) * READ_PERIOD / (2 * PHASES), delay);
    $display("write reset behind the last write: %0d points, %0d with a word left unread",
             close_points, close_failures);

    $display("written %0d, read %0d, drained in a close %0d, dropped by a close %0d, closes %0d",
             written, read, drained, discarded, closes);
    if (read < 10000) begin
      $display("ERROR: only %0d entries read", read);
      errors++;
    end
    if (drained == 0) begin
      $display("ERROR: no entry was drained during a close");
      errors++;
    end
    if (held_checks == 0 || free_checks == 0) begin
      $display("ERROR: wr_held checked in %0d read reset cycles and %0d write reset cycles",
               held_checks, free_checks);
      errors++;
    end
    if (errors == 0) begin
      $display("async_fifo_tb: 1 passed, 0 failed");
      $finish;
    end else
      $fatal(1, "async_fifo_tb: 0 passed, 1 failed (%0d errors)", errors);
  end

  initial begin
    #4_000_000_000;
    $fatal(1, "async_fifo_tb: 0 passed, 1 failed (time-out)");
  end

endmodule
