module deprec_top (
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

  localparam int LANES = 4;
  localparam int FIFO_DEPTH_LOG2 = 9;

  // clocks and resets
  logic core_clk, ctrl_clk, rx_sclk, tx_sclk, tx_eclk, tx_eclk90, rx_clk_divided;
  logic rx_rst_n, core_rst_n, tx_rst_n, ctrl_rst_n;
  logic [3:0] tx_fifo_rst_n;
  logic rx_gear_stop, rx_gear_reset, tx_gear_stop, tx_gear_reset;
  logic core_pll_locked, tx_pll_locked, rx_clock_present;
  logic [2:0] soft_reset;
  logic [15:0] clock_loss_limit, clock_good_time;
  logic rx_event_framing_loss;

  clock_reset clocks (
    .ref_clk, .reset_n,
    .core_clk, .ctrl_clk, .tx_eclk, .tx_eclk90,
    .rx_sclk, .tx_sclk, .rx_clk_divided,
    .soft_reset_rx(soft_reset[0]), .soft_reset_core(soft_reset[1]), .soft_reset_tx(soft_reset[2]),
    .clock_loss_limit({16'd0, clock_loss_limit}),
    .clock_good_time({16'd0, clock_good_time}),
    .framing_lost(rx_event_framing_loss),
    .rx_gear_stop, .rx_gear_reset, .tx_gear_stop, .tx_gear_reset,
    .rx_rst_n, .core_rst_n, .tx_rst_n, .tx_fifo_rst_n, .ctrl_rst_n,
    .core_pll_locked, .tx_pll_locked, .rx_clock_present, .link_lost()
  );

  // input link
  // the forwarded clock runs on its dedicated route, which has no delay cell,
  // so the clock's own tap register has no effect
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0][6:0] rx_delay;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0][3:0] pair_bits;

  rx_phy rx_phy (
    .rx_clk, .rx_data,
    .ctrl_clk, .ctrl_rst_n,
    .delay_taps(rx_delay[11:0]),
    .gear_stop(rx_gear_stop), .gear_reset(rx_gear_reset),
    .rx_clk_divided, .rx_sclk, .pair_bits
  );

  // rx limits, captured per header in rx_sclk
  logic [3:0] clip_level, sync_loss_limit;
  logic rx_config_valid, rx_config_ready;
  logic rx_config_update;
  logic [7:0] rx_config;

  handshake_sync #(.WIDTH(8)) rx_config_sync (
    .src_clk(ctrl_clk), .src_rst_n(ctrl_rst_n),
    .src_valid(rx_config_valid), .src_data({clip_level, sync_loss_limit}), .src_ready(rx_config_ready),
    .dst_clk(rx_sclk), .dst_rst_n(rx_rst_n),
    .dst_valid(rx_config_update), .dst_data(rx_config)
  );

  logic [3:0] rx_clip_level, rx_sync_loss_limit;

  always_ff @(posedge rx_sclk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_clip_level      <= 4'd15;
      rx_sync_loss_limit <= 4'd1;
    end else if (rx_config_update) begin
      rx_clip_level      <= rx_config[7:4];
      rx_sync_loss_limit <= rx_config[3:0];
    end

  logic [LANES-1:0]       rx_lane_valid, rx_lane_ready, rx_lane_open;
  logic [LANES-1:0][35:0] rx_lane_data;
  logic rx_framer_locked;
  logic rx_event_symbol, rx_event_header_error, rx_event_crc_error, rx_event_overflow;
  logic rx_symbol_end;
  logic [7:0] rx_symbol_end_number;

  rx_core rx (
    .clk(rx_sclk), .rst_n(rx_rst_n), .pair_bits,
    .lane_valid(rx_lane_valid), .lane_data(rx_lane_data),
    .lane_ready(rx_lane_ready), .lane_open(rx_lane_open),
    .clip_level(rx_clip_level), .sync_loss_limit(rx_sync_loss_limit),
    .framer_locked(rx_framer_locked),
    .event_symbol(rx_event_symbol), .event_header_error(rx_event_header_error),
    .event_crc_error(rx_event_crc_error), .event_framing_loss(rx_event_framing_loss),
    .event_overflow(rx_event_overflow),
    .symbol_end(rx_symbol_end), .symbol_end_number(rx_symbol_end_number)
  );

  // lanes
  logic [LANES-1:0]       record_valid, record_ready, record_open;
  logic [LANES-1:0][35:0] record_data;
  logic [LANES-1:0]       packet_valid, packet_ready, packet_open, packet_held;
  logic [LANES-1:0][49:0] packet_data;
  logic [LANES-1:0]       lane_event_overflow;
  logic [LANES-1:0]       tx_fifo_valid, tx_fifo_ready, tx_fifo_open, tx_fifo_hold;
  logic [LANES-1:0][49:0] tx_fifo_data;
  logic [LANES-1:0][FIFO_DEPTH_LOG2:0] tx_fifo_level;

  lane_divider_pkg::divide_request_t [LANES-1:0] divide_request;
  lane_divider_pkg::divide_reply_t   [LANES-1:0] divide_reply;

  for (genvar k = 0; k < LANES; k++) begin : lanes
    async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) record_fifo (
      .wr_clk(rx_sclk), .wr_rst_n(rx_rst_n),
      .wr_valid(rx_lane_valid[k]), .wr_data(rx_lane_data[k]),
      .wr_ready(rx_lane_ready[k]), .wr_open(rx_lane_open[k]), .wr_held(),
      .rd_clk(core_clk), .rd_rst_n(core_rst_n),
      .rd_valid(record_valid[k]), .rd_data(record_data[k]),
      .rd_ready(record_ready[k]), .rd_open(record_open[k]),
      .rd_level(), .rd_hold(1'b0)
    );

    lane #(.SHARED_DIVIDER(1'b1)) lane (
      .clk(core_clk), .rst_n(core_rst_n), .lane_index(2'(k)),
      .record_valid(record_valid[k]), .record_data(record_data[k]),
      .record_ready(record_ready[k]), .record_open(record_open[k]),
      .packet_valid(packet_valid[k]), .packet_data(packet_data[k]),
      .packet_ready(packet_ready[k]), .packet_open(packet_open[k]), .packet_held(packet_held[k]),
      .event_flagged_user(), .event_overflow(lane_event_overflow[k]),
      .divide_request(divide_request[k]), .divide_reply(divide_reply[k])
    );

    async_fifo #(.WIDTH(50), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) packet_fifo (
      .wr_clk(core_clk), .wr_rst_n(core_rst_n),
      .wr_valid(packet_valid[k]), .wr_data(packet_data[k]),
      .wr_ready(packet_ready[k]), .wr_open(packet_open[k]), .wr_held(packet_held[k]),
      .rd_clk(tx_sclk), .rd_rst_n(tx_fifo_rst_n[k]),
      .rd_valid(tx_fifo_valid[k]), .rd_data(tx_fifo_data[k]),
      .rd_ready(tx_fifo_ready[k]), .rd_open(tx_fifo_open[k]),
      .rd_level(tx_fifo_level[k]), .rd_hold(tx_fifo_hold[k])
    );
  end

  // one divider for lanes 0 and 1 and one for lanes 2 and 3
  for (genvar k = 0; k < LANES; k += 2) begin : dividers
    lane_divider #(.PORTS(2)) divider (
      .clk(core_clk), .rst_n(core_rst_n),
      .request(divide_request[k +: 2]), .reply(divide_reply[k +: 2])
    );
  end

  // output link
  logic       tx_symbol_end_valid;
  logic [7:0] tx_symbol_end_number;

  handshake_sync #(.WIDTH(8)) symbol_end_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n),
    .src_valid(rx_symbol_end), .src_data(rx_symbol_end_number), .src_ready(),
    .dst_clk(tx_sclk), .dst_rst_n(tx_rst_n),
    .dst_valid(tx_symbol_end_valid), .dst_data(tx_symbol_end_number)
  );

  logic        latency_valid, latency_ready;
  logic [7:0]  latency_symbol, latency_flagged;
  logic [15:0] latency_cycles;
  logic [2:0]  latency_flags;
  logic [47:0] link_word;

  tx_core tx (
    .clk(tx_sclk), .rst_n(tx_rst_n),
    .fifo_valid(tx_fifo_valid), .fifo_data(tx_fifo_data), .fifo_ready(tx_fifo_ready),
    .fifo_open(tx_fifo_open), .fifo_level(tx_fifo_level), .fifo_hold(tx_fifo_hold),
    .symbol_end_valid(tx_symbol_end_valid), .symbol_end_number(tx_symbol_end_number),
    .latency_valid, .latency_ready, .latency_symbol, .latency_cycles,
    .latency_flags, .latency_flagged,
    .link_word
  );

  tx_phy tx_phy (
    .tx_eclk, .tx_eclk90,
    .gear_stop(tx_gear_stop), .gear_reset(tx_gear_reset),
    .tx_sclk, .link_word,
    .tx_clk, .tx_data
  );

  // host side
  logic        report_valid;
  logic [34:0] report;

  handshake_sync #(.WIDTH(35)) report_sync (
    .src_clk(tx_sclk), .src_rst_n(tx_rst_n),
    .src_valid(latency_valid),
    .src_data({latency_symbol, latency_cycles, latency_flags, latency_flagged}),
    .src_ready(latency_ready),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n),
    .dst_valid(report_valid), .dst_data(report)
  );

  logic ctrl_event_symbol, ctrl_event_header_error, ctrl_event_crc_error, ctrl_event_framing_loss;

  pulse_sync symbol_event_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n), .src_pulse(rx_event_symbol),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_pulse(ctrl_event_symbol));
  pulse_sync header_event_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n), .src_pulse(rx_event_header_error),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_pulse(ctrl_event_header_error));
  pulse_sync crc_event_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n), .src_pulse(rx_event_crc_error),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_pulse(ctrl_event_crc_error));
  pulse_sync framing_event_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n), .src_pulse(rx_event_framing_loss),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_pulse(ctrl_event_framing_loss));

  // a framing loss also raises link_lost, so only the clock's own loss is
  // taken from clock_reset to count each loss once
  logic clock_present_seen;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) clock_present_seen <= 1'b0;
    else             clock_present_seen <= rx_clock_present;

  logic [6:0] status;
  logic rx_locked_ctrl, rx_reset_ctrl, core_reset_ctrl, tx_reset_ctrl;

  sync_bit locked_sync (.clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(rx_framer_locked), .q(rx_locked_ctrl));
  sync_bit rx_reset_state (.clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(!rx_rst_n), .q(rx_reset_ctrl));
  sync_bit core_reset_state (.clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(!core_rst_n), .q(core_reset_ctrl));
  sync_bit tx_reset_state (.clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(!tx_rst_n), .q(tx_reset_ctrl));

  assign status = {tx_reset_ctrl, core_reset_ctrl, rx_reset_ctrl, rx_locked_ctrl,
                   rx_clock_present, tx_pll_locked, core_pll_locked};

  logic spi_miso_data, spi_miso_oe;

  ctrl_top ctrl (
    .clk(ctrl_clk), .rst_n(ctrl_rst_n),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_data), .spi_miso_oe, .irq_n,
    .status,
    .event_symbol(ctrl_event_symbol),
    .event_header_error(ctrl_event_header_error),
    .event_payload_crc_error(ctrl_event_crc_error),
    .event_link_loss(ctrl_event_framing_loss || (clock_present_seen && !rx_clock_present)),
    .rx_sclk, .rx_rst_n, .rx_event_overflow,
    .core_clk, .core_rst_n, .lane_event_overflow,
    .report_valid,
    .report_symbol(report[34:27]), .report_cycles(report[26:11]),
    .report_flags(report[10:8]), .report_flagged(report[7:0]),
    .soft_reset, .clip_level, .sync_loss_limit,
    .rx_config_valid, .rx_config_ready,
    .clock_loss_limit, .clock_good_time, .rx_delay
  );

  assign spi_miso = spi_miso_oe ? spi_miso_data : 1'bz;

endmodule
