package lane_pkg;

    typedef struct packed {
        logic        symbol_end;
        logic        stream;
        logic [3:0]  index;
        logic [7:0]  symbol;
        logic [1:0]  modulation;
        logic [6:0]  size12;
        logic [1:0]  status;
        logic [10:0] base;
        logic [3:0]  clip;
        logic [15:0] amplitude;
    } entry_t;

    localparam int BUFFER_BEATS = 1536;

    // crc-32/bzip2 of one 48-bit word, most significant bit first
    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [47:0] word);
        logic [31:0] value;
        value = crc;
        for (int k = 47; k >= 0; k--) begin
            if (value[31] ^ word[k])
                value = {value[30:0], 1'b0} ^ 32'h04C1_1DB7;
            else
                value = {value[30:0], 1'b0};
        end
        return value;
    endfunction

endpackage
