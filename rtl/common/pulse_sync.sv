module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // the toggle is left out of the source reset, so a reset cannot itself
  // look like an event on the far side
  // verilator lint_off PROCASSINIT
  logic src_toggle = 1'b0;
  // verilator lint_on PROCASSINIT
  logic src_alive;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_alive <= 1'b0;
    else            src_alive <= 1'b1;

  always_ff @(posedge src_clk)
    if (src_alive && src_pulse) src_toggle <= !src_toggle;

  logic toggle_sync, toggle_last;
  logic [2:0] primed;

  sync_bit #(.STAGES(2)) toggle_sync_bit (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(toggle_sync)
  );

  // edge detect, muted until the chain holds real samples after a reset
  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      toggle_last <= 1'b0;
      primed      <= '0;
      dst_pulse   <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      primed      <= {primed[1:0], 1'b1};
      dst_pulse   <= primed[2] && (toggle_sync != toggle_last);
    end

endmodule
