module rx_core
  import rx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0][3:0] pair_bits,

  output logic [3:0]       lane_valid,
  output logic [3:0][35:0] lane_data,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_open,

  input  logic [3:0]       clip_level,
  input  logic [3:0]       sync_loss_limit,

  output logic             framer_locked,
  output logic             event_symbol,
  output logic             event_header_error,
  output logic             event_crc_error,
  output logic             event_framing_loss,
  output logic             event_overflow,
  output logic             symbol_end,
  output logic [7:0]       symbol_end_number
);

  logic             word_valid;
  logic [47:0]      word;
  logic             word_header;
  logic             word_header_crc;
  logic             word_payload;
  logic             word_payload_last;
  logic             word_block_start;
  logic             word_block_crc;
  logic             framing_loss;
  logic             accept;
  logic             reject;
  logic [7:0]       symbol_number;
  logic [7:0][4:0]  user_count;
  logic [7:0][3:0]  table_user;
  logic [7:0][19:0] table_entry;
  logic [3:0]       list_valid;
  logic [3:0][35:0] list_record;
  logic [3:0]       split_valid;
  logic [3:0][35:0] split_record;
  logic             crc_error;
  logic             crc_good;
  logic             payload_end;
  logic [3:0]       sample_dropped;
  logic [3:0]       record_dropped;

  rx_framer framer (
    .clk,
    .rst_n,
    .pair_bits,
    .sync_loss_limit,
    .locked(framer_locked),
    .framing_loss,
    .word_valid,
    .word,
    .word_header,
    .word_header_crc,
    .word_payload,
    .word_payload_last,
    .word_block_start,
    .word_block_crc
  );

  rx_crc block_crc (
    .clk,
    .rst_n,
    .word_valid,
    .word,
    .word_header,
    .word_header_crc,
    .word_block_start,
    .word_block_crc,
    .check_good(crc_good)
  );

  rx_header header (
    .clk,
    .rst_n,
    .word_valid,
    .word,
    .word_header,
    .word_header_crc,
    .clip_level,
    .crc_good,
    .accept,
    .reject,
    .symbol_number,
    .user_count,
    .splitter_user(table_user),
    .splitter_entry(table_entry),
    .list_valid,
    .list_record
  );

  rx_splitter splitter (
    .clk,
    .rst_n,
    .word,
    .word_payload,
    .word_payload_last,
    .word_block_start,
    .word_block_crc,
    .accept,
    .framing_loss,
    .user_count,
    .crc_good,
    .table_user,
    .table_entry,
    .record_valid(split_valid),
    .record(split_record),
    .crc_error,
    .symbol_end(payload_end)
  );

  // guard lists and payload records never overlap in time
  for (genvar k = 0; k < 4; k++) begin : lane
    rx_lane_writer writer (
      .clk,
      .rst_n,
      .record_valid(list_valid[k] || split_valid[k]),
      .record(list_valid[k] ? list_record[k] : split_record[k]),
      .abort_request(framing_loss),
      .lane_valid(lane_valid[k]),
      .lane_data(lane_data[k]),
      .lane_ready(lane_ready[k]),
      .lane_open(lane_open[k]),
      .sample_dropped(sample_dropped[k]),
      .record_dropped(record_dropped[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_symbol <= 1'b0;
      event_header_error <= 1'b0;
      event_crc_error <= 1'b0;
      event_framing_loss <= 1'b0;
      event_overflow <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      event_symbol <= accept;
      event_header_error <= reject;
      event_crc_error <= crc_error;
      event_framing_loss <= framing_loss;
      event_overflow <= |sample_dropped || |record_dropped;
      symbol_end <= payload_end;
    end

  always_ff @(posedge clk)
    if (payload_end) symbol_end_number <= symbol_number;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (|(list_valid & split_valid))
      $error("rx_core: guard list and payload record in the same cycle");
`endif

endmodule
