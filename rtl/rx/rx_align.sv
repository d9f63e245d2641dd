module rx_align
  import rx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bits,
  input  logic       hunt,
  output logic       seen,
  input  logic [2:0] read_address,
  output logic [3:0] nibble
);

  logic [18:0] history;
  logic [1:0]  slip;
  logic [2:0]  write_address;
  logic [3:0]  deskew [8];
  logic [3:0]  match;
  logic [1:0]  match_slip;
  logic [3:0]  aligned;

  // bit 3 of each group is the earliest on the wire
  always_ff @(posedge clk)
    history <= {history[14:0], bits};

  always_comb
    for (int s = 0; s < 4; s++) match[s] = history[15 + s -: 16] == PAIR_PATTERN;

  always_comb begin
    match_slip = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (match[s]) match_slip = 2'(s);
  end

  // the first nibble after the pattern is written at address 0
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slip <= '0;
      write_address <= '0;
      seen <= 1'b0;
    end else begin
      seen <= hunt && |match;
      if (hunt && |match) begin
        slip <= match_slip;
        write_address <= '0;
      end else begin
        write_address <= write_address + 3'd1;
      end
    end

  // a plain select, because yosys builds a shifter for the indexed part select
  always_comb
    case (slip)
      2'd0: aligned = history[3:0];
      2'd1: aligned = history[4:1];
      2'd2: aligned = history[5:2];
      default: aligned = history[6:3];
    endcase

  always_ff @(posedge clk)
    deskew[write_address] <= aligned;

  assign nibble = deskew[read_address];

endmodule
