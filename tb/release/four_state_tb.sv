`timescale 1ns / 1ps

module four_state_tb;
  localparam realtime RESET_START = 10.0;
  localparam realtime RESET_TIME = 1000.0;
  localparam realtime END_TIME = 20000.0;
  localparam realtime SPI_HALF = 50.0;
  localparam logic [31:0] ID_VALUE = 32'h4450_5243;

  logic ref_clk = 1'b0;
  logic reset_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rx_clk = 1'b0;
  logic [11:0] rx_data = 12'hAAA;
  wire spi_miso, irq_n, tx_clk;
  wire [11:0] tx_data;

  deprec_top dut (
    .ref_clk, .reset_n, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .rx_clk, .rx_data, .tx_clk, .tx_data
  );

  // pins
  always #5.0 ref_clk = !ref_clk;

  // the reset pin falls after time 0, so that every asynchronous reset sees an
  // edge, also in domains whose clock has not started yet
  initial begin
    #RESET_START reset_n = 1'b0;
    #(RESET_TIME - RESET_START) reset_n = 1'b1;
  end

  // idle input link, data midway between the forwarded clock edges
  always begin
    #(1000.0 / 600.0);
    rx_clk = !rx_clk;
    #(500.0 / 600.0);
    rx_data = ~rx_data;
    #(500.0 / 600.0);
  end

  // unknown values on the outputs after the reset pin is released
  int unknowns = 0;
  bit checking = 1'b0;

  initial #RESET_TIME checking = 1'b1;

  task automatic report(input string pin, input logic [11:0] value);
    unknowns++;
    if (unknowns <= 10) $display("FAIL %s is %b at %0t ps", pin, value, $time);
  endtask

  always @(tx_clk or checking) if (checking && $isunknown(tx_clk)) report("tx_clk", 12'(tx_clk));
  always @(tx_data or checking) if (checking && $isunknown(tx_data)) report("tx_data", tx_data);
  always @(irq_n or checking) if (checking && $isunknown(irq_n)) report("irq_n", 12'(irq_n));

  // miso may float while the host does not select the device
  always @(spi_miso or checking)
    if (checking && spi_miso !== 1'bz && $isunknown(spi_miso)) report("spi_miso", 12'(spi_miso));

  // host read of the ID register, miso must be 0 or 1 wherever the host samples it
  logic [31:0] read_data;

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] frame;
    frame = {8'h03, address, 40'd0};
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      spi_mosi = frame[63 - bit_index];
      #SPI_HALF spi_sck = 1'b1;
      if (bit_index >= 24) begin
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1) report("spi_miso sampled", 12'(spi_miso));
        data = {data[30:0], spi_miso};
      end
      #SPI_HALF spi_sck = 1'b0;
    end
    #SPI_HALF spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    #8000.0 spi_read(16'h0000, read_data);
    #(END_TIME - $realtime);
    if (read_data !== ID_VALUE) $display("FAIL ID register reads %h, expected %h", read_data, ID_VALUE);
    $display("four-state: %0d unknown events on the outputs from %0.1f to %0.1f us", unknowns,
             RESET_TIME / 1000.0, END_TIME / 1000.0);
    $finish;
  end
endmodule
