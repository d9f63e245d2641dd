module rx_crc
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [47:0] word,
  input  logic        word_header,
  input  logic        word_header_crc,
  input  logic        word_block_start,
  input  logic        word_block_crc,
  output logic        check_good
);

  logic        check_word;
  logic        step_word;
  logic [47:0] data;
  logic [31:0] upper_part;
  logic [31:0] lower_part;
  logic [31:0] crc;

  // header and payload blocks never overlap, so one engine serves both. the step
  // is linear, so the data terms are summed a word ahead in two halves and only
  // the register terms stay in the loop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data <= '0;
      upper_part <= '0;
      lower_part <= '0;
      check_word <= 1'b0;
      step_word <= 1'b0;
    end else begin
      data <= word;
      upper_part <= crc_update('0, {word[47:24], 24'd0});
      lower_part <= crc_update('0, {24'd0, word[23:0]});
      check_word <= word_header_crc || word_block_crc;
      step_word <= word_valid;
    end

  // the register is preset while the word before a covered span (the last sync
  // word, the last guard word or a CRC word) is in the data stage, which keeps
  // the initial value out of the XOR trees
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc <= '1;
      check_good <= 1'b0;
    end else begin
      if (check_word) check_good <= data == {16'h0, ~crc};
      if (word_header || word_block_start) crc <= '1;
      else if (step_word) crc <= crc_update(crc, '0) ^ upper_part ^ lower_part;
    end

endmodule
