package rx_pkg;

  localparam int FRAME_WORDS = 7200;
  localparam int HEADER_WORD = 4;
  localparam int HEADER_CRC_WORD = 69;
  localparam int PAYLOAD_START = 110;
  localparam int PAYLOAD_LAST = 6559;
  localparam int BLOCK_CRC_OFFSET = 128;

  localparam logic [15:0] PAIR_PATTERN = 16'h02DF;
  localparam logic [47:0] SYNC_WORD_0 = 48'h0000_0000_0000;
  localparam logic [47:0] SYNC_WORD_1 = 48'h2222_2222_2222;
  localparam logic [47:0] SYNC_WORD_2 = 48'hDDDD_DDDD_DDDD;
  localparam logic [47:0] SYNC_WORD_3 = 48'hFFFF_FFFF_FFFF;

  localparam logic [2:0] KIND_SAMPLE = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_ENTRY = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;
  localparam logic [2:0] KIND_ABORT = 3'd4;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // serial CRC steps over 48 bits, used only to derive the parallel masks
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [47:0] data);
    logic [31:0] reg_value;
    reg_value = crc;
    for (int i = 47; i >= 0; i--)
      reg_value = {reg_value[30:0], 1'b0} ^ (CRC_POLY & {32{reg_value[31] ^ data[i]}});
    return reg_value;
  endfunction

  // inputs {data, crc} that feed output bit j of one parallel step
  function automatic logic [79:0] crc_mask(input logic [4:0] j);
    logic [79:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 80; i++) begin
      column = i < 32 ? crc_serial(32'(1) << i, '0) : crc_serial('0, 48'(1) << (i - 32));
      mask[i] = column[j];
    end
    return mask;
  endfunction

  function automatic logic [32*80-1:0] crc_masks();
    logic [32*80-1:0] masks;
    masks = '0;
    for (int j = 0; j < 32; j++) masks = masks | ({{(31*80){1'b0}}, crc_mask(5'(j))} << (80 * j));
    return masks;
  endfunction

  localparam logic [32*80-1:0] CRC_MASKS = crc_masks();

  // one parallel step, each output bit an XOR of its own subset of {data, crc}
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [47:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({data, crc} & CRC_MASKS[80 * j +: 80]);
    return result;
  endfunction

  // true when value < limit, for a constant limit. plain logic, because yosys
  // puts most magnitude compares on a carry chain, which costs more here
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++)
      result = limit[i] ? !value[i] || result : !value[i] && result;
    return result;
  endfunction

  // 5-smooth quotients n, so 12 n has no prime factor above 5
  function automatic logic legal_size(input logic [6:0] n);
    case (n)
      7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd8, 7'd9, 7'd10, 7'd12, 7'd15, 7'd16,
      7'd18, 7'd20, 7'd24, 7'd25, 7'd27, 7'd30, 7'd32, 7'd36, 7'd40, 7'd45, 7'd48,
      7'd50, 7'd54, 7'd60, 7'd64, 7'd72, 7'd75, 7'd80, 7'd81, 7'd90, 7'd96, 7'd100:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

endpackage
