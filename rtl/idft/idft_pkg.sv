package idft_pkg;

`include "idft_tables.svh"

  // cycles from a row read to the write of the same row
  localparam int LATENCY_FIRST = 6;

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

  function automatic logic [4:0] pass_latency(input logic first, input logic [1:0] code);
    if (first) return 5'(LATENCY_FIRST);
    return 5'(2 * radix_of(code) + 9);
  endfunction

endpackage
