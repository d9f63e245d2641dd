module ctrl_top (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             spi_sck,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             spi_miso_oe,
  output logic             irq_n,

  input  logic [6:0]       status,

  input  logic             event_symbol,
  input  logic             event_header_error,
  input  logic             event_payload_crc_error,
  input  logic             event_link_loss,
  input  logic             overflow_valid,
  input  logic [15:0]      overflow_samples,

  input  logic             report_valid,
  input  logic [7:0]       report_symbol,
  input  logic [15:0]      report_cycles,
  input  logic [2:0]       report_flags,
  input  logic [7:0]       report_flagged,

  output logic [2:0]       soft_reset,
  output logic [3:0]       clip_level,
  output logic [3:0]       sync_loss_limit,
  output logic             rx_config_valid,
  input  logic             rx_config_ready,
  output logic [15:0]      clock_loss_limit,
  output logic [15:0]      clock_good_time,
  output logic [12:0][6:0] rx_delay
);

  logic        bus_write, bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;

  spi_slave spi (
    .clk, .rst_n, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .bus_write, .bus_read, .bus_address, .bus_write_data, .bus_read_data
  );

  ctrl_regs regs (.*);

endmodule
