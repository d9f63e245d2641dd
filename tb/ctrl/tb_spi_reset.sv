`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module tb_spi_reset;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic rst_n;
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso, spi_miso_oe, irq_n;
  logic [6:0] status = '0;
  logic event_symbol = 0, event_header_error = 0, event_payload_crc_error = 0;
  logic event_link_loss = 0;
  logic rx_sclk = 1'b0, rx_rst_n = 1'b1, rx_event_overflow = 1'b0;
  logic core_clk = 1'b0, core_rst_n = 1'b1;
  logic [3:0] lane_event_overflow = '0;
  logic report_valid = 0;
  logic [7:0] report_symbol = '0, report_flagged = '0;
  logic [15:0] report_cycles = '0;
  logic [2:0] report_flags = '0;
  logic [2:0] soft_reset;
  logic [3:0] clip_level, sync_loss_limit;
  logic rx_config_valid, rx_config_ready = 1'b1;
  logic [15:0] clock_loss_limit, clock_good_time;
  logic [12:0][6:0] rx_delay;

  // the reset pin reaches the bank through the same synchronizer as in the image
  reset_sync ctrl_reset (.clk, .arst_n(reset_n), .rst_n);

  ctrl_top dut (.*);

  always #10 clk = !clk;
  always #3.333 rx_sclk = !rx_sclk;
  always #5.556 core_clk = !core_clk;

  localparam real HALF_PERIOD = 50.3;
  localparam logic [15:0] CLIP_LEVEL = 16'h0010;

  int failures = 0;
  int cases = 0;

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out[b];
      #(HALF_PERIOD);
      spi_sck = 1'b1;
      in[b] = spi_miso;
      #(HALF_PERIOD);
      spi_sck = 1'b0;
    end
  endtask

  // frame body with cs_n already low
  task automatic write_body(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] unused;
    #(HALF_PERIOD);
    spi_byte(8'h02, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    for (int k = 3; k >= 0; k--) spi_byte(data[8*k +: 8], unused);
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] unused, in;
    spi_cs_n = 1'b0;
    #(HALF_PERIOD);
    spi_byte(8'h03, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    spi_byte(8'h00, unused);
    for (int k = 3; k >= 0; k--) begin
      spi_byte(8'h00, in);
      data[8*k +: 8] = in;
    end
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

  task automatic expect_clip(input string what, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(CLIP_LEVEL, data);
    cases++;
    if (data !== expected) begin
      $display("FAIL %s: CLIP_LEVEL %0d, expected %0d", what, data, expected);
      failures++;
    end
  endtask

  // reset pin low for a while, released at a given phase of ctrl_clk
  task automatic hold_reset(input real phase);
    @(posedge clk);
    #1 reset_n = 1'b0;
    repeat (6) @(posedge clk);
    #(phase);
  endtask

  initial begin
    string what;

    // frame started 30 to 100 ns before reset_n rises, discarded
    for (int lead = 30; lead <= 100; lead += 7) begin
      for (real phase = 0.5; phase < 20.0; phase += 2.3) begin
        hold_reset(phase);
        spi_cs_n = 1'b0;
        #(lead);
        reset_n = 1'b1;
        write_body(CLIP_LEVEL, 7);
        $sformat(what, "cs_n low %0d ns before the release, phase %.1f ns", lead, phase);
        expect_clip(what, 15);
      end
    end

    // frame started in the first cycle after the release, served
    for (real offset = 0.5; offset < 20.0; offset += 3.1) begin
      hold_reset(3.0);
      reset_n = 1'b1;
      @(posedge rst_n);
      #(offset);
      spi_cs_n = 1'b0;
      write_body(CLIP_LEVEL, 7);
      $sformat(what, "cs_n low %.1f ns after the release", offset);
      expect_clip(what, 7);
    end

    // cs_n low through the whole reset, discarded
    hold_reset(3.0);
    spi_cs_n = 1'b0;
    repeat (3) @(posedge clk);
    reset_n = 1'b1;
    repeat (5) @(posedge clk);
    write_body(CLIP_LEVEL, 7);
    expect_clip("cs_n low through the reset", 15);

    if (failures == 0) $display("spi reset bench: PASS, %0d cases", cases);
    else $display("spi reset bench: FAIL, %0d of %0d cases", failures, cases);
    if (failures != 0) $fatal(1, "spi reset bench failed");
    $finish;
  end

endmodule
