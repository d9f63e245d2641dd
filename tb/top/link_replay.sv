`timescale 1ps / 1ps

// plays a recorded output-link word list on the tx pins, used to check the testbench itself
module link_replay (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        rx_clk,
  input  logic [11:0] rx_data,
  output logic        tx_clk,
  output logic [11:0] tx_data,

  input  logic [2:0]  bench_wait,
  output logic        bench_release
);
  localparam int BIT_PS = 1667;
  localparam int MAX_WORDS = 1 << 20;

  logic [47:0] words [MAX_WORDS];
  int count;
  string path;

  assign irq_n = 1'b1;
  assign bench_release = 1'b0;

  // register bus behind the project's own spi slave, with a plain register file
  logic ctrl_clk = 1'b0;
  always #10000 ctrl_clk = ~ctrl_clk;

  logic        bus_write, bus_read, miso, miso_oe;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [31:0] registers [64];

  spi_slave spi (
    .clk(ctrl_clk), .rst_n(reset_n),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(miso), .spi_miso_oe(miso_oe),
    .bus_write, .bus_read, .bus_address, .bus_write_data, .bus_read_data
  );
  assign spi_miso = miso_oe ? miso : 1'b0;

  always_ff @(posedge ctrl_clk) begin
    if (bus_write) registers[bus_address[7:2]] <= bus_write_data;
    bus_read_data <= bus_address == 16'h0000 ? 32'h4450_5243 : registers[bus_address[7:2]];
  end

  // the stand-in has no port to watch, so its bench log stays empty
  initial begin
    automatic string log_name;
    automatic int log_file;
    if ($value$plusargs("bench_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      $fclose(log_file);
    end
  end

  initial begin
    tx_clk = 1'b0;
    tx_data = 12'hAAA;
    if (!$value$plusargs("words=%s", path)) $fatal(1, "replay needs +words=<file>");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "replay needs +count=<words>");
    $readmemh(path, words, 0, count - 1);
    @(posedge reset_n);
    #(100 * BIT_PS);

    // clock edges sit in the middle of each bit
    fork
      forever begin
        #(BIT_PS / 2) tx_clk = ~tx_clk;
        #(BIT_PS - BIT_PS / 2);
      end
      for (int w = 0; w < count + 2048; w++) begin
        logic [47:0] word;
        word = w < count ? words[w] : w % 1024 == 0 ? 48'hF628_4D3C_A7B1 : 48'hAAAA_AAAA_AAAA;
        for (int b = 3; b >= 0; b--) begin
          for (int p = 0; p < 12; p++) tx_data[p] = word[4 * p + b];
          #(BIT_PS);
        end
      end
    join_any
  end

  logic unused;
  assign unused = ^{ref_clk, rx_clk, rx_data, bus_read, bench_wait};
endmodule
