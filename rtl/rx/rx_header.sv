module rx_header
  import rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              word_valid,
  input  logic [47:0]       word,
  input  logic              word_header,
  input  logic              word_header_crc,
  input  logic [3:0]        clip_level,
  input  logic              crc_good,

  output logic              accept,
  output logic              reject,
  output logic [7:0]        symbol_number,
  output logic [7:0][4:0]   user_count,

  // user tables, one read port per stream
  input  logic [7:0][3:0]   splitter_user,
  output logic [7:0][19:0]  splitter_entry,

  // user lists towards the lanes during the guard
  output logic [3:0]        list_valid,
  output logic [3:0][35:0]  list_record
);

  logic [7:0]       header_symbol;
  logic [7:0][4:0]  header_count;
  logic             count_error;

  // entry pipeline
  logic             a_valid;
  logic             a_first_pair;
  logic             a_listed_even, a_listed_odd;
  logic [23:0]      a_even, a_odd;
  logic [8:0]       a_triple_even, a_triple_odd;
  logic             b_valid;
  logic             b_first_pair;
  logic             b_listed_even, b_listed_odd;
  logic [11:0]      b_first_even, b_first_odd;
  logic [11:0]      b_end_even, b_end_odd;
  logic             b_field_error;
  logic [11:0]      previous_end;
  logic             c_valid;
  logic             c_field_error;
  logic             c_even_error, c_odd_error;
  logic             rule_error;

  // user tables
  logic [7:0][3:0]  read_user;
  logic [7:0][19:0] read_entry;
  logic [5:0]       entry_offset;
  logic [2:0]       entry_stream;
  logic [2:0]       entry_pair;
  logic             entry_word;
  logic             in_entries;
  logic [2:0]       verdict_delay;
  logic             verdict_due;
  logic [4:0]       stream_count;
  logic [3:0]       clip_level_captured;

  // guard writer
  logic             listing;
  logic [3:0]       list_lane_done;

  // one past the last subcarrier
  function automatic logic [11:0] entry_end(input logic [10:0] first, input logic [8:0] triple);
    return 12'(first) + 12'({triple, 2'b00});
  endfunction

  function automatic logic entry_fields_bad(input logic [1:0] modulation, input logic [6:0] n, input logic [3:0] reserved);
    return modulation == 2'd3 || reserved != '0 || !legal_size(n);
  endfunction

  assign entry_stream = entry_offset[5:3];
  assign entry_pair = entry_offset[2:0];
  assign entry_word = word_valid && in_entries;

  // entry word counter and the user count of the stream being received
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_entries <= 1'b0;
      entry_offset <= '0;
      stream_count <= '0;
    end else if (!word_valid) begin
      in_entries <= 1'b0;
    end else if (word_header) begin
      in_entries <= 1'b1;
      entry_offset <= '0;
      stream_count <= word[4:0];
    end else if (in_entries) begin
      entry_offset <= entry_offset + 6'd1;
      if (entry_offset == 6'd63) in_entries <= 1'b0;
      if (entry_pair == 3'd7) stream_count <= header_count[entry_stream + 3'd1];
    end

  // header word, CRC and entry capture
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) a_valid <= 1'b0;
    else a_valid <= !word_header && entry_word;

  always_ff @(posedge clk)
    if (word_header) begin
      header_symbol <= word[47:40];
      count_error <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        header_count[s] <= word[5 * s +: 5];
        if (!below(16'(word[5 * s +: 5]), 16'd17)) count_error <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    a_first_pair <= entry_pair == '0;
    a_listed_even <= {entry_pair, 1'b0} < stream_count[3:0] || stream_count[4];
    a_listed_odd <= {entry_pair, 1'b1} < stream_count[3:0] || stream_count[4];
    a_even <= word[47:24];
    a_odd <= word[23:0];
    a_triple_even <= 9'({word[34:28], 1'b0}) + 9'(word[34:28]);
    a_triple_odd <= 9'({word[10:4], 1'b0}) + 9'(word[10:4]);
  end

  // entry rules
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
    end

  always_ff @(posedge clk) begin
    b_first_pair <= a_first_pair;
    b_listed_even <= a_listed_even;
    b_listed_odd <= a_listed_odd;
    b_first_even <= 12'(a_even[21:11]);
    b_first_odd <= 12'(a_odd[21:11]);
    b_end_even <= entry_end(a_even[21:11], a_triple_even);
    b_end_odd <= entry_end(a_odd[21:11], a_triple_odd);
    b_field_error <=
      (a_listed_even ? entry_fields_bad(a_even[23:22], a_even[10:4], a_even[3:0]) : a_even != '0) ||
      (a_listed_odd ? entry_fields_bad(a_odd[23:22], a_odd[10:4], a_odd[3:0]) : a_odd != '0);

    if (b_valid) previous_end <= b_end_odd;
    c_field_error <= b_field_error;
    c_even_error <= b_listed_even && (!below(16'(b_end_even), 16'd1201) || (!b_first_pair && b_first_even < previous_end));
    c_odd_error <= b_listed_odd && (!below(16'(b_end_odd), 16'd1201) || b_first_odd < b_end_even);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rule_error <= 1'b0;
    else if (word_header) rule_error <= 1'b0;
    else if (c_valid && (c_field_error || c_even_error || c_odd_error)) rule_error <= 1'b1;

  // verdict three words into the guard, once the last entry has cleared the rule pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) verdict_delay <= '0;
    else verdict_delay <= {verdict_delay[1:0], word_header_crc};

  assign verdict_due = verdict_delay[2] && word_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accept <= 1'b0;
      reject <= 1'b0;
      symbol_number <= '0;
      user_count <= '0;
    end else begin
      accept <= 1'b0;
      reject <= 1'b0;
      if (verdict_due) begin
        if (crc_good && !count_error && !rule_error) begin
          accept <= 1'b1;
          symbol_number <= header_symbol;
          user_count <= header_count;
        end else begin
          reject <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  // the last rule result lands in the verdict cycle itself
  always_ff @(posedge clk)
    if (verdict_due && (a_valid || b_valid || c_valid))
      $error("rx_header: verdict while an entry is still in the rule pipeline");
`endif

  // user tables hold entry bits 23:4. a word carries two entries of one
  // stream, so the even entry is written a cycle later and the odd entry
  // nine cycles later, while the words of the next stream arrive, and each
  // table needs one write port only
  logic [8:0]  odd_valid;
  logic [7:0][25:0] odd_delay;
  logic [25:0] odd_entry;
  logic        even_valid;
  logic [5:0]  even_offset;
  logic [19:0] even_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      odd_valid <= '0;
      even_valid <= 1'b0;
    end else begin
      odd_valid <= {odd_valid[7:0], entry_word};
      even_valid <= entry_word;
    end

  // a plain shift register, because flip-flops are cheaper here than a
  // distributed RAM and its pointer
  always_ff @(posedge clk) begin
    odd_delay <= {odd_delay[6:0], {entry_offset, word[23:4]}};
    odd_entry <= odd_delay[7];
    even_offset <= entry_offset;
    even_entry <= word[47:28];
  end

  // the two writes of a cycle go to streams of opposite parity, so the write
  // port of each parity has one shared address and data select
  logic [1:0]       use_odd;
  logic [1:0][3:0]  table_address;
  logic [1:0][19:0] table_data;

  always_comb
    for (int p = 0; p < 2; p++) begin
      use_odd[p] = odd_valid[8] && odd_entry[23] == 1'(p);
      table_address[p] = use_odd[p] ? {odd_entry[22:20], 1'b1} : {even_offset[2:0], 1'b0};
      table_data[p] = use_odd[p] ? odd_entry[19:0] : even_entry;
    end

  for (genvar s = 0; s < 8; s++) begin : user_table
    logic [19:0] entries [16];
    logic        write;

    assign write = use_odd[s % 2] ? odd_entry[25:23] == 3'(s) : even_valid && even_offset[5:3] == 3'(s);

    always_ff @(posedge clk)
      if (write) entries[table_address[s % 2]] <= table_data[s % 2];

    assign read_entry[s] = entries[read_user[s]];
    assign splitter_entry[s] = read_entry[s];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (guard_list[s / 2].emit && guard_list[s / 2].emit_odd == 1'(s % 2) && write
          && table_address[s % 2] == read_user[s])
        $error("rx_header: stream %0d entry %0d written while the guard list reads it", s, read_user[s]);
`endif
  end

  // guard writer, symbol start then stream 2k then stream 2k+1; the table address is
  // registered, so each entry is written one cycle after its index is chosen
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) listing <= 1'b0;
    else if (accept) listing <= 1'b1;
    else if (&list_lane_done) listing <= 1'b0;

  for (genvar k = 0; k < 4; k++) begin : guard_list
    logic [4:0] even_index;
    logic [4:0] odd_index;
    logic       even_more;
    logic       odd_more;
    logic       emit;
    logic       emit_odd;
    logic [3:0] emit_index;

    assign list_lane_done[k] = !even_more && !odd_more;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        even_more <= 1'b0;
        odd_more <= 1'b0;
        emit <= 1'b0;
        list_valid[k] <= 1'b0;
      end else begin
        emit <= 1'b0;
        if (accept) begin
          even_more <= user_count[2 * k] != '0;
          odd_more <= user_count[2 * k + 1] != '0;
        end else if (listing) begin
          emit <= even_more || odd_more;
          if (even_more) even_more <= even_index + 5'd1 != user_count[2 * k];
          else if (odd_more) odd_more <= odd_index + 5'd1 != user_count[2 * k + 1];
        end
        list_valid[k] <= accept || emit;
      end

    always_ff @(posedge clk) begin
      if (accept) begin
        even_index <= '0;
        odd_index <= '0;
      end else if (listing) begin
        emit_odd <= !even_more;
        emit_index <= even_more ? even_index[3:0] : odd_index[3:0];
        if (even_more) even_index <= even_index + 5'd1;
        else if (odd_more) odd_index <= odd_index + 5'd1;
      end

      read_user[2 * k] <= listing ? even_index[3:0] : splitter_user[2 * k];
      read_user[2 * k + 1] <= listing ? odd_index[3:0] : splitter_user[2 * k + 1];

      if (accept)
        list_record[k] <= {KIND_START, 1'b0, symbol_number, user_count[2 * k], user_count[2 * k + 1],
                           clip_level_captured, 10'd0};
      else
        list_record[k] <= {KIND_ENTRY, emit_odd, emit_index, emit_odd ? read_entry[2 * k + 1] : read_entry[2 * k], 8'd0};
    end
  end

  always_ff @(posedge clk)
    if (verdict_due) clip_level_captured <= clip_level;

endmodule
