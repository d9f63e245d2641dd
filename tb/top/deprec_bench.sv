module deprec_bench (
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

  wire miso_pin;

  deprec_top dut (.*, .spi_miso(miso_pin));

  assign spi_miso = miso_pin;

  int log_file = 0;
  string log_name;

  initial
    if ($value$plusargs("bench_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      if (log_file == 0) $fatal(1, "bench: cannot write %s", log_name);
    end

  // aligned host writes
  // the testbench holds the last SCK edge of a write until bench_release,
  // which rises when the source flop of the chosen event toggles. Both
  // crossings then take the same three ctrl_clk edges as the SPI
  // synchronizer and the write decode, so the write and the event meet in one
  // ctrl_clk cycle.
  localparam logic [2:0] WAIT_SYMBOL = 3'd1, WAIT_CRC = 3'd2, WAIT_REPORT = 3'd3;

  initial bench_release = 1'b0;

  always @(bench_wait) if (bench_wait == 3'd0) bench_release = 1'b0;
  always @(dut.symbol_event_sync.src_toggle) if (bench_wait == WAIT_SYMBOL) bench_release = 1'b1;
  always @(dut.crc_event_sync.src_toggle) if (bench_wait == WAIT_CRC) bench_release = 1'b1;
  always @(dut.report_sync.request) if (bench_wait == WAIT_REPORT) bench_release = 1'b1;

  always @(posedge dut.ctrl_clk)
    if (log_file != 0 && dut.ctrl_rst_n) begin
      if (dut.ctrl.regs.write_clear && dut.ctrl.regs.event_symbol)
        $fwrite(log_file, "met clear_symbol %0d\n", $time);
      if (dut.ctrl.regs.write_irq_status && dut.ctrl.regs.bus_write_data[2]
          && dut.ctrl.regs.event_payload_crc_error)
        $fwrite(log_file, "met irq_crc %0d\n", $time);
      if (dut.ctrl.regs.write_clear && dut.ctrl.regs.report_valid)
        $fwrite(log_file, "met clear_report %0d %0d\n", $time, dut.ctrl.regs.report_symbol);
      if (dut.ctrl.regs.write_trace_index && dut.ctrl.regs.report_valid)
        $fwrite(log_file, "met index_report %0d %0d\n", $time, dut.ctrl.regs.report_symbol);
    end

  // receiver copy of the host limits
  // a header can be accepted in any rx_sclk cycle, so the copy must hold the
  // last transfer that crossed from the cycle after the crossing on, and 15
  // and 1 from an rx reset until the next transfer. A zero is compared as 1,
  // which is how both fields read it.
  // In simulation the rx reset is first asserted by the first rx_sclk edge,
  // and until then the flops hold zero where the device holds their reset
  // values from configuration, so the copy is compared only after a reset.
  logic [3:0] crossed_clip = 4'd15, crossed_limit = 4'd1;
  logic rx_reset_seen = 1'b0;
  int config_crossings = 0, config_cycles = 0, config_mismatches = 0;

  function automatic logic [3:0] at_least_one(input logic [3:0] value);
    return value == 0 ? 4'd1 : value;
  endfunction

  always @(posedge dut.rx_sclk or negedge dut.rx_rst_n)
    if (!dut.rx_rst_n) begin
      crossed_clip  <= 4'd15;
      crossed_limit <= 4'd1;
      rx_reset_seen <= 1'b1;
    end else if (rx_reset_seen) begin
      config_cycles++;
      if (at_least_one(dut.rx_clip_level) != at_least_one(crossed_clip)
          || at_least_one(dut.rx_sync_loss_limit) != at_least_one(crossed_limit)) begin
        config_mismatches++;
        if (log_file != 0 && config_mismatches <= 10)
          $fwrite(log_file, "config_mismatch %0d %0d %0d %0d %0d\n", $time, dut.rx_clip_level,
                  dut.rx_sync_loss_limit, crossed_clip, crossed_limit);
      end
      if (dut.rx_config_update) begin
        config_crossings++;
        crossed_clip  <= dut.rx_config[7:4];
        crossed_limit <= dut.rx_config[3:0];
      end
    end

  // MISO output enable
  // the pin must be high impedance while spi_cs_n is high and driven while it
  // is low, each from 75 ns after the edge of spi_cs_n. Frames that meet a
  // control reset are left out of the driven side.
  localparam longint MISO_SETTLE_PS = 75000;
  longint cs_edge_ps = 0;
  logic frame_in_reset = 1'b0;
  int miso_released_samples = 0, miso_driven_samples = 0, miso_mismatches = 0;

  always @(spi_cs_n) begin
    cs_edge_ps = $time;
    frame_in_reset = !dut.ctrl_rst_n;
  end

  always @(posedge dut.ctrl_clk) begin
    if (!dut.ctrl_rst_n) frame_in_reset = 1'b1;
    if ($time - cs_edge_ps > MISO_SETTLE_PS && !(frame_in_reset && !spi_cs_n)) begin
      if (spi_cs_n) miso_released_samples++;
      else miso_driven_samples++;
      if ((miso_pin !== 1'bz) != !spi_cs_n) begin
        miso_mismatches++;
        if (log_file != 0 && miso_mismatches <= 10)
          $fwrite(log_file, "miso_mismatch %0d %0d %0d\n", $time, spi_cs_n, miso_pin !== 1'bz);
      end
    end
  end

  // lane hold
  // the read side of a lane's packet FIFO is shown an empty FIFO until the
  // release time, so the transmitter sees that lane fall behind the others.
  // The write side fills as usual and nothing is lost.
  int hold_mask = 0;
  longint hold_until_us = 0;

  initial begin
    void'($value$plusargs("hold_lanes=%h", hold_mask));
    void'($value$plusargs("hold_until_us=%d", hold_until_us));
  end

  for (genvar k = 0; k < 4; k++) begin : hold
    initial begin
      #1;
      if (hold_mask[k] && hold_until_us > 0) begin
        force dut.lanes[k].packet_fifo.wr_seen = '0;
        #(hold_until_us * 64'd1000000 - 1);
        release dut.lanes[k].packet_fifo.wr_seen;
      end
    end
  end

  // ports in reset
  // a port must not take a transfer while the logic behind it is in reset.
  // After each release the cycles to its first transfer are logged.
  logic [3:0] rx_ports, core_ports, tx_ports, ctrl_ports;
  logic [3:0] record_reads, packet_writes, packet_reads;

  for (genvar k = 0; k < 4; k++) begin : lane_ports
    assign record_reads[k]  = dut.record_valid[k] && dut.record_ready[k];
    assign packet_writes[k] = dut.packet_valid[k] && dut.packet_ready[k];
    assign packet_reads[k]  = dut.tx_fifo_valid[k] && dut.tx_fifo_ready[k];
  end

  assign rx_ports   = {|(dut.rx_lane_valid & dut.rx_lane_ready), dut.rx_symbol_end && dut.symbol_end_sync.src_ready,
                       dut.rx_config_update, 1'b0};
  assign core_ports = {|record_reads, |packet_writes, 1'b0, 1'b0};
  assign tx_ports   = {|packet_reads, dut.tx_symbol_end_valid, dut.latency_valid && dut.latency_ready, 1'b0};
  assign ctrl_ports = {dut.report_valid, dut.rx_config_valid && dut.rx_config_ready,
                       dut.ctrl.bus_write, dut.ctrl.bus_read};

  // a port is checked from the second clock edge of each reset on. Every
  // flop starts at zero in this simulator and a reset that is low from time
  // zero has no falling edge, so the flops take their reset values only at
  // the first edge. Skipping that edge also keeps a reset that asserts in the
  // time step of an edge out of the check.
  longint since [4] = '{-2, -2, -2, -2};
  logic [3:0] seen [4];

  task automatic watch(input int domain, input logic in_reset, input logic [3:0] ports);
    if (log_file == 0) return;
    if (in_reset) begin
      if (since[domain] == -1 && ports != 0)
        $fwrite(log_file, "violation %0d %b %0d\n", domain, ports, $time);
      since[domain] = -1;
      seen[domain] = '0;
    end else begin
      if (since[domain] < 0) since[domain] = 0;
      for (int p = 0; p < 4; p++)
        if (ports[p] && !seen[domain][p])
          $fwrite(log_file, "opened %0d %0d %0d %0d\n", domain, p, since[domain], $time);
      seen[domain] = seen[domain] | ports;
      since[domain]++;
    end
  endtask

  always @(posedge dut.rx_sclk) watch(0, !dut.rx_rst_n, rx_ports);
  always @(posedge dut.core_clk) watch(1, !dut.core_rst_n, core_ports);
  always @(posedge dut.tx_sclk) watch(2, !dut.tx_rst_n, tx_ports);
  always @(posedge dut.ctrl_clk) watch(3, !dut.ctrl_rst_n, ctrl_ports);

  // planted transfer in reset, which the port check must report
  longint plant_port_ns = 0;

  initial
    if ($value$plusargs("plant_port_ns=%d", plant_port_ns)) begin
      #(plant_port_ns * 64'd1000);
      force dut.tx_symbol_end_valid = 1'b1;
      #(64'd100000);
      release dut.tx_symbol_end_valid;
    end

  // register write in the first cycle out of a control reset
  // an SPI frame cannot reach that cycle, because a frame counts only from a falling
  // spi_cs_n seen after the reset, so the bus is driven here. Each forced
  // value is held a second cycle at zero so that no flop keeps a 1 after the
  // release.
  int first_address = -1;
  int first_data = 0;
  int control_releases = 0;

  initial begin
    void'($value$plusargs("first_write_address=%h", first_address));
    void'($value$plusargs("first_write_data=%h", first_data));
  end

  always @(posedge dut.ctrl_rst_n)
    if (first_address >= 0) begin
      control_releases++;
      force dut.ctrl.bus_write = 1'b1;
      force dut.ctrl.bus_address = 16'(first_address);
      force dut.ctrl.bus_write_data = 32'(first_data);
      @(posedge dut.ctrl_clk);
      if (log_file != 0 && dut.ctrl.regs.bus_write)
        $fwrite(log_file, "first_write %0d %0d\n", control_releases, $time);
      #1;
      force dut.ctrl.bus_write = 1'b0;
      @(posedge dut.ctrl_clk);
      #1;
      release dut.ctrl.bus_write;
      release dut.ctrl.bus_address;
      release dut.ctrl.bus_write_data;
    end

  // transmitter record
  // one line per tx_sclk cycle out of reset with the inputs of tx_core in
  // that cycle and link_word of the cycle before, and one line per entry
  // taken from a lane FIFO.
  int record = 0;
  string record_name;

  initial
    if ($value$plusargs("tx_record=%s", record_name)) begin
      record = $fopen(record_name, "w");
      if (record == 0) $fatal(1, "bench: cannot write %s", record_name);
    end

  always @(posedge dut.tx_sclk)
    if (record != 0) begin
      if (!dut.tx_rst_n) $fwrite(record, "r\n");
      else begin
        $fwrite(record, "c %h %h %h %h %h %h %b %h %b %h\n", dut.tx_fifo_valid, dut.tx_fifo_open,
                dut.tx_fifo_level[0], dut.tx_fifo_level[1], dut.tx_fifo_level[2], dut.tx_fifo_level[3],
                dut.tx_symbol_end_valid, dut.tx_symbol_end_number, dut.latency_ready, dut.link_word);
        for (int l = 0; l < 4; l++) begin
          if (dut.tx_fifo_valid[l] && dut.tx_fifo_ready[l])
            $fwrite(record, "d %0d %h\n", l, dut.tx_fifo_data[l]);
          if (dut.tx.idle[l] && dut.tx.held[l] && dut.tx.slot_end[l][dut.tx.inspect[l][1:0]]
              && dut.tx.end_queue_full[l])
            $fwrite(record, "h %0d\n", l);
        end
        if (dut.latency_valid && dut.latency_ready)
          $fwrite(record, "l %h %h %h %h %0d\n", dut.latency_symbol, dut.latency_cycles, dut.latency_flags,
                  dut.latency_flagged, $time);
      end
    end

  // rx release to the first payload word
  // rx_sclk cycles from each rx release to the first payload word after it.
  // They are counted here rather than read from the framer's block count, so
  // the figure means the same before and after a change to that count.
  int release_cycles = -1;

  always @(posedge dut.rx_sclk)
    if (log_file != 0) begin
      if (!dut.rx_rst_n) release_cycles = 0;
      else if (release_cycles >= 0) begin
        release_cycles++;
        if (dut.rx.framer.word_payload) begin
          $fwrite(log_file, "payload_after_release %0d %0d\n", $time, release_cycles);
          release_cycles = -1;
        end
      end
    end

  // control releases and spi_cs_n falls, to place a host frame against a release
  always @(posedge dut.ctrl_rst_n) if (log_file != 0) $fwrite(log_file, "ctrl_release %0d\n", $time);
  always @(negedge spi_cs_n) if (log_file != 0) $fwrite(log_file, "cs_fall %0d\n", $time);

  final begin
    if (record != 0) $fclose(record);
    if (log_file != 0) begin
      $fwrite(log_file, "config_checked %0d %0d %0d\n", config_cycles, config_crossings, config_mismatches);
      $fwrite(log_file, "miso_checked %0d %0d %0d\n", miso_released_samples, miso_driven_samples,
              miso_mismatches);
      $fclose(log_file);
    end
  end

endmodule
