module rx_framer
  import rx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0][3:0] pair_bits,
  input  logic [3:0]       sync_loss_limit,
  output logic             locked,
  output logic             framing_loss,

  // deskewed word and the role of its frame position
  output logic             word_valid,
  output logic [47:0]      word,
  output logic             word_header,
  output logic             word_header_crc,
  output logic             word_payload,
  output logic             word_payload_last,
  output logic             word_block_start,
  output logic             word_block_crc
);

  logic [11:0]      seen;
  logic [11:0][1:0] age;
  logic [11:0]      recent;
  logic [11:0][3:0] nibble;
  logic [2:0]       read_address;
  logic             reading;
  logic             all_seen;
  logic             lock;
  logic [12:0]      position;
  logic [7:0]       block_offset;
  logic             sync_miss;
  logic [3:0]       miss_count;
  logic             last_miss_allowed;
  logic             lose;
  logic [3:0]       expected_nibble;
  logic [11:0]      pair_match;
  logic             word_miss;
  logic [1:0]       check_word;
  logic [1:0]       first_word;
  logic [1:0]       decide;

  for (genvar p = 0; p < 12; p++) begin : pair
    rx_align align (
      .clk,
      .rst_n,
      .bits(pair_bits[p]),
      .hunt(!locked),
      .seen(seen[p]),
      .read_address,
      .nibble(nibble[p])
    );

    // pattern seen in this cycle or one of the two before; the lock decision is
    // two registers later, so a pair may lead the read pointer by up to five nibbles
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        age[p] <= '0;
        recent[p] <= 1'b0;
      end else begin
        if (seen[p]) age[p] <= 2'd2;
        else if (age[p] != '0) age[p] <= age[p] - 2'd1;
        recent[p] <= seen[p] || age[p] != '0;
      end
  end

  assign all_seen = &recent;

  // every sync word repeats one nibble on all pairs
  always_comb
    case (position[1:0])
      2'd0: expected_nibble = SYNC_WORD_0[3:0];
      2'd1: expected_nibble = SYNC_WORD_1[3:0];
      2'd2: expected_nibble = SYNC_WORD_2[3:0];
      default: expected_nibble = SYNC_WORD_3[3:0];
    endcase


  // sync block check, two words behind the position
  always_ff @(posedge clk) begin
    word <= nibble;
    for (int p = 0; p < 12; p++) pair_match[p] <= word[4 * p +: 4] == expected_nibble;
    word_miss <= !(&pair_match);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      locked <= 1'b0;
      lock <= 1'b0;
      reading <= 1'b0;
      read_address <= '0;
      word_valid <= 1'b0;
      position <= '0;
      block_offset <= '0;
      word_header <= 1'b0;
      word_header_crc <= 1'b0;
      word_payload <= 1'b0;
      word_payload_last <= 1'b0;
      word_block_start <= 1'b0;
      word_block_crc <= 1'b0;
      sync_miss <= 1'b0;
      miss_count <= '0;
      framing_loss <= 1'b0;
      last_miss_allowed <= 1'b0;
      lose <= 1'b0;
      check_word <= '0;
      first_word <= '0;
      decide <= '0;
    end else begin
      framing_loss <= 1'b0;
      read_address <= read_address + 3'd1;
      lock <= !locked && all_seen;

      // a further miss is tolerated below the limit; a limit of 0 acts as 1
      last_miss_allowed <= miss_count + 4'd1 < sync_loss_limit;
      lose <= 1'b0;
      check_word <= {check_word[0], reading && below(16'(position), 16'd4)};
      first_word <= {first_word[0], reading && position == 13'd0};
      decide <= {decide[0], reading && position == 13'd3};

      // roles of the next word, decoded from the current position
      word_header <= 1'b0;
      word_header_crc <= reading && position == 13'(HEADER_CRC_WORD - 1);
      word_payload <= reading && !below(16'(position), 16'(PAYLOAD_START - 1)) && below(16'(position), 16'(PAYLOAD_LAST));
      word_payload_last <= reading && position == 13'(PAYLOAD_LAST - 1);
      word_block_start <= reading && (position == 13'(PAYLOAD_START - 1)
                          || (word_payload && position != 13'(PAYLOAD_LAST) && block_offset == 8'(BLOCK_CRC_OFFSET)));
      word_block_crc <= word_payload && block_offset == 8'(BLOCK_CRC_OFFSET - 1);
      // the count restarts at every header, so the first payload word never
      // sees a count left over from the reset or the previous frame
      if (word_block_start) block_offset <= 8'd1;
      else if (word_header) block_offset <= '0;
      else block_offset <= block_offset + 8'd1;

      if (!locked) begin
        word_valid <= 1'b0;
        reading <= 1'b0;
        if (lock) begin
          locked <= 1'b1;
          read_address <= '0;
          miss_count <= '0;
        end
      end else if (!reading) begin
        reading <= 1'b1;
        word_valid <= 1'b1;
        position <= 13'(HEADER_WORD);
        word_header <= 1'b1;
      end else begin
        position <= position == 13'(FRAME_WORDS - 1) ? '0 : position + 13'd1;
        word_header <= position == 13'(HEADER_WORD - 1);

        if (first_word[1]) sync_miss <= word_miss;
        else if (check_word[1]) sync_miss <= sync_miss || word_miss;
        if (decide[1]) begin
          if (!(sync_miss || word_miss)) miss_count <= '0;
          else if (!last_miss_allowed) lose <= 1'b1;
          else miss_count <= miss_count + 4'd1;
        end

        if (lose) begin
          locked <= 1'b0;
          reading <= 1'b0;
          word_valid <= 1'b0;
          word_header <= 1'b0;
          word_header_crc <= 1'b0;
          word_payload <= 1'b0;
          framing_loss <= 1'b1;
        end
      end
    end

endmodule
