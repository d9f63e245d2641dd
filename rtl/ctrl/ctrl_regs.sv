module ctrl_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_write,
  input  logic             bus_read,
  input  logic [15:0]      bus_address,
  // no register is wider than 16 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      bus_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      bus_read_data,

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
  output logic [12:0][6:0] rx_delay,
  output logic             irq_n
);

  localparam logic [31:0] ID_VALUE      = 32'h4450_5243;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  logic write_control, write_clip, write_sync_loss, write_irq_status, write_irq_enable;
  logic write_clear, write_trace_index, write_clock_loss, write_clock_good;

  always_comb begin
    write_control     = bus_write && bus_address == 16'h000C;
    write_clip        = bus_write && bus_address == 16'h0010;
    write_clock_loss  = bus_write && bus_address == 16'h0014;
    write_sync_loss   = bus_write && bus_address == 16'h0018;
    write_clock_good  = bus_write && bus_address == 16'h001C;
    write_irq_status  = bus_write && bus_address == 16'h0020;
    write_irq_enable  = bus_write && bus_address == 16'h0024;
    write_clear       = bus_write && bus_address == 16'h011C && bus_write_data[0];
    write_trace_index = bus_write && bus_address == 16'h0200;
  end

  // limits and controls
  logic [3:0] clip_register, sync_loss_register, irq_status, irq_enable;
  logic       rx_reset_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      soft_reset         <= '0;
      clip_register      <= 4'd15;
      sync_loss_register <= 4'd1;
      clock_loss_limit   <= 16'd100;
      clock_good_time    <= 16'd5000;
      irq_enable         <= '0;
      rx_delay           <= '0;
    end else begin
      if (write_control)    soft_reset         <= bus_write_data[2:0];
      if (write_clip)       clip_register      <= bus_write_data[3:0];
      if (write_sync_loss)  sync_loss_register <= bus_write_data[3:0];
      if (write_clock_loss) clock_loss_limit   <= bus_write_data[15:0];
      if (write_clock_good) clock_good_time    <= bus_write_data[15:0];
      if (write_irq_enable) irq_enable         <= bus_write_data[3:0];
      for (int p = 0; p < 13; p++)
        if (bus_write && bus_address == 16'(16'h0040 + 4 * p))
          rx_delay[p] <= bus_write_data[6:0];
    end

  assign clip_level      = (clip_register == 4'd0) ? 4'd1 : clip_register;
  assign sync_loss_limit = (sync_loss_register == 4'd0) ? 4'd1 : sync_loss_register;

  // the rx copy of the limits is lost with an rx reset, so the pair is sent
  // again after every write and whenever the rx domain leaves reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_config_valid <= 1'b1;
      rx_reset_seen   <= 1'b0;
    end else begin
      rx_reset_seen <= status[4];
      if (write_clip || write_sync_loss || (rx_reset_seen && !status[4]))
        rx_config_valid <= 1'b1;
      else if (rx_config_ready)
        rx_config_valid <= 1'b0;
    end

  // interrupt, an event in the cycle of a clear keeps its bit set
  logic [3:0] irq_events;

  assign irq_events = {overflow_valid && overflow_samples != 16'd0, event_payload_crc_error,
                       event_header_error, event_link_loss};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      irq_status <= '0;
      irq_n      <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? bus_write_data[3:0] : 4'd0)) | irq_events;
      irq_n      <= (irq_status & irq_enable) == 4'd0;
    end

  // counters wrap at 2^32, and an event in the cycle of a clear is counted
  logic [31:0] symbols, header_errors, payload_crc_errors, flagged_users;
  logic [31:0] link_losses, fifo_overflows;
  logic [15:0] worst_latency;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbols            <= '0;
      header_errors      <= '0;
      payload_crc_errors <= '0;
      flagged_users      <= '0;
      link_losses        <= '0;
      fifo_overflows     <= '0;
      worst_latency      <= '0;
    end else begin
      symbols            <= (write_clear ? 32'd0 : symbols) + 32'(event_symbol);
      header_errors      <= (write_clear ? 32'd0 : header_errors) + 32'(event_header_error);
      payload_crc_errors <= (write_clear ? 32'd0 : payload_crc_errors)
                            + 32'(event_payload_crc_error);
      link_losses        <= (write_clear ? 32'd0 : link_losses) + 32'(event_link_loss);
      fifo_overflows     <= (write_clear ? 32'd0 : fifo_overflows)
                            + (overflow_valid ? 32'(overflow_samples) : 32'd0);
      flagged_users      <= (write_clear ? 32'd0 : flagged_users)
                            + (report_valid ? 32'(report_flagged) : 32'd0);
      if (report_valid && (write_clear || report_cycles > worst_latency))
        worst_latency <= report_cycles;
      else if (write_clear)
        worst_latency <= '0;
    end

  // trace, one entry per symbol report
  logic [31:0] trace_memory [64];
  logic [63:0] trace_written;
  logic [5:0]  trace_next, trace_index, trace_address;
  logic [31:0] trace_entry, trace_data;
  logic [3:0]  flagged_short;

  assign flagged_short = (report_flagged > 8'd15) ? 4'd15 : report_flagged[3:0];
  assign trace_entry   = {report_symbol, report_flags, 1'b1, flagged_short, report_cycles};

  always_ff @(posedge clk)
    if (report_valid) trace_memory[trace_next] <= trace_entry;

  always_ff @(posedge clk)
    trace_data <= trace_memory[trace_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_next    <= '0;
      trace_index   <= '0;
      trace_address <= '0;
      trace_written <= '0;
    end else begin
      if (report_valid) begin
        trace_next                <= trace_next + 6'd1;
        trace_written[trace_next] <= 1'b1;
      end
      // the index is taken against the newest entry at the time of the write,
      // so later entries do not move the one being read
      if (write_trace_index) begin
        trace_index   <= bus_write_data[5:0];
        trace_address <= trace_next - 6'd1 - bus_write_data[5:0];
      end
    end

  // read data, latched once per access so that a counter is read whole
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (bus_address)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = VERSION_VALUE;
      16'h0008: read_value = {25'd0, status};
      16'h000C: read_value = {29'd0, soft_reset};
      16'h0010: read_value = {28'd0, clip_register};
      16'h0014: read_value = {16'd0, clock_loss_limit};
      16'h0018: read_value = {28'd0, sync_loss_register};
      16'h001C: read_value = {16'd0, clock_good_time};
      16'h0020: read_value = {28'd0, irq_status};
      16'h0024: read_value = {28'd0, irq_enable};
      16'h0100: read_value = symbols;
      16'h0104: read_value = header_errors;
      16'h0108: read_value = payload_crc_errors;
      16'h010C: read_value = flagged_users;
      16'h0110: read_value = link_losses;
      16'h0114: read_value = fifo_overflows;
      16'h0118: read_value = {16'd0, worst_latency};
      16'h0200: read_value = {26'd0, trace_index};
      16'h0204: read_value = trace_written[trace_address] ? trace_data : 32'd0;
      default:
        for (int p = 0; p < 13; p++)
          if (bus_address == 16'(16'h0040 + 4 * p)) read_value = {25'd0, rx_delay[p]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bus_read_data <= '0;
    else if (bus_read) bus_read_data <= read_value;

endmodule
