module tx_phy (
  input  logic        tx_eclk,
  input  logic        tx_eclk90,
  input  logic        gear_stop,
  input  logic        gear_reset,

  output logic        tx_sclk,
  input  logic [47:0] link_word,

  output logic        tx_clk,
  output logic [11:0] tx_data
);

  localparam int RIGHT_UPPER_PAIRS = 6;

  // STOP is retimed in each source clock, one flop per bank fed from a
  // common flop, so that both banks restart on the same edge. Each route from
  // a retiming flop to its STOP pin must stay below 1.4 ns from the clock edge.
  logic stop_sync, stop_upper, stop_lower;
  logic stop_sync90, stop_lower90;

  sync_bit #(.STAGES(3)) stop_sync_bit (
    .clk(tx_eclk), .rst_n(1'b1), .d(gear_stop), .q(stop_sync)
  );
  sync_bit #(.STAGES(3)) stop_sync90_bit (
    .clk(tx_eclk90), .rst_n(1'b1), .d(gear_stop), .q(stop_sync90)
  );

  // keep stops the two flops from being merged into one
  (* keep *) always_ff @(posedge tx_eclk) stop_upper <= stop_sync;
  (* keep *) always_ff @(posedge tx_eclk) stop_lower <= stop_sync;

  always_ff @(posedge tx_eclk90) stop_lower90 <= stop_sync90;

  // edge clocks
  logic eclk_upper, eclk_lower, eclk90_lower;

  ECLKSYNCB eclk_sync_upper (.ECLKI(tx_eclk), .STOP(stop_upper), .ECLKO(eclk_upper));
  ECLKSYNCB eclk_sync_lower (.ECLKI(tx_eclk), .STOP(stop_lower), .ECLKO(eclk_lower));
  ECLKSYNCB eclk90_sync_lower (.ECLKI(tx_eclk90), .STOP(stop_lower90), .ECLKO(eclk90_lower));

  CLKDIVF #(.DIV("2.0")) sclk_divider (
    .CLKI(eclk_lower), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk)
  );

  // serializers, D0 leaves first
  logic [47:0] word;

  always_ff @(posedge tx_sclk) word <= link_word;

  for (genvar p = 0; p < 12; p++) begin : pair
    logic bank_eclk;

    if (p < RIGHT_UPPER_PAIRS) begin : upper
      assign bank_eclk = eclk_upper;
    end else begin : lower
      assign bank_eclk = eclk_lower;
    end

    ODDRX2F gearing (
      .SCLK(tx_sclk), .ECLK(bank_eclk),
      .RST(gear_reset),
      .D0(word[4*p+3]), .D1(word[4*p+2]), .D2(word[4*p+1]), .D3(word[4*p]),
      .Q(tx_data[p])
    );
  end

  // forwarded clock, a 1010 pattern on the 90 degree edge clock
  ODDRX2F clock_gearing (
    .SCLK(tx_sclk), .ECLK(eclk90_lower), .RST(gear_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(tx_clk)
  );

endmodule
