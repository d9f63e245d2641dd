module rx_phy (
  input  logic             rx_clk,
  input  logic [11:0]      rx_data,

  input  logic             ctrl_clk,
  input  logic             ctrl_rst_n,
  input  logic [11:0][6:0] delay_taps,
  input  logic             gear_stop,
  input  logic             gear_reset,

  output logic             rx_clk_divided,
  output logic             rx_sclk,
  output logic [11:0][3:0] pair_bits
);

  localparam int LEFT_UPPER_PAIRS = 6;

  // free-running divider for the clock monitor
  // verilator lint_off PROCASSINIT
  logic [4:0] divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge rx_clk) divider <= divider + 1'b1;

  assign rx_clk_divided = divider[4];

  // the release of STOP is retimed on the forwarded clock, one flop per bank
  // fed from a common flop, so that both edge clock synchronizers see it on
  // the same edge. Each route from a retiming flop to its STOP pin must stay
  // below 1.4 ns from the clock edge.
  logic stop_sync, stop_upper, stop_lower;

  sync_bit #(.STAGES(3)) stop_sync_bit (
    .clk(rx_clk), .rst_n(1'b1), .d(gear_stop), .q(stop_sync)
  );

  // keep stops the two flops from being merged into one
  (* keep *) always_ff @(posedge rx_clk) stop_upper <= stop_sync;
  (* keep *) always_ff @(posedge rx_clk) stop_lower <= stop_sync;

  // edge clocks, one per bank
  logic eclk_upper, eclk_lower;

  ECLKSYNCB eclk_sync_upper (.ECLKI(rx_clk), .STOP(stop_upper), .ECLKO(eclk_upper));
  ECLKSYNCB eclk_sync_lower (.ECLKI(rx_clk), .STOP(stop_lower), .ECLKO(eclk_lower));

  CLKDIVF #(.DIV("2.0")) sclk_divider (
    .CLKI(eclk_lower), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
  );

  // delay taps, stepped one move at a time in ctrl_clk
  logic [11:0] delay_loadn, delay_move;
  logic [11:0][6:0] delay_now;
  logic [11:0][1:0] delay_phase;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      delay_loadn <= '0;
      delay_move  <= '0;
      delay_now   <= '0;
      delay_phase <= '0;
    end else
      for (int k = 0; k < 12; k++) begin
        delay_phase[k] <= delay_phase[k] + 1'b1;
        if (delay_phase[k] == 2'd0) begin
          delay_loadn[k] <= 1'b1;
          delay_move[k]  <= 1'b0;
          if (delay_taps[k] < delay_now[k]) begin
            delay_loadn[k] <= 1'b0;
            delay_now[k]   <= '0;
          end else if (delay_taps[k] > delay_now[k]) begin
            delay_move[k] <= 1'b1;
            delay_now[k]  <= delay_now[k] + 1'b1;
          end
        end else if (delay_phase[k] == 2'd2) begin
          delay_loadn[k] <= 1'b1;
          delay_move[k]  <= 1'b0;
        end
      end

  // capture, bit 3 is the earliest bit on the wire
  logic [11:0][3:0] captured;

  for (genvar p = 0; p < 12; p++) begin : pair
    logic bank_eclk, delayed;
    logic [3:0] word;

    if (p < LEFT_UPPER_PAIRS) begin : upper
      assign bank_eclk = eclk_upper;
    end else begin : lower
      assign bank_eclk = eclk_lower;
    end

    // verilator lint_off PINMISSING
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_data[p]), .LOADN(delay_loadn[p]), .MOVE(delay_move[p]), .DIRECTION(1'b0),
      .Z(delayed)
    );
    // verilator lint_on PINMISSING

    IDDRX2F gearing (
      .D(delayed), .SCLK(rx_sclk), .ECLK(bank_eclk),
      .RST(gear_reset), .ALIGNWD(1'b0),
      .Q0(word[3]), .Q1(word[2]), .Q2(word[1]), .Q3(word[0])
    );

    assign captured[p] = word;
  end

  always_ff @(posedge rx_sclk) pair_bits <= captured;

endmodule
