module ctrl_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_write,
  input  logic             bus_read,
  input  logic [15:0]      bus_address,
  // no register is wider than 16 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      bus_write_data,
  // bit 0 is replaced by a constant, the register bank only runs with the core PLL locked
  input  logic [6:0]       status,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      bus_read_data,

  input  logic             event_symbol,
  input  logic             event_header_error,
  input  logic             event_payload_crc_error,
  input  logic             event_link_loss,
  input  logic [6:0]       event_overflows,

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

  // address decode
  logic       page_limits, page_counters, page_trace;
  logic [4:0] limit_word;
  logic [2:0] counter_word;

  assign page_limits   = bus_address[15:7] == 9'h000 && bus_address[1:0] == 2'd0;
  assign page_counters = bus_address[15:5] == 11'h008 && bus_address[1:0] == 2'd0;
  assign page_trace    = bus_address[15:3] == 13'h0040 && bus_address[1:0] == 2'd0;
  assign limit_word    = bus_address[6:2];
  assign counter_word  = bus_address[4:2];

  logic write_limits, write_delay;
  logic write_control, write_clip, write_sync_loss, write_irq_status, write_irq_enable;
  logic write_clear, write_trace_index, write_clock_loss, write_clock_good;

  always_comb begin
    write_limits      = bus_write && page_limits;
    write_delay       = write_limits && limit_word[4];
    write_control     = write_limits && limit_word == 5'd3;
    write_clip        = write_limits && limit_word == 5'd4;
    write_clock_loss  = write_limits && limit_word == 5'd5;
    write_sync_loss   = write_limits && limit_word == 5'd6;
    write_clock_good  = write_limits && limit_word == 5'd7;
    write_irq_status  = write_limits && limit_word == 5'd8;
    write_irq_enable  = write_limits && limit_word == 5'd9;
    write_clear       = bus_write && page_counters && counter_word == 3'd7 && bus_write_data[0];
    write_trace_index = bus_write && page_trace && !bus_address[2];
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
        if (write_delay && limit_word[3:0] == 4'(p)) rx_delay[p] <= bus_write_data[6:0];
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

  assign irq_events = {event_overflows != 7'd0, event_payload_crc_error,
                       event_header_error, event_link_loss};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      irq_status <= '0;
      irq_n      <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? bus_write_data[3:0] : 4'd0)) | irq_events;
      irq_n      <= (irq_status & irq_enable) == 4'd0;
    end

  // event counters
  // The six counters sit in distributed RAM at their address index and are
  // brought up to date one per cycle in turn, from small per-counter sums of
  // the events seen since the last visit. Entry 7 is never written and stays
  // zero, so a cleared counter is read from there until its next visit.
  localparam int COUNTERS = 6;
  localparam logic [2:0] ZERO_ENTRY = 3'd7;

  logic [31:0] counter_memory [8];
  logic [31:0] counter_value, counter_sum;
  logic [2:0]  slot, read_entry, read_counter;
  logic [7:0]  cleared;
  logic [9:0]  pending_select;
  logic        update;

  logic [3:0] pending_symbols, pending_header_errors, pending_crc_errors, pending_link_losses;
  logic [9:0] pending_flagged;
  logic [7:0] pending_overflows;

  initial
    for (int i = 0; i < 8; i++) counter_memory[i] = '0;

  // host reads take the read port for their cycle, and the turn waits
  assign update       = !bus_read && slot < 3'(COUNTERS);
  assign read_counter = bus_read ? counter_word : slot;
  assign read_entry   = cleared[read_counter] ? ZERO_ENTRY : read_counter;

  always_comb
    case (slot)
      3'd0:    pending_select = 10'(pending_symbols);
      3'd1:    pending_select = 10'(pending_header_errors);
      3'd2:    pending_select = 10'(pending_crc_errors);
      3'd3:    pending_select = pending_flagged;
      3'd4:    pending_select = 10'(pending_link_losses);
      default: pending_select = 10'(pending_overflows);
    endcase

  assign counter_value = counter_memory[read_entry];
  assign counter_sum   = counter_value + 32'(pending_select);

  always_ff @(posedge clk)
    if (update) counter_memory[slot] <= counter_sum;

  // a visited counter restarts its sum with the events of the visit cycle,
  // and so does every counter on a clear
  logic [7:0] restart, flagged_increment;

  assign restart           = (update ? 8'd1 << slot : 8'd0) | (write_clear ? 8'hFF : 8'd0);
  assign flagged_increment = report_valid ? report_flagged : 8'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot                  <= '0;
      cleared               <= '1;
      pending_symbols       <= '0;
      pending_header_errors <= '0;
      pending_crc_errors    <= '0;
      pending_flagged       <= '0;
      pending_link_losses   <= '0;
      pending_overflows     <= '0;
    end else begin
      if (!bus_read) slot <= slot + 3'd1;
      cleared <= write_clear ? '1 : cleared & ~restart;

      pending_symbols       <= (restart[0] ? 4'd0 : pending_symbols) + 4'(event_symbol);
      pending_header_errors <= (restart[1] ? 4'd0 : pending_header_errors) + 4'(event_header_error);
      pending_crc_errors    <= (restart[2] ? 4'd0 : pending_crc_errors) + 4'(event_payload_crc_error);
      pending_flagged       <= (restart[3] ? 10'd0 : pending_flagged) + 10'(flagged_increment);
      pending_link_losses   <= (restart[4] ? 4'd0 : pending_link_losses) + 4'(event_link_loss);
      pending_overflows     <= (restart[5] ? 8'd0 : pending_overflows) + 8'(event_overflows);
    end

`ifndef SYNTHESIS
  // a visit comes at least every ninth cycle, and no sum may wrap before it
  always_ff @(posedge clk)
    if ((&pending_symbols && event_symbol) || (&pending_header_errors && event_header_error)
        || (&pending_crc_errors && event_payload_crc_error) || (&pending_link_losses && event_link_loss)
        || 11'(pending_flagged) + 11'(flagged_increment) > 11'd1023
        || 9'(pending_overflows) + 9'(event_overflows) > 9'd255)
      $error("ctrl_regs: a pending event sum wrapped");
`endif

  // worst latency, taken from complete symbols only
  logic [15:0] worst_latency;
  logic        report_complete;

  assign report_complete = report_valid && !report_flags[2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      worst_latency <= '0;
    else if (report_complete && (write_clear || report_cycles > worst_latency))
      worst_latency <= report_cycles;
    else if (write_clear)
      worst_latency <= '0;

  // trace, one entry per symbol report
  // Entries are written in order, so an entry has been written since the
  // reset when the pointer has wrapped or has passed it.
  logic [31:0] trace_memory [64];
  logic [5:0]  trace_next, trace_index, trace_address;
  logic        trace_wrapped, trace_written;
  logic [31:0] trace_entry, trace_data;
  logic [3:0]  flagged_short;

  assign flagged_short = (report_flagged > 8'd15) ? 4'd15 : report_flagged[3:0];
  assign trace_entry   = {report_symbol, report_flags, 1'b1, flagged_short, report_cycles};
  assign trace_written = trace_wrapped || trace_address < trace_next;

  always_ff @(posedge clk)
    if (report_valid) trace_memory[trace_next] <= trace_entry;

  always_ff @(posedge clk)
    trace_data <= trace_memory[trace_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_next    <= '0;
      trace_wrapped <= 1'b0;
      trace_index   <= '0;
      trace_address <= '0;
    end else begin
      if (report_valid) begin
        trace_next <= trace_next + 6'd1;
        if (&trace_next) trace_wrapped <= 1'b1;
      end
      // the index is taken against the newest entry at the time of the write,
      // so later entries do not move the one being read
      if (write_trace_index) begin
        trace_index   <= bus_write_data[5:0];
        trace_address <= trace_next - 6'd1 - bus_write_data[5:0];
      end
    end

  // read data, latched once per access so that a counter is read whole
  logic [31:0] limit_value, counter_read, trace_read, read_value;

  always_comb begin
    limit_value = '0;
    if (limit_word[4])
      for (int p = 0; p < 13; p++)
        if (limit_word[3:0] == 4'(p)) limit_value = {25'd0, rx_delay[p]};
    case (limit_word)
      5'd0: limit_value = ID_VALUE;
      5'd1: limit_value = VERSION_VALUE;
      5'd2: limit_value = {25'd0, status[6:1], 1'b1};
      5'd3: limit_value = {29'd0, soft_reset};
      5'd4: limit_value = {28'd0, clip_register};
      5'd5: limit_value = {16'd0, clock_loss_limit};
      5'd6: limit_value = {28'd0, sync_loss_register};
      5'd7: limit_value = {16'd0, clock_good_time};
      5'd8: limit_value = {28'd0, irq_status};
      5'd9: limit_value = {28'd0, irq_enable};
      default: ;
    endcase
  end

  assign counter_read = (counter_word == 3'd6) ? {16'd0, worst_latency}
                      : (counter_word == 3'd7) ? 32'd0 : counter_value;
  assign trace_read   = bus_address[2] ? (trace_written ? trace_data : 32'd0) : {26'd0, trace_index};

  always_comb begin
    read_value = '0;
    if (page_limits)   read_value = limit_value;
    if (page_counters) read_value = counter_read;
    if (page_trace)    read_value = trace_read;
  end

  always_ff @(posedge clk)
    if (bus_read) bus_read_data <= read_value;

endmodule
