module rx_splitter
  import rx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [47:0]      word,
  input  logic             word_payload,
  input  logic             word_payload_last,
  input  logic             word_block_start,
  input  logic             word_block_crc,
  input  logic             accept,
  input  logic             framing_loss,
  input  logic [7:0][4:0]  user_count,
  input  logic             crc_good,

  output logic [7:0][3:0]  table_user,
  input  logic [7:0][19:0] table_entry,

  output logic [3:0]       record_valid,
  output logic [3:0][35:0] record,
  output logic             crc_error,
  output logic             symbol_end
);

  // the samples trail the CRC engine by DELAY + 1 words, so each block verdict is
  // known before any lane can need it for its end markers
  localparam int DELAY = 5;

  logic             active;
  logic             in_payload;
  logic [7:0]       block_word;
  logic [7:0]       block_word_next;
  logic             verdict_bad;

  logic [DELAY-1:0]       delay_payload;
  logic [DELAY-1:0]       delay_data;
  logic [DELAY-1:0][7:0]  delay_block_word;
  logic [DELAY-1:0][47:0] delay_word;

  // extraction stage
  logic             e_payload;
  logic [7:0]       e_block_word;
  logic [47:0]      e_word;
  logic             e_data;
  logic [15:0]      stash;
  logic [2:0]       stream_index;

  // split stage
  logic             s_block_crc;
  logic [3:0]       s_lane_done;
  logic [7:0]       has_sample;
  logic [31:0]      sample_first;
  logic [31:0]      sample_second;
  logic [2:0]       first_stream;
  logic [7:0]       allocated;
  logic [7:0]       last_sample;
  logic [7:0]       marker_pop;
  logic [7:0]       marker_waiting;
  logic [7:0][4:0]  marker_head;

  logic [3:0]       marker_even;
  logic [3:0]       marker_odd;

  assign in_payload = active && word_payload;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      symbol_end <= 1'b0;
      if (accept) active <= 1'b1;
      else if (framing_loss || (in_payload && word_payload_last)) active <= 1'b0;
      if (in_payload && word_payload_last) symbol_end <= 1'b1;
    end

  // block word of the current word, taken into the delay line
  assign block_word = word_block_start ? '0 : block_word_next;

  always_ff @(posedge clk) begin
    block_word_next <= block_word + 8'd1;
    delay_block_word <= {delay_block_word[DELAY-2:0], block_word};
    delay_word <= {delay_word[DELAY-2:0], word};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_payload <= '0;
      delay_data <= '0;
    end else begin
      delay_payload <= {delay_payload[DELAY-2:0], in_payload};
      delay_data <= {delay_data[DELAY-2:0], in_payload && !word_block_crc};
      if (framing_loss) begin
        delay_payload <= '0;
        delay_data <= '0;
      end
    end

  assign e_payload = delay_payload[DELAY-1];
  assign e_block_word = delay_block_word[DELAY-1];
  assign e_word = delay_word[DELAY-1];
  assign e_data = delay_data[DELAY-1];

  // three samples in two words
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s_block_crc <= 1'b0;
      s_lane_done <= '0;
    end else begin
      s_block_crc <= e_payload && e_block_word == 8'(BLOCK_CRC_OFFSET);

      // last sample of lane k leaves at block word 124 + k, lane 3 one later through its skid
      for (int k = 0; k < 4; k++)
        s_lane_done[k] <= e_payload && e_block_word == 8'(124 + k + (k == 3 ? 1 : 0));
    end

  always_ff @(posedge clk) begin
    if (e_data) begin
      if (!e_block_word[0]) stash <= e_word[15:0];
      stream_index <= stream_index + (e_block_word[0] ? 3'd2 : 3'd1);
    end
    if (accept) stream_index <= '0;
  end

  // a word completes at most two samples, the first for stream_index and the
  // second for the stream after it. only odd words complete a second sample,
  // so it is held through the even word behind them, which is when a lane
  // that got both samples sends the second one
  always_ff @(posedge clk) begin
    sample_first <= e_block_word[0] ? {stash, e_word[47:32]} : e_word[47:16];
    if (e_block_word[0]) sample_second <= e_word[31:0];
    first_stream <= stream_index;
  end

  // the block verdict arrives before the split stage reaches the CRC word and holds until the next one
  assign verdict_bad = !crc_good;
  assign crc_error = s_block_crc && verdict_bad;

  for (genvar s = 0; s < 8; s++) begin : stream
    logic [4:0]  user;
    logic [10:0] subcarrier;
    logic [17:0] entry;
    logic [3:0]  twelfth;
    logic [6:0]  dozen;
    logic [1:0]  changed;
    logic        reached;
    logic        owned;
    logic        at_last;
    logic        touched;
    logic        corrupt;
    logic [1:0]  pending_count;
    logic [4:0]  pending [2];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) has_sample[s] <= 1'b0;
      else has_sample[s] <= e_data && (stream_index == 3'(s) || (e_block_word[0] && stream_index + 3'd1 == 3'(s)));

    // allocation flags are registered; a stream's samples are at least five words apart,
    // which covers the table read and the flag updates after each user change
    assign allocated[s] = has_sample[s] && owned;
    assign last_sample[s] = allocated[s] && at_last;
    assign table_user[s] = user[3:0];
    assign marker_waiting[s] = pending_count != '0;
    assign marker_head[s] = pending[0];

    // the counters are cleared by the accepted header through their
    // synchronous reset and need no asynchronous one, because no sample
    // reaches a stream before the first header is accepted
    always_ff @(posedge clk)
      if (accept) begin
        user <= '0;
        subcarrier <= '0;
      end else begin
        if (has_sample[s]) subcarrier <= subcarrier + 11'd1;
        if (last_sample[s]) user <= user + 5'd1;
      end

    // samples of the current user in dozens and twelfths, the dozen counted
    // from one so that the last sample is found by an equality with n
    always_ff @(posedge clk)
      if (accept || last_sample[s]) begin
        twelfth <= '0;
        dozen <= 7'd1;
      end else if (allocated[s]) begin
        twelfth <= twelfth == 4'd11 ? 4'd0 : twelfth + 4'd1;
        if (twelfth == 4'd11) dozen <= dozen + 7'd1;
      end

    always_ff @(posedge clk) begin
      entry <= table_entry[s][17:0];
      if (last_sample[s]) pending[pending_count[0]] <= {corrupt, user[3:0]};
      if (marker_pop[s]) pending[0] <= pending[1];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        changed <= '0;
        owned <= 1'b0;
        reached <= 1'b0;
        at_last <= 1'b0;
        touched <= 1'b0;
        corrupt <= 1'b0;
        pending_count <= '0;
      end else begin
        // the user's first subcarrier is caught by an equality and held. the
        // table read is two registers behind the user, and the guard writer
        // takes the read port until shortly before the payload, so the flag
        // is held clear over both. users never overlap and the user index
        // never passes the user count, which the header rules guarantee
        changed <= {changed[0], last_sample[s] || accept};
        reached <= delay_payload[3] && !last_sample[s] && !accept && changed == '0
                   && (reached || subcarrier == entry[17:7]);
        owned <= user != user_count[s] && reached;
        at_last <= twelfth == 4'd11 && dozen == entry[6:0];

        if (last_sample[s]) begin
          pending_count <= pending_count + 2'd1;
          corrupt <= 1'b0;
          touched <= 1'b0;
        end else if (allocated[s]) begin
          touched <= 1'b1;
        end

        if (s_block_crc) begin
          corrupt <= corrupt || (touched && verdict_bad);
          touched <= 1'b0;
        end

        if (marker_pop[s]) pending_count <= pending_count - 2'd1;

        if (accept) begin
          touched <= 1'b0;
          corrupt <= 1'b0;
          pending_count <= '0;
        end
      end

`ifndef SYNTHESIS
    int settle;

    // the flags settle four cycles after a user change
    always_ff @(posedge clk) begin
      if (last_sample[s]) settle <= 4;
      else if (settle != 0) settle <= settle - 1;
      if (has_sample[s] && settle != 0)
        $error("rx_splitter: stream %0d sample before its user table settled", s);
    end

    // the held flags and the dozen count against a full compare
    logic [10:0] check_past;
    logic        check_reached;
    logic        check_owned;
    logic        check_at_last;

    always_ff @(posedge clk) begin
      check_past <= entry[17:7] + 11'({entry[6:0], 3'b000}) + 11'({entry[6:0], 2'b00});
      check_reached <= subcarrier >= entry[17:7];
      check_owned <= user < user_count[s] && check_reached;
      check_at_last <= subcarrier + 11'd1 == check_past;
      if (has_sample[s] && (owned !== check_owned || (owned && at_last !== check_at_last)))
        $error("rx_splitter: stream %0d user flags differ from the full compare", s);
    end
`endif
  end

  for (genvar k = 0; k < 4; k++) begin : lane
    logic        skid_valid;
    logic        marker_enable;
    logic        take_first;
    logic [31:0] sample;
    logic        sample_out;
    logic [9:0]  record_high;
    logic [25:0] record_low;

    // the first sample is this lane's when its stream is allocated, and when
    // both streams have one it belongs to stream 2k. the second goes out a
    // cycle later, when the first sample belongs to another lane
    assign take_first = first_stream[2:1] == 2'(k) && allocated[{2'(k), first_stream[0]}];
    assign sample = take_first ? sample_first : sample_second;

    // markers go in the gap after the lane's last sample of the block; the gap is at
    // least four words long for every lane, and the check below holds samples out of it
    assign marker_even[k] = marker_enable && !skid_valid && marker_waiting[2 * k];
    assign marker_odd[k] = marker_enable && !skid_valid && !marker_waiting[2 * k] && marker_waiting[2 * k + 1];
    assign marker_pop[2 * k] = marker_even[k];
    assign marker_pop[2 * k + 1] = marker_odd[k];

    assign sample_out = skid_valid || allocated[2 * k] || allocated[2 * k + 1];
    assign record[k] = {record_high, record_low};

    // the zero field of an end marker comes from the register's synchronous
    // reset, so the low record bits have no asynchronous one
    always_ff @(posedge clk)
      if (!sample_out) record_low <= '0;
      else record_low <= sample[25:0];

    always_ff @(posedge clk)
      if (skid_valid)
        record_high <= {KIND_SAMPLE, 1'b1, sample[31:26]};
      else if (allocated[2 * k])
        record_high <= {KIND_SAMPLE, 1'b0, sample[31:26]};
      else if (allocated[2 * k + 1])
        record_high <= {KIND_SAMPLE, 1'b1, sample[31:26]};
      else if (marker_even[k])
        record_high <= {KIND_END, 1'b0, marker_head[2 * k][3:0], 1'b0, marker_head[2 * k][4] || verdict_bad};
      else
        record_high <= {KIND_END, 1'b1, marker_head[2 * k + 1][3:0], 1'b0, marker_head[2 * k + 1][4] || verdict_bad};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        skid_valid <= 1'b0;
        marker_enable <= 1'b0;
        record_valid[k] <= 1'b0;
      end else begin
        record_valid[k] <= sample_out || marker_even[k] || marker_odd[k];
        skid_valid <= allocated[2 * k] && allocated[2 * k + 1];

        if (s_lane_done[k]) marker_enable <= 1'b1;
        else if (!marker_waiting[2 * k] && !marker_waiting[2 * k + 1]) marker_enable <= 1'b0;
        if (accept || framing_loss) marker_enable <= 1'b0;
      end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (marker_enable && (marker_waiting[2 * k] || marker_waiting[2 * k + 1])
          && (allocated[2 * k] || allocated[2 * k + 1] || skid_valid))
        $error("rx_splitter: lane %0d sample collides with pending end markers", k);
`endif
  end

endmodule
