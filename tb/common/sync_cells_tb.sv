`timescale 1ps / 1ps

module sync_cells_tb;

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  logic src_clk = 1'b0, dst_clk = 1'b0;
  logic src_arst_n = 1'b1, dst_arst_n = 1'b1;
  logic src_rst_n, dst_rst_n;
  int src_half = 3333, dst_half = 10000;
  bit armed = 1'b0;

  always #(src_half + $urandom_range(0, 300)) src_clk = !src_clk;
  always #(dst_half + $urandom_range(0, 300)) dst_clk = !dst_clk;

  reset_sync src_reset (.clk(src_clk), .arst_n(src_arst_n), .rst_n(src_rst_n));
  reset_sync dst_reset (.clk(dst_clk), .arst_n(dst_arst_n), .rst_n(dst_rst_n));

  // handshake: words count up, and only a destination reset may drop the
  // word whose delivery it interrupts
  logic        src_valid = 1'b0, src_ready, dst_valid;
  logic [15:0] src_data = 16'd1, dst_data, last_word = '0;
  int          words = 0;
  bit          src_reset_since = 1'b0, dst_reset_since = 1'b0;

  handshake_sync #(.WIDTH(16)) handshake (.*);

  always @(posedge src_clk) begin
    if (src_valid && src_ready) src_data <= src_data + 1'b1;
    src_valid <= armed && ($urandom_range(0, 3) != 0);
  end

  always @(negedge src_rst_n) src_reset_since = 1'b1;
  always @(negedge dst_rst_n) dst_reset_since = 1'b1;

  always @(posedge dst_clk)
    if (dst_valid) begin
      if (!(dst_data == last_word + 1'b1
            || (dst_data == last_word + 2'd2 && dst_reset_since)))
        fail($sformatf("handshake word %0d after %0d", dst_data, last_word));
      if (dst_data >= src_data + 1'b1)
        fail($sformatf("handshake word %0d never sent", dst_data));
      last_word <= dst_data;
      src_reset_since = 1'b0;
      dst_reset_since = 1'b0;
      words++;
    end

  always @(posedge src_clk)
    if (!src_rst_n && src_ready) fail("handshake ready in reset");

  // pulses: one per eight source cycles, never more out than in
  logic src_pulse = 1'b0, dst_pulse;
  int   pulses_in = 0, pulses_out = 0, gap = 0;

  pulse_sync pulse (
    .src_clk, .src_rst_n, .src_pulse, .dst_clk, .dst_rst_n, .dst_pulse
  );

  always @(posedge src_clk) begin
    gap <= gap + 1;
    src_pulse <= 1'b0;
    if (armed && src_rst_n && gap >= 8 * (dst_half / src_half + 1) && $urandom_range(0, 1)) begin
      src_pulse <= 1'b1;
      pulses_in++;
      gap <= 0;
    end
  end

  always @(posedge dst_clk) if (dst_pulse) pulses_out++;

  task automatic settle;
    repeat (40) @(posedge dst_clk);
  endtask

  initial begin
    repeat (4) @(posedge dst_clk);
    armed = 1'b1;
    src_arst_n = 1'b0;
    dst_arst_n = 1'b0;
    repeat (3) @(posedge dst_clk);
    src_arst_n = 1'b1;
    dst_arst_n = 1'b1;

    repeat (2000) @(posedge dst_clk);
    armed = 1'b0;
    settle();
    if (pulses_out != pulses_in) fail($sformatf("%0d pulses in, %0d out", pulses_in, pulses_out));
    armed = 1'b1;

    // resets of each side alone, in traffic
    for (int k = 0; k < 30; k++) begin
      repeat ($urandom_range(20, 200)) @(posedge dst_clk);
      if (k % 2 == 0) begin
        src_arst_n = 1'b0;
        repeat ($urandom_range(1, 5)) @(posedge src_clk);
        src_arst_n = 1'b1;
      end else begin
        dst_arst_n = 1'b0;
        repeat ($urandom_range(1, 5)) @(posedge dst_clk);
        dst_arst_n = 1'b1;
      end
    end

    // a source reset never makes a pulse, a destination reset only loses some
    armed = 1'b0;
    settle();
    pulses_in = 0;
    pulses_out = 0;
    for (int k = 0; k < 20; k++) begin
      src_arst_n = 1'b0;
      repeat (3) @(posedge src_clk);
      src_arst_n = 1'b1;
      settle();
      dst_arst_n = 1'b0;
      repeat (2) @(posedge dst_clk);
      dst_arst_n = 1'b1;
      settle();
    end
    if (pulses_out != 0) fail($sformatf("%0d pulses out of resets alone", pulses_out));

    $display("handshake words %0d, last %0d", words, last_word);
    if (words < 500) fail("too few handshake words");
    if (errors == 0) begin
      $display("sync_cells_tb: 1 passed, 0 failed");
      $finish;
    end else
      $fatal(1, "sync_cells_tb: 0 passed, 1 failed (%0d errors)", errors);
  end

endmodule
