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
  logic [47:0] data;
  logic [31:0] low_part;
  logic [31:0] folded;

  // header and payload blocks never overlap, so one engine serves both. the
  // upper 32 bits of a word enter a serial CRC exactly as if they were XORed
  // into the register, so the register is kept with the upper bits of the word
  // in the data stage already folded in, and only the low 16 bits need a
  // parallel data term, summed a word ahead
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data <= '0;
      low_part <= '0;
      check_word <= 1'b0;
    end else begin
      data <= word;
      low_part <= crc_update('0, {32'd0, word[15:0]});
      check_word <= word_header_crc || word_block_crc;
    end

  // the register is preset while the word before a covered span is in the
  // data stage. it also steps on invalid words, which is harmless because the
  // framer starts every read with a header word, and so with a preset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      folded <= '1;
      check_good <= 1'b0;
    end else begin
      if (check_word) check_good <= data == {16'h0, ~(folded ^ data[47:16])};
      if (word_header || word_block_start) folded <= ~word[47:16];
      else folded <= crc_update(folded, '0) ^ low_part ^ word[47:16];
    end

`ifndef SYNTHESIS
  logic step_word;
  logic unknown;

  // a check must never see a register that stepped over an invalid word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_word <= 1'b0;
      unknown <= 1'b1;
    end else begin
      step_word <= word_valid;
      if (word_header || word_block_start) unknown <= 1'b0;
      else if (!step_word) unknown <= 1'b1;
      if (check_word && unknown)
        $error("rx_crc: check over a span that stepped over an invalid word");
    end
`endif

endmodule
