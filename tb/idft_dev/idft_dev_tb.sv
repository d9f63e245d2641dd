`timescale 1ns / 1ps

module idft_dev_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic         open_valid = 1'b0, open_done, open_accepted, open_stream = 1'b0;
  logic [6:0]   open_size = '0;
  logic         sample_valid = 1'b0, sample_ready, sample_stream = 1'b0;
  logic [31:0]  sample_data = '0;
  logic         close_valid = 1'b0, close_ready, close_stream = 1'b0, close_keep = 1'b0;
  logic [5:0]   close_tag = '0;
  logic         result_valid, result_first, result_last;
  logic [5:0]   result_tag;
  logic [143:0] result_data;

  idft_engine dut (.*);

  longint cycle = 0;
  int pool_peak = 0;
  always @(posedge clk) if (int'(dut.pool_used) > pool_peak) pool_peak = int'(dut.pool_used);
  longint limit = 2000000;
  int growth_limit;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == limit) $display("pool %0d opens %0d %0d queue %0d..%0d state %0d valid %b%b oldest %b pass %0d %0d busy %0d %0d wbusy %0d obusy %b%b r_state %0d %0d",
      dut.pool_used, dut.open_count[0], dut.open_count[1], dut.q_rd, dut.q_wr, dut.state, dut.u_active[0], dut.u_active[1],
      dut.oldest, dut.u_pass[0], dut.u_pass[1], dut.u_busy[0], dut.u_busy[1], dut.write_busy, dut.u_done[0], dut.u_done[1], dut.r_state[0], dut.r_state[1]);
    if (cycle == limit) $fatal(1, "time-out at cycle %0d: open %b/%b/%b sample %b/%b close %b/%b, %0d users checked",
                               cycle, open_valid, open_done, open_accepted, sample_valid, sample_ready, close_valid, close_ready, users_done);
  end

  string dir;
  int errors = 0;
  int users_done = 0;
  int stalls = 0;
  longint last_close = 0;
  longint first_close [int];
  longint symbol_last [int];
  longint symbol_span = 0;

  // driver, one handshake per cycle
  initial begin
    int fd, a, b, code;
    string kind;
    logic [31:0] data;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if ($value$plusargs("limit=%d", limit)) ;
    fd = $fopen({dir, "/events.txt"}, "r");
    if (fd == 0) $fatal(1, "no events");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    forever begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) $fatal(1, "events file ends early");
      if (kind == "E") break;
      case (kind)
        "O": begin
          code = $fscanf(fd, "%d %d", a, b);
          open_stream = 1'(a);
          open_size = 7'(b);
          // the engine answers two cycles after the open, and a refused open is shown again
          for (int attempt = 0; ; attempt++) begin
            open_valid = 1'b1;
            @(negedge clk);
            open_valid = 1'b0;
            while (!open_done) @(negedge clk);
            if (open_accepted) break;
            if (attempt == 0) begin
              stalls++;
              if ($test$plusargs("trace")) $display("open stream %0d size %0d held at cycle %0d, pool %0d, allocations %0d..%0d",
                                                    a, 12 * b, cycle, dut.pool_used, dut.alloc_rd, dut.alloc_wr);
            end
          end
        end
        "S": begin
          code = $fscanf(fd, "%d %h", a, data);
          sample_stream = 1'(a);
          sample_data = data;
          sample_valid = 1'b1;
          #1;
          while (!sample_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          sample_valid = 1'b0;
        end
        "C": begin
          int keep, tag, symbol;
          code = $fscanf(fd, "%d %d %d %d", a, keep, tag, symbol);
          close_stream = 1'(a);
          close_keep = 1'(keep);
          close_tag = 6'(tag);
          close_valid = 1'b1;
          #1;
          while (!close_ready) begin
            @(negedge clk);
            #1;
          end
          if (keep != 0) last_close = cycle;
          if (keep != 0 && !first_close.exists(symbol)) first_close[symbol] = cycle;
          if ($test$plusargs("trace")) $display("close stream %0d tag %0d at cycle %0d", a, tag, cycle);
          @(negedge clk);
          close_valid = 1'b0;
        end
        default: begin
          code = $fscanf(fd, "%d", a);
          repeat (a) @(negedge clk);
        end
      endcase
    end
    $display("done: %0d users, %0d errors, %0d opens held back, input buffer peak %0d of %0d words, last result %0d cycles after the last close, longest symbol %0d cycles from first close to last result, %0d users out before an older one, %0d started during another",
             users_done, errors, stalls, pool_peak, idft_pkg::POOL_WORDS, last_result - last_close, symbol_span, overtakes, interleaved);
    // a backlog that grows from symbol to symbol shows as a growing span over the later symbols
    if ($value$plusargs("growth_limit=%d", growth_limit)) begin
      int count, half;
      longint growth;
      count = symbol_last.num();
      half = count / 2;
      if (count < 4 || !first_close.exists(half) || !first_close.exists(count - 1))
        $fatal(1, "FAIL, too few symbols to judge the backlog");
      growth = (symbol_last[count - 1] - first_close[count - 1]) - (symbol_last[half] - first_close[half]);
      $display("backlog: symbol %0d ends %0d cycles after its first close, symbol %0d %0d, growth %0d cycles (limit %0d)",
               half, symbol_last[half] - first_close[half], count - 1, symbol_last[count - 1] - first_close[count - 1],
               growth, growth_limit);
      if (growth > growth_limit) errors++;
    end
    if (errors != 0 || !finished) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // checker by tag. the expected users of one tag come in order of close, a
  // younger user may leave before an older one, and two users may interleave
  typedef struct {
    int size;
    int symbol;
    int order;
    int re[];
    int im[];
  } expected_t;

  expected_t expected [64][$];
  expected_t active [64];
  int active_beat [64];
  longint active_start [64];
  int active_errors [64];
  bit is_active [64];
  bit left [int];
  int expected_users = 0;
  int next_order = 0, overtakes = 0, interleaved = 0;
  bit finished = 1'b0;
  longint last_result = 0;

  initial begin
    string kind;
    int efd, code, tag;
    #1;
    efd = $fopen({dir, "/expect.txt"}, "r");
    if (efd == 0) $fatal(1, "no expected results");
    forever begin
      expected_t user;
      code = $fscanf(efd, "%s %d %d %d", kind, tag, user.size, user.symbol);
      if (code != 4) $fatal(1, "expected results end early");
      if (kind == "E") break;
      user.order = expected_users++;
      user.re = new[user.size];
      user.im = new[user.size];
      for (int i = 0; i < user.size; i++) code = $fscanf(efd, "%d %d", user.re[i], user.im[i]);
      expected[tag].push_back(user);
    end
    $fclose(efd);
    finished = expected_users == 0;
  end

  always @(posedge clk) begin
    if (result_valid) begin
      int tag;
      tag = int'(result_tag);
      if (result_first) begin
        if (is_active[tag] || expected[tag].size() == 0) begin
          $display("ERROR unexpected first beat of tag %0d", tag);
          errors++;
        end else begin
          active[tag] = expected[tag].pop_front();
          active_beat[tag] = 0;
          active_start[tag] = cycle;
          active_errors[tag] = 0;
          is_active[tag] = 1'b1;
          if (active[tag].order != next_order) overtakes++;
          if (is_active.sum() with (int'(item)) != 1) interleaved++;
        end
      end
      if (!is_active[tag]) begin
        if (!result_first) begin
          $display("ERROR beat of tag %0d with no user", tag);
          errors++;
        end
      end else begin
        int beat, size;
        beat = active_beat[tag];
        size = active[tag].size;
        if (result_last != (beat == size / 4 - 1)) begin
          if (errors < 20) $display("ERROR last flag of tag %0d at beat %0d: %b", tag, beat, result_last);
          errors++;
        end
        for (int i = 0; i < 4; i++) begin
          int er, ei;
          er = active[tag].re[4 * beat + i];
          ei = active[tag].im[4 * beat + i];
          if ($signed(result_data[36*i+18 +: 18]) != er || $signed(result_data[36*i +: 18]) != ei) begin
            active_errors[tag]++;
            if (errors < 20) $display("ERROR size %0d tag %0d sample %0d: got %0d %0d want %0d %0d", size, tag, 4 * beat + i,
                                      $signed(result_data[36*i+18 +: 18]), $signed(result_data[36*i +: 18]), er, ei);
            errors++;
          end
        end
        active_beat[tag] = beat + 1;
        if (beat + 1 == size / 4) begin
          users_done++;
          last_result = cycle;
          if (first_close.exists(active[tag].symbol) && cycle - first_close[active[tag].symbol] > symbol_span)
            symbol_span = cycle - first_close[active[tag].symbol];
          symbol_last[active[tag].symbol] = cycle;
          $display("user tag %0d size %0d out at cycle %0d..%0d, %0d wrong samples, order %0d",
                   tag, size, active_start[tag], cycle, active_errors[tag], active[tag].order);
          left[active[tag].order] = 1'b1;
          while (left.exists(next_order)) next_order++;
          is_active[tag] = 1'b0;
          finished = users_done == expected_users;
        end
      end
    end
  end

endmodule
