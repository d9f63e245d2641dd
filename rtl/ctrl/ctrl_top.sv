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

  input  logic             rx_sclk,
  input  logic             rx_rst_n,
  input  logic             rx_event_overflow,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [3:0]       lane_event_overflow,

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

  // overflow events
  // Each source keeps a running count that is copied to ctrl_clk over and
  // over, and the counter adds the difference between two copies. A receiver
  // event can stay high for many cycles and counts once. The counts have no
  // reset, so a source reset neither adds nor loses events.
  // verilator lint_off PROCASSINIT
  logic [3:0] rx_overflow_count = '0;
  logic [5:0] lane_overflow_count = '0;
  // verilator lint_on PROCASSINIT
  logic       rx_overflow_last;

  always_ff @(posedge rx_sclk or negedge rx_rst_n)
    if (!rx_rst_n) rx_overflow_last <= 1'b0;
    else           rx_overflow_last <= rx_event_overflow;

  always_ff @(posedge rx_sclk)
    if (rx_event_overflow && !rx_overflow_last) rx_overflow_count <= rx_overflow_count + 4'd1;

  always_ff @(posedge core_clk)
    lane_overflow_count <= lane_overflow_count + 6'($countones(lane_event_overflow));

  logic       rx_count_valid, lane_count_valid;
  logic [3:0] rx_count, rx_count_last, rx_delta;
  logic [5:0] lane_count, lane_count_last, lane_delta;
  logic       rx_count_known, lane_count_known;
  logic [6:0] event_overflows;

  // the copies run back to back, so nothing waits for src_ready
  // verilator lint_off PINCONNECTEMPTY
  handshake_sync #(.WIDTH(4)) rx_overflow_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n),
    .src_valid(1'b1), .src_data(rx_overflow_count), .src_ready(),
    .dst_clk(clk), .dst_rst_n(rst_n),
    .dst_valid(rx_count_valid), .dst_data(rx_count)
  );

  handshake_sync #(.WIDTH(6)) lane_overflow_sync (
    .src_clk(core_clk), .src_rst_n(core_rst_n),
    .src_valid(1'b1), .src_data(lane_overflow_count), .src_ready(),
    .dst_clk(clk), .dst_rst_n(rst_n),
    .dst_valid(lane_count_valid), .dst_data(lane_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // the first copy after a control reset only sets the starting point
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_count_last    <= '0;
      rx_count_known   <= 1'b0;
      lane_count_last  <= '0;
      lane_count_known <= 1'b0;
    end else begin
      if (rx_count_valid) begin
        rx_count_last  <= rx_count;
        rx_count_known <= 1'b1;
      end
      if (lane_count_valid) begin
        lane_count_last  <= lane_count;
        lane_count_known <= 1'b1;
      end
    end

  assign rx_delta        = (rx_count_valid && rx_count_known) ? rx_count - rx_count_last : 4'd0;
  assign lane_delta      = (lane_count_valid && lane_count_known) ? lane_count - lane_count_last : 6'd0;
  assign event_overflows = 7'(rx_delta) + 7'(lane_delta);

  // host side
  logic        bus_write, bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;

  spi_slave spi (
    .clk, .rst_n, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .bus_write, .bus_read, .bus_address, .bus_write_data, .bus_read_data
  );

  ctrl_regs regs (.*);

endmodule
