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

    // the update as two xor matrices, so each output is one balanced xor tree
    function automatic logic [31:0][31:0] state_masks();
        logic [31:0][31:0] masks;
        for (int i = 0; i < 32; i++) begin
            logic [31:0] column;
            column = crc_word(32'd1 << i, 48'd0);
            for (int j = 0; j < 32; j++)
                masks[j][i] = column[j];
        end
        return masks;
    endfunction

    function automatic logic [31:0][47:0] data_masks();
        logic [31:0][47:0] masks;
        for (int k = 0; k < 48; k++) begin
            logic [31:0] column;
            column = crc_word(32'd0, 48'd1 << k);
            for (int j = 0; j < 32; j++)
                masks[j][k] = column[j];
        end
        return masks;
    endfunction

    localparam logic [31:0][31:0] STATE_MASKS = state_masks();
    localparam logic [31:0][47:0] DATA_MASKS  = data_masks();

    function automatic logic [31:0] crc_state(input logic [31:0] crc);
        logic [31:0] result;
        for (int j = 0; j < 32; j++)
            result[j] = ^(crc & STATE_MASKS[j]);
        return result;
    endfunction

    function automatic logic [31:0] crc_data(input logic [47:0] word);
        logic [31:0] result;
        for (int j = 0; j < 32; j++)
            result[j] = ^(word & DATA_MASKS[j]);
        return result;
    endfunction

endpackage
