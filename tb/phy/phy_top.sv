module phy_top (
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
  output logic [11:0] tx_data
);

  logic core_clk, ctrl_clk, tx_eclk, tx_eclk90, rx_sclk, tx_sclk, rx_clk_divided;
  logic rx_gear_stop, rx_gear_reset, tx_gear_stop, tx_gear_reset;
  logic rx_rst_n, core_rst_n, tx_rst_n, ctrl_rst_n;
  logic core_pll_locked, tx_pll_locked, rx_clock_present, link_lost;

  // stand-in for the register bank, a shift register loaded over SPI
  logic [2:0]  sck_seen;
  logic [95:0] settings;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      sck_seen <= '0;
      settings <= '0;
    end else begin
      sck_seen <= {sck_seen[1:0], spi_sck};
      if (!spi_cs_n && sck_seen[1] && !sck_seen[2]) settings <= {settings[94:0], spi_mosi};
    end

  assign spi_miso = spi_cs_n ? 1'bz : settings[95];
  assign irq_n = !(link_lost || !rx_clock_present || !tx_pll_locked || !core_pll_locked);

  clock_reset clock_reset (
    .ref_clk, .reset_n,
    .core_clk, .ctrl_clk, .tx_eclk, .tx_eclk90, .rx_sclk, .tx_sclk, .rx_clk_divided,
    .soft_reset_rx(settings[0]), .soft_reset_core(settings[1]), .soft_reset_tx(settings[2]),
    .clock_loss_limit(32'd100), .clock_good_time(32'd5000), .framing_lost(1'b0),
    .rx_gear_stop, .rx_gear_reset, .tx_gear_stop, .tx_gear_reset,
    .rx_rst_n, .core_rst_n, .tx_rst_n, .tx_fifo_rst_n(), .ctrl_rst_n,
    .core_pll_locked, .tx_pll_locked, .rx_clock_present, .link_lost
  );

  logic [11:0][3:0] pair_bits;

  rx_phy rx_phy (
    .rx_clk, .rx_data, .ctrl_clk, .ctrl_rst_n,
    .delay_taps(settings[95:12]), .gear_stop(rx_gear_stop), .gear_reset(rx_gear_reset),
    .rx_clk_divided, .rx_sclk, .pair_bits
  );

  // rx words cross to the tx side through the common fifo
  logic        wr_ready, wr_open, rd_valid, rd_open;
  logic [47:0] rd_data;
  logic [4:0]  rd_level;

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(4)) loop_fifo (
    .wr_clk(rx_sclk), .wr_rst_n(rx_rst_n), .wr_valid(1'b1), .wr_data(pair_bits),
    .wr_ready, .wr_open, .wr_held(),
    .rd_clk(tx_sclk), .rd_rst_n(tx_rst_n), .rd_valid, .rd_data, .rd_ready(1'b1),
    .rd_open, .rd_level, .rd_hold(1'b0)
  );

  logic [47:0] link_word;

  always_ff @(posedge tx_sclk or negedge tx_rst_n)
    if (!tx_rst_n) link_word <= 48'hAAAA_AAAA_AAAA;
    else           link_word <= rd_valid ? rd_data : 48'hAAAA_AAAA_AAAA;

  tx_phy tx_phy (
    .tx_eclk, .tx_eclk90, .gear_stop(tx_gear_stop), .gear_reset(tx_gear_reset),
    .tx_sclk, .link_word, .tx_clk, .tx_data
  );

endmodule
