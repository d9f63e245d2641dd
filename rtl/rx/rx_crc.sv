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
  logic [31:0] low_part;
  logic [31:0] folded;
  logic [31:0] folded_next;
  logic [31:0] residue;
  logic        upper_zero;

  // header and payload blocks never overlap, so one engine serves both. the
  // upper 32 bits of a word enter a serial CRC exactly as if they were XORed
  // into the register, so the register is kept with the upper bits of the word
  // in the data stage already folded in, and only the low 16 bits need a
  // parallel data term, summed a word ahead. the register is preset while the
  // word before a covered span is in the data stage. it also steps on invalid
  // words, which is harmless because the framer starts every read with a
  // header word, and so with a preset
  always_comb
    if (word_header || word_block_start) folded_next = ~word[47:16];
    else folded_next = crc_update(folded, '0) ^ low_part ^ word[47:16];

  // a CRC word is good when its upper 16 bits are zero and its low 32 bits
  // invert the register with the word's own upper bits taken out, that is
  // when folded ^ word[47:16] ^ word[31:0] is all ones. both terms are
  // registered beside the register, so the check is one AND of flip-flops
  always_ff @(posedge clk) begin
    low_part <= crc_update('0, {32'd0, word[15:0]});
    folded <= folded_next;
    residue <= folded_next ^ word[47:16] ^ word[31:0];
    upper_zero <= word[47:32] == '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_word <= 1'b0;
      check_good <= 1'b0;
    end else begin
      check_word <= word_header_crc || word_block_crc;
      if (check_word) check_good <= &residue && upper_zero;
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
