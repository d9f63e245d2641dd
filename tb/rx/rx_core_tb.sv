module rx_core_tb;

  logic             clk;
  logic             rst_n = 1'b0;
  logic [11:0][3:0] pair_bits = '0;
  logic [3:0]       lane_valid;
  logic [3:0][35:0] lane_data;
  logic [3:0]       lane_ready = '0;
  logic [3:0]       lane_open = '0;
  logic [3:0]       clip_level = '0;
  logic [3:0]       sync_loss_limit = 4'd1;
  logic             framer_locked;
  logic             event_symbol;
  logic             event_header_error;
  logic             event_crc_error;
  logic             event_framing_loss;
  logic             event_overflow;
  logic             symbol_end;
  logic [7:0]       symbol_end_number;

  rx_core dut (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  int stimulus_file;
  int record_file;
  int event_file;
  logic [10:0] control;

  assign control = {lane_valid, framer_locked, event_symbol, event_header_error, event_crc_error, event_framing_loss,
                    event_overflow, symbol_end};

  // index of the stimulus line seen at the next rising edge
  int cycle;
  int fields;
  logic [47:0] stimulus_bits;
  logic [3:0] stimulus_ready, stimulus_open, stimulus_clip, stimulus_limit;
  string stimulus_name, output_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("out=%s", output_name)) begin
      $display("usage: +stimulus=<file> +out=<prefix>");
      $fatal(1);
    end
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0) $fatal(1, "cannot open %s", stimulus_name);
    record_file = $fopen({output_name, ".records"}, "w");
    event_file = $fopen({output_name, ".events"}, "w");

    cycle = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus_file, "%h %h %h %h %h\n", stimulus_bits, stimulus_ready, stimulus_open,
                       stimulus_clip, stimulus_limit);
      if (fields != 5) break;
      cycle = cycle + 1;
      pair_bits = stimulus_bits;
      lane_ready = stimulus_ready;
      lane_open = stimulus_open;
      clip_level = stimulus_clip;
      sync_loss_limit = stimulus_limit;
    end
    $fclose(record_file);
    $fclose(event_file);
    $display("rx_core_tb: %0d cycles", cycle);
    $finish;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (lane_valid[k] && lane_ready[k]) $fwrite(record_file, "%0d %0d %09h\n", cycle, k, lane_data[k]);
    if (event_symbol) $fwrite(event_file, "%0d symbol\n", cycle);
    if (event_header_error) $fwrite(event_file, "%0d header_error\n", cycle);
    if (event_crc_error) $fwrite(event_file, "%0d crc_error\n", cycle);
    if (event_framing_loss) $fwrite(event_file, "%0d framing_loss\n", cycle);
    if (event_overflow) $fwrite(event_file, "%0d overflow\n", cycle);
    if (symbol_end) $fwrite(event_file, "%0d symbol_end %0d\n", cycle, symbol_end_number);
    if (rst_n && (^control === 1'bx))
      $error("rx_core_tb: unknown control output %b at cycle %0d", control, cycle);
  end

endmodule
