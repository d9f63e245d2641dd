package idft_pkg;

`include "idft_tables.svh"

  // cycles from a row read to the write of the same row, the bank write
  // register included
  localparam int LATENCY_FIRST = 7;

  // input buffer words, four samples each
  localparam int POOL_WORDS = 1536;

  function automatic int radix_of(input logic [1:0] code);
    case (code)
      2'd0: return 4;
      2'd1: return 2;
      2'd2: return 3;
      default: return 5;
    endcase
  endfunction

  // the units add 2^(3+s) ahead of the butterfly, so rounding is a shift and a
  // range check of the sum above its four guard bits. returns the overflow flag
  // and the shifted value
  function automatic logic [18:0] round_parts(input logic [23:0] v, input logic s);
    logic [17:0] body;
    logic top;
    body = s ? v[18:1] : v[17:0];
    top = s ? v[18] : v[17];
    return {!(&v[23:18] || !(|v[23:18])) || top != v[23], body};
  endfunction

  function automatic logic [4:0] pass_latency(input logic first, input logic [1:0] code);
    if (first) return 5'(LATENCY_FIRST);
    return 5'(2 * radix_of(code) + 10);
  endfunction

endpackage
