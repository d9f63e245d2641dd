`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module tb_ctrl_top;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso, spi_miso_oe, irq_n;
  logic [6:0] status = '0;
  logic event_symbol = 0, event_header_error = 0, event_payload_crc_error = 0;
  logic event_link_loss = 0;
  logic rx_sclk = 1'b0, rx_rst_n = 1'b0, rx_event_overflow = 1'b0;
  logic core_clk = 1'b0, core_rst_n = 1'b0;
  logic [3:0] lane_event_overflow = '0;
  logic report_valid = 0;
  logic [7:0] report_symbol = '0, report_flagged = '0;
  logic [15:0] report_cycles = '0;
  logic [2:0] report_flags = '0;
  logic [2:0] soft_reset;
  logic [3:0] clip_level, sync_loss_limit;
  logic rx_config_valid, rx_config_ready = 1'b0;
  logic [15:0] clock_loss_limit, clock_good_time;
  logic [12:0][6:0] rx_delay;

  ctrl_top dut (.*);

  // 50 MHz control clock, sck half period just over 50 ns so that the edges
  // drift against it
  always #10 clk = !clk;
  real half_period = 50.3;

  // receiver and lanes at their own rates
  always #3.333 rx_sclk = !rx_sclk;
  always #5.556 core_clk = !core_clk;

  int failures = 0;
  int plant = 0;
  int load_cycles = 0, load_reports = 0;

  always @(posedge clk)
    if (event_symbol && event_link_loss) begin
      load_cycles++;
      if (report_valid) load_reports++;
    end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    logic [31:0] want;
    want = (plant != 0 && what == "ID") ? expected ^ 32'h1 : expected;
    if (got !== want) begin
      $display("FAIL %s: %08h, expected %08h", what, got, want);
      failures++;
    end
  endtask

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out[b];
      #(half_period);
      spi_sck = 1'b1;
      in[b] = spi_miso;
      #(half_period);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] unused;
    spi_cs_n = 1'b0;
    #(half_period);
    spi_byte(8'h02, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    for (int k = 3; k >= 0; k--) spi_byte(data[8*k +: 8], unused);
    #(half_period);
    spi_cs_n = 1'b1;
    #(4 * half_period);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] unused, in;
    spi_cs_n = 1'b0;
    #(half_period);
    spi_byte(8'h03, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    spi_byte(8'h00, unused);
    for (int k = 3; k >= 0; k--) begin
      spi_byte(8'h00, in);
      data[8*k +: 8] = in;
    end
    #(half_period);
    spi_cs_n = 1'b1;
    #(4 * half_period);
  endtask

  task automatic expect_read(input string what, input logic [15:0] address,
                             input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    check(what, data, expected);
  endtask

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #1 signal = 1'b1;
    @(posedge clk);
    #1 signal = 1'b0;
  endtask

  task automatic report(input int symbol, input int cycles, input int flags, input int flagged);
    @(posedge clk);
    #1;
    report_valid   = 1'b1;
    report_symbol  = 8'(symbol);
    report_cycles  = 16'(cycles);
    report_flags   = 3'(flags);
    report_flagged = 8'(flagged);
    @(posedge clk);
    #1 report_valid = 1'b0;
  endtask

  task automatic rx_overflow(input int cycles);
    @(posedge rx_sclk);
    #0.5 rx_event_overflow = 1'b1;
    repeat (cycles) @(posedge rx_sclk);
    #0.5 rx_event_overflow = 1'b0;
  endtask

  task automatic lane_overflow(input logic [3:0] lanes);
    @(posedge core_clk);
    #0.5 lane_event_overflow = lanes;
    @(posedge core_clk);
    #0.5 lane_event_overflow = '0;
  endtask

  // miso must float whenever cs_n has been high for a few cycles
  always @(posedge clk)
    if (rst_n && spi_cs_n && $past(spi_cs_n, 3) && spi_miso_oe) begin
      $display("FAIL miso driven while deselected");
      failures++;
    end

  initial begin
    logic [31:0] data;
    void'($value$plusargs("plant=%d", plant));

    // first access starts in the cycle the reset ends
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    expect_read("ID", 16'h0000, 32'h4450_5243);
    expect_read("VERSION", 16'h0004, 32'h0001_0000);
    expect_read("CLIP_LEVEL reset", 16'h0010, 15);
    expect_read("CLOCK_LOSS_LIMIT reset", 16'h0014, 100);
    expect_read("SYNC_LOSS_LIMIT reset", 16'h0018, 1);
    expect_read("CLOCK_GOOD_TIME reset", 16'h001C, 5000);
    check("rx config sent after reset", 32'(rx_config_valid), 1);
    rx_config_ready = 1'b1;
    @(posedge clk);
    #1 rx_config_ready = 1'b0;
    check("rx config taken", 32'(rx_config_valid), 0);

    // limits
    spi_write(16'h0010, 7);
    expect_read("CLIP_LEVEL", 16'h0010, 7);
    check("clip output", 32'(clip_level), 7);
    check("rx config after write", 32'(rx_config_valid), 1);
    spi_write(16'h0010, 0);
    expect_read("CLIP_LEVEL zero", 16'h0010, 0);
    check("clip output for zero", 32'(clip_level), 1);
    spi_write(16'h0014, 32'h1234_0321);
    expect_read("CLOCK_LOSS_LIMIT", 16'h0014, 32'h0321);
    check("clock loss output", 32'(clock_loss_limit), 32'h0321);
    spi_write(16'h0018, 32'hFFFF_FFF3);
    expect_read("SYNC_LOSS_LIMIT", 16'h0018, 3);
    check("sync loss output", 32'(sync_loss_limit), 3);
    spi_write(16'h0118, 32'h9);
    expect_read("SYNC_LOSS_LIMIT after a read-only write", 16'h0018, 3);
    spi_write(16'h0018, 32'h1);
    spi_write(16'h001C, 32'h1234);
    expect_read("CLOCK_GOOD_TIME", 16'h001C, 32'h1234);
    spi_write(16'h0040, 32'h55);
    spi_write(16'h0070, 32'h7F);
    expect_read("RX_DELAY 0", 16'h0040, 32'h55);
    expect_read("RX_DELAY clock", 16'h0070, 32'h7F);
    check("delay outputs", 32'({rx_delay[12], rx_delay[0]}), 32'({7'h7F, 7'h55}));
    spi_write(16'h0300, 32'hFFFF_FFFF);
    expect_read("unmapped", 16'h0300, 0);
    spi_write(16'h0000, 32'h0);
    expect_read("ID after write", 16'h0000, 32'h4450_5243);

    // soft resets and status
    spi_write(16'h000C, 32'h5);
    check("soft reset outputs", 32'(soft_reset), 5);
    expect_read("CONTROL", 16'h000C, 5);
    status = 7'h5A;
    expect_read("STATUS", 16'h0008, 32'h5B);
    status = 7'h00;
    check("rx config after rx reset", 32'(rx_config_valid), 1);
    spi_write(16'h000C, 32'h0);

    // counters, with an event in the cycle of the clear
    repeat (5) pulse(event_symbol);
    pulse(event_header_error);
    pulse(event_payload_crc_error);
    pulse(event_payload_crc_error);
    pulse(event_link_loss);
    expect_read("SYMBOLS", 16'h0100, 5);
    expect_read("HEADER_ERRORS", 16'h0104, 1);
    expect_read("PAYLOAD_CRC_ERRORS", 16'h0108, 2);
    expect_read("LINK_LOSSES", 16'h0110, 1);

    // overflow events: a held receiver event counts once, and bursts faster
    // than a pulse synchronizer can carry are counted in full
    spi_write(16'h0020, 32'hF);
    rx_overflow(40);
    repeat (3) begin
      rx_overflow(2);
      @(posedge rx_sclk);
    end
    lane_overflow(4'b1111);
    repeat (3) lane_overflow(4'b0100);
    repeat (100) @(posedge clk);
    expect_read("FIFO_OVERFLOWS", 16'h0114, 11);
    expect_read("IRQ_STATUS overflow", 16'h0020, 32'h8);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #1 rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_overflow(1);
    repeat (100) @(posedge clk);
    expect_read("FIFO_OVERFLOWS after source resets", 16'h0114, 12);

    fork
      spi_write(16'h011C, 1);
      begin
        wait (dut.regs.write_clear);
        #1 event_symbol = 1'b1;
        @(posedge clk);
        #1 event_symbol = 1'b0;
      end
    join
    expect_read("SYMBOLS after clear", 16'h0100, 1);
    expect_read("HEADER_ERRORS after clear", 16'h0104, 0);

    // interrupt
    check("irq idle", 32'(irq_n), 1);
    spi_write(16'h0020, 32'hF);
    expect_read("IRQ_STATUS cleared", 16'h0020, 0);
    spi_write(16'h0024, 32'h2);
    pulse(event_header_error);
    pulse(event_link_loss);
    repeat (2) @(posedge clk);
    check("irq asserted", 32'(irq_n), 0);
    expect_read("IRQ_STATUS", 16'h0020, 32'h3);
    spi_write(16'h0020, 32'h2);
    check("irq released", 32'(irq_n), 1);
    expect_read("IRQ_STATUS after clear", 16'h0020, 32'h1);

    // reports, worst latency and trace
    report(10, 1500, 0, 2);
    report(11, 9000, 3, 20);
    report(12, 4000, 4, 0);
    expect_read("FLAGGED_USERS", 16'h010C, 22);
    expect_read("WORST_LATENCY", 16'h0118, 9000);
    spi_write(16'h0200, 0);
    expect_read("TRACE newest", 16'h0204, {8'd12, 3'd4, 1'b1, 4'd0, 16'd4000});
    spi_write(16'h0200, 1);
    report(13, 100, 0, 0);
    expect_read("TRACE held index", 16'h0204, {8'd11, 3'd3, 1'b1, 4'd15, 16'd9000});
    spi_write(16'h0200, 3);
    expect_read("TRACE_INDEX", 16'h0200, 3);
    expect_read("TRACE oldest", 16'h0204, {8'd10, 3'd0, 1'b1, 4'd2, 16'd1500});
    spi_write(16'h0200, 9);
    expect_read("TRACE unwritten", 16'h0204, 0);
    report(14, 65535, 4, 3);
    expect_read("WORST_LATENCY after an incomplete symbol", 16'h0118, 9000);
    spi_write(16'h0200, 0);
    expect_read("TRACE incomplete", 16'h0204, {8'd14, 3'd4, 1'b1, 4'd3, 16'hFFFF});
    spi_write(16'h011C, 1);
    expect_read("WORST_LATENCY after clear", 16'h0118, 0);

    // events on every counter in every cycle, and a report every fourth,
    // while the host reads
    fork
      begin
        logic [31:0] unused;
        spi_read(16'h0100, unused);
      end
      forever begin
        @(posedge clk);
        #1;
        {event_symbol, event_header_error, event_payload_crc_error, event_link_loss} = '1;
        {report_symbol, report_cycles, report_flags, report_flagged} = {8'd0, 16'd0, 3'd0, 8'd255};
        report_valid = (load_cycles % 4) == 0;
      end
    join_any
    disable fork;
    {event_symbol, event_header_error, event_payload_crc_error, event_link_loss} = '0;
    report_valid = 1'b0;
    repeat (20) @(posedge clk);
    expect_read("SYMBOLS under load", 16'h0100, load_cycles);
    expect_read("HEADER_ERRORS under load", 16'h0104, load_cycles);
    expect_read("PAYLOAD_CRC_ERRORS under load", 16'h0108, load_cycles);
    expect_read("FLAGGED_USERS under load", 16'h010C, load_reports * 255);
    expect_read("LINK_LOSSES under load", 16'h0110, load_cycles);
    spi_write(16'h0200, 63);
    expect_read("TRACE after wrap", 16'h0204, {8'd0, 3'd0, 1'b1, 4'd15, 16'd0});
    spi_write(16'h011C, 1);
    expect_read("FLAGGED_USERS cleared", 16'h010C, 0);

    // a frame cut short writes nothing
    spi_cs_n = 1'b0;
    #(half_period);
    begin
      logic [7:0] unused;
      spi_byte(8'h02, unused);
      spi_byte(8'h00, unused);
      spi_byte(8'h10, unused);
      spi_byte(8'h00, unused);
    end
    spi_cs_n = 1'b1;
    #(4 * half_period);
    expect_read("CLIP_LEVEL after cut frame", 16'h0010, 0);

    // sck at 10 MHz with 45 ns high and low
    half_period = 45.0;
    expect_read("ID at minimum pulse width", 16'h0000, 32'h4450_5243);
    half_period = 50.3;

    // reset pulse in mid-frame, the tail of the frame is ignored
    spi_write(16'h0010, 4);
    fork
      spi_write(16'h0010, 9);
      begin
        #(20 * half_period);
        rst_n = 1'b0;
        @(posedge clk);
        #1 rst_n = 1'b1;
      end
    join
    expect_read("CLIP_LEVEL after reset in mid-frame", 16'h0010, 15);

    // an access in the first cycle after a reset ends
    @(posedge clk);
    #1 rst_n = 1'b0;
    spi_write(16'h0010, 5);
    @(posedge clk);
    #1 rst_n = 1'b1;
    expect_read("CLIP_LEVEL after reset", 16'h0010, 15);
    expect_read("SYMBOLS after reset", 16'h0100, 0);

    if (failures == 0) $display("ctrl_top bench: PASS");
    else $display("ctrl_top bench: FAIL, %0d checks", failures);
    if (failures != 0) $fatal(1, "ctrl_top bench failed");
    $finish;
  end

endmodule
