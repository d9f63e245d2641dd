`timescale 1ns / 1ps

module phy_tb;

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // board
  logic ref_clk = 1'b0;
  logic reset_n = 1'b1;

  always #5.0 ref_clk = !ref_clk;

  // upstream card, 600 Mb/s centre-aligned with a forwarded clock 150 ppm fast
  localparam real UI = 1.6667 * (1.0 - 150e-6);

  logic        rx_clk = 1'b0;
  logic [11:0] rx_data = '0;
  bit          rx_clock_run = 1'b1;
  logic [30:0] rx_lfsr [12];
  logic [11:0] rx_sent [$];

  initial begin
    for (int p = 0; p < 12; p++) rx_lfsr[p] = 31'h1234567 * (p + 1) + 1;
    forever begin
      if (rx_clock_run) begin
        for (int p = 0; p < 12; p++) begin
          rx_data[p] = rx_lfsr[p][30];
          rx_lfsr[p] = {rx_lfsr[p][29:0], rx_lfsr[p][30] ^ rx_lfsr[p][27]};
        end
        rx_sent.push_back(rx_data);
      end
      #(UI / 2.0);
      if (rx_clock_run) rx_clk = !rx_clk;
      #(UI / 2.0);
    end
  end

  // design
  logic core_clk, ctrl_clk, tx_eclk, tx_eclk90, rx_sclk, tx_sclk, rx_clk_divided;
  logic rx_gear_stop, rx_gear_reset, tx_gear_stop, tx_gear_reset;
  logic rx_rst_n, core_rst_n, tx_rst_n, ctrl_rst_n;
  logic core_pll_locked, tx_pll_locked, rx_clock_present, link_lost;
  logic [11:0][3:0] pair_bits;
  logic [47:0] link_word = '0;
  logic tx_clk;
  logic [11:0] tx_data;
  logic framing_lost = 1'b0;
  int link_losses = 0;

  always @(posedge ctrl_clk) if (link_lost) link_losses++;

  clock_reset clock_reset (
    .ref_clk, .reset_n,
    .core_clk, .ctrl_clk, .tx_eclk, .tx_eclk90, .rx_sclk, .tx_sclk, .rx_clk_divided,
    .soft_reset_rx(1'b0), .soft_reset_core(1'b0), .soft_reset_tx(1'b0),
    .clock_loss_limit(32'd20), .clock_good_time(32'd200), .framing_lost,
    .rx_gear_stop, .rx_gear_reset, .tx_gear_stop, .tx_gear_reset,
    .rx_rst_n, .core_rst_n, .tx_rst_n, .tx_fifo_rst_n(), .ctrl_rst_n,
    .core_pll_locked, .tx_pll_locked, .rx_clock_present, .link_lost
  );

  rx_phy rx_phy (
    .rx_clk, .rx_data, .ctrl_clk, .ctrl_rst_n,
    .delay_taps('0), .gear_stop(rx_gear_stop), .gear_reset(rx_gear_reset),
    .rx_clk_divided, .rx_sclk, .pair_bits
  );

  tx_phy tx_phy (
    .tx_eclk, .tx_eclk90, .gear_stop(tx_gear_stop), .gear_reset(tx_gear_reset),
    .tx_sclk, .link_word, .tx_clk, .tx_data
  );

  // start-up order on both links
  always @(negedge rx_gear_reset) if (!rx_gear_stop) fail("rx gearing released with the edge clock running");
  always @(negedge tx_gear_reset) if (!tx_gear_stop) fail("tx gearing released with the edge clock running");
  always @(negedge rx_gear_stop) if (rx_gear_reset) fail("rx edge clock started with the gearing in reset");
  always @(negedge tx_gear_stop) if (tx_gear_reset) fail("tx edge clock started with the gearing in reset");

  // received words, bit 3 first, from the first rx_sclk cycle after reset
  logic [11:0] rx_got [$];
  bit rx_collect = 1'b0;

  always @(posedge rx_sclk)
    if (rx_collect && rx_rst_n)
      for (int b = 3; b >= 0; b--) begin
        logic [11:0] bits;
        for (int p = 0; p < 12; p++) bits[p] = pair_bits[p][b];
        rx_got.push_back(bits);
      end

  // transmitted words from the tx domain, pair p on bits 4p+3 to 4p
  logic [30:0] tx_lfsr [12];
  logic [11:0] tx_sent [$];
  logic [11:0] tx_got [$];
  bit tx_collect = 1'b0;

  initial for (int p = 0; p < 12; p++) tx_lfsr[p] = 31'h7654321 * (p + 3) + 5;

  always @(posedge tx_sclk)
    if (tx_rst_n) begin
      logic [47:0] word;
      for (int b = 3; b >= 0; b--) begin
        logic [11:0] bits;
        for (int p = 0; p < 12; p++) begin
          bits[p] = tx_lfsr[p][30];
          word[4*p + b] = tx_lfsr[p][30];
          tx_lfsr[p] = {tx_lfsr[p][29:0], tx_lfsr[p][30] ^ tx_lfsr[p][27]};
        end
        tx_sent.push_back(bits);
      end
      link_word <= word;
    end

  always @(tx_clk)
    if (tx_collect) tx_got.push_back(tx_data);

  // offset of a received stream in the sent one, -1 when there is none
  function automatic int find_offset(input bit tx, input int p);
    int sent_size, length;
    sent_size = tx ? tx_sent.size() : rx_sent.size();
    length = tx ? tx_got.size() : rx_got.size();
    if (length < 256) return -2;
    for (int offset = 0; offset + length <= sent_size; offset++) begin
      bit match = 1'b1;
      for (int i = 0; i < length && match; i++)
        if ((tx ? tx_sent[offset + i][p] : rx_sent[offset + i][p]) !== (tx ? tx_got[i][p] : rx_got[i][p]))
          match = 1'b0;
      if (match) return offset;
    end
    return -1;
  endfunction

  // pairs 0 to 5 sit in the upper bank, 6 to 11 in the lower
  task automatic check_link(input string name, input bit tx, input int expected_shift);
    int offsets [12];
    for (int p = 0; p < 12; p++) begin
      offsets[p] = find_offset(tx, p);
      if (offsets[p] < 0) fail($sformatf("%s pair %0d: received bits not found in the sent stream", name, p));
    end
    for (int p = 0; p < 12; p++)
      if (offsets[p] != offsets[p < 6 ? 0 : 6])
        fail($sformatf("%s pair %0d: offset %0d, its bank has %0d", name, p, offsets[p], offsets[p < 6 ? 0 : 6]));
    if (offsets[0] - offsets[6] != expected_shift)
      fail($sformatf("%s: upper bank %0d bits from the lower, expected %0d", name,
                     offsets[0] - offsets[6], expected_shift));
    $display("%s: offsets upper bank %0d, lower bank %0d, %0d bits compared per pair",
             name, offsets[0], offsets[6], tx ? tx_got.size() : rx_got.size());
  endtask

  // generated clocks
  task automatic measure(input string name, ref logic clock, input real expected);
    realtime first, last;
    @(posedge clock) first = $realtime;
    repeat (100) @(posedge clock);
    last = $realtime;
    if ((last - first) / 100.0 > expected * 1.001 || (last - first) / 100.0 < expected * 0.999)
      fail($sformatf("%s period %.4f ns, expected %.4f ns", name, (last - first) / 100.0, expected));
    else
      $display("%s period %.4f ns (%.2f MHz)", name, (last - first) / 100.0, 1000.0 * 100.0 / (last - first));
  endtask

  task automatic measure_lag(input real expected);
    realtime rise, rise90;
    @(posedge tx_eclk) rise = $realtime;
    @(posedge tx_eclk90) rise90 = $realtime;
    if (rise90 - rise > expected + 0.01 || rise90 - rise < expected - 0.01)
      fail($sformatf("tx_eclk90 lags by %.3f ns, expected %.3f ns", rise90 - rise, expected));
    else
      $display("tx_eclk90 lags tx_eclk by %.3f ns", rise90 - rise);
  endtask

  string late_link;
  int rx_shift = 0, tx_shift = 0;

  initial begin
    if ($value$plusargs("expect_late=%s", late_link)) begin
      if (late_link == "rx") rx_shift = -2;
      if (late_link == "tx") tx_shift = 2;
    end

    #2 reset_n = 1'b0;
    #100 reset_n = 1'b1;

    wait (rx_rst_n && tx_rst_n);
    measure("core_clk", core_clk, 1000.0 / 90.0);
    measure("ctrl_clk", ctrl_clk, 20.0);
    measure("tx_eclk", tx_eclk, 1000.0 / 300.0);
    measure("tx_eclk90", tx_eclk90, 1000.0 / 300.0);
    measure_lag(1000.0 / 300.0 / 4.0);
    measure("tx_sclk", tx_sclk, 1000.0 / 150.0);
    measure("tx_clk", tx_clk, 1000.0 / 300.0);
    measure("rx_sclk", rx_sclk, 4.0 * UI);

    // both links in traffic
    rx_collect = 1'b1;
    tx_collect = 1'b1;
    #8000;
    check_link("rx", 1'b0, rx_shift);
    check_link("tx", 1'b1, tx_shift);

    // forwarded clock lost and back
    rx_collect = 1'b0;
    rx_got.delete();
    rx_clock_run = 1'b0;
    #3000;
    if (rx_clock_present) fail("clock loss not seen");
    if (rx_rst_n) fail("rx domain not reset on clock loss");
    rx_clock_run = 1'b1;
    #100;
    if (rx_rst_n) fail("rx domain released before the clock ran clean");
    fork
      begin
        wait (rx_rst_n);
        rx_collect = 1'b1;
      end
      begin
        #20000;
        if (!rx_rst_n) fail("rx domain not released after the clock came back");
      end
    join_any
    #6000;
    check_link("rx after clock loss", 1'b0, rx_shift);

    // framing loss restarts the input gearing only, so rx is back after the
    // gearing start-up (49 ctrl_clk cycles) and well inside the good time
    begin
      realtime lost_at;
      rx_collect = 1'b0;
      rx_got.delete();
      @(posedge rx_sclk) framing_lost <= 1'b1;
      @(posedge rx_sclk) framing_lost <= 1'b0;
      lost_at = $realtime;
      wait (!rx_rst_n);
      wait (rx_rst_n);
      if ($realtime - lost_at > 60 * 20.0)
        fail($sformatf("rx released %.0f ns after a framing loss", $realtime - lost_at));
      else
        $display("rx released %.0f ns after a framing loss", $realtime - lost_at);
      rx_collect = 1'b1;
      #4000;
      check_link("rx after framing loss", 1'b0, rx_shift);
      if (link_losses != 2) fail($sformatf("%0d link losses reported, expected 2", link_losses));
    end

    if (errors == 0) begin
      $display("phy_tb: 1 passed, 0 failed");
      $finish;
    end else
      $fatal(1, "phy_tb: 0 passed, 1 failed (%0d errors)", errors);
  end

  initial begin
    #300000;
    $fatal(1, "phy_tb: 0 passed, 1 failed (time-out)");
  end

endmodule
