`timescale 1ns / 1ps

module idft_dev_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic         open_valid = 1'b0, open_ready, open_stream = 1'b0;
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
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == limit) $display("pool %0d opens %0d %0d queue %0d..%0d state %0d valid %b%b oldest %b pass %0d %0d busy %0d %0d wbusy %0d obusy %b%b r_state %0d",
      dut.pool_used, dut.open_count[0], dut.open_count[1], dut.q_rd, dut.q_wr, dut.state, dut.u_active[0], dut.u_active[1],
      dut.oldest, dut.u_pass[0], dut.u_pass[1], dut.u_busy[0], dut.u_busy[1], dut.write_busy, dut.u_done[0], dut.u_done[1], dut.r_state);
    if (cycle == limit) $fatal(1, "time-out at cycle %0d: open %b/%b sample %b/%b close %b/%b, %0d users checked",
                               cycle, open_valid, open_ready, sample_valid, sample_ready, close_valid, close_ready, users_done);
  end

  string dir;
  int errors = 0;
  int users_done = 0;
  int stalls = 0;
  longint last_close = 0;
  longint first_close [int];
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
          open_valid = 1'b1;
          #1;
          if (!open_ready) begin
            stalls++;
            if ($test$plusargs("trace")) $display("open stream %0d size %0d held at cycle %0d, pool %0d, allocations %0d..%0d",
                                                  a, 12 * b, cycle, dut.pool_used, dut.alloc_rd, dut.alloc_wr);
          end
          while (!open_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          open_valid = 1'b0;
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
    $display("done: %0d users, %0d errors, %0d opens held back, input buffer peak %0d of %0d words, last result %0d cycles after the last close, longest symbol %0d cycles from first close to last result",
             users_done, errors, stalls, pool_peak, idft_pkg::POOL_WORDS, last_result - last_close, symbol_span);
    if (errors != 0 || !finished) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // checker in order of close
  int efd;
  int expect_size = 0, expect_tag = 0, expect_symbol = 0, beat = 0;
  bit finished = 1'b0;
  longint last_result = 0;
  longint user_start = 0;
  int user_errors = 0;

  task automatic next_user();
    string kind;
    int code;
    code = $fscanf(efd, "%s %d %d %d", kind, expect_tag, expect_size, expect_symbol);
    if (kind == "E") begin
      finished = 1'b1;
      expect_size = 0;
    end
    beat = 0;
  endtask

  initial begin
    #1;
    efd = $fopen({dir, "/expect.txt"}, "r");
    if (efd == 0) $fatal(1, "no expected results");
    next_user();
  end

  always @(posedge clk) begin
    if (result_valid) begin
      if (expect_size == 0) begin
        $display("ERROR unexpected result beat");
        errors++;
      end else begin
        if (beat == 0) user_start = cycle;
        if (result_tag != 6'(expect_tag) || result_first != (beat == 0) || result_last != (beat == expect_size / 4 - 1)) begin
          if (errors < 20) $display("ERROR tag/flags at user %0d beat %0d: tag %0d first %b last %b", expect_tag, beat, result_tag, result_first, result_last);
          errors++;
        end
        for (int i = 0; i < 4; i++) begin
          int er, ei, code;
          code = $fscanf(efd, "%d %d", er, ei);
          if ($signed(result_data[36*i+18 +: 18]) != er || $signed(result_data[36*i +: 18]) != ei) begin
            user_errors++;
            if (errors < 20) $display("ERROR size %0d tag %0d sample %0d: got %0d %0d want %0d %0d", expect_size, expect_tag, 4 * beat + i,
                                      $signed(result_data[36*i+18 +: 18]), $signed(result_data[36*i +: 18]), er, ei);
            errors++;
          end
        end
        beat++;
        if (beat == expect_size / 4) begin
          users_done++;
          last_result = cycle;
          if (first_close.exists(expect_symbol) && cycle - first_close[expect_symbol] > symbol_span)
            symbol_span = cycle - first_close[expect_symbol];
          $display("user tag %0d size %0d out at cycle %0d..%0d, %0d wrong samples", expect_tag, expect_size, user_start, cycle, user_errors);
          user_errors = 0;
          next_user();
        end
      end
    end
  end

endmodule
