module clock_reset (
  input  logic        ref_clk,
  input  logic        reset_n,

  output logic        core_clk,
  output logic        ctrl_clk,
  output logic        tx_eclk,
  output logic        tx_eclk90,
  input  logic        rx_sclk,
  input  logic        tx_sclk,
  input  logic        rx_clk_divided,

  input  logic        soft_reset_rx,
  input  logic        soft_reset_core,
  input  logic        soft_reset_tx,
  input  logic [31:0] clock_loss_limit,
  input  logic [31:0] clock_good_time,
  input  logic        framing_lost,

  output logic        rx_gear_stop,
  output logic        rx_gear_reset,
  output logic        tx_gear_stop,
  output logic        tx_gear_reset,

  output logic        rx_rst_n,
  output logic        core_rst_n,
  output logic        tx_rst_n,
  output logic [3:0]  tx_fifo_rst_n,
  output logic        ctrl_rst_n,

  output logic        core_pll_locked,
  output logic        tx_pll_locked,
  output logic        rx_clock_present,
  output logic        link_lost
);

  // core PLL, VCO 450 MHz from a 10 MHz comparison
  logic core_lock;

  // verilator lint_off PINMISSING
  (* keep *)
  EHXPLLL #(
    .CLKI_DIV(10), .CLKFB_DIV(9), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(9), .CLKOS_CPHASE(8), .CLKOS_FPHASE(0)
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(ctrl_clk),
    .LOCK(core_lock)
  );

  // tx PLL, VCO 600 MHz. CLKOS lags CLKOP by four fine steps of an eighth
  // VCO cycle each, which is 90 degrees at 300 MHz.
  logic tx_lock;

  (* keep *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4)
  ) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_eclk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_eclk), .CLKOS(tx_eclk90),
    .LOCK(tx_lock)
  );
  // verilator lint_on PINMISSING

  // control domain
  reset_sync ctrl_reset (.clk(ctrl_clk), .arst_n(reset_n && core_lock), .rst_n(ctrl_rst_n));

  logic tx_lock_seen;

  sync_bit #(.STAGES(2)) tx_lock_sync (
    .clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(tx_lock), .q(tx_lock_seen)
  );

  assign core_pll_locked = ctrl_rst_n;
  assign tx_pll_locked   = tx_lock_seen;

  // clock monitor
  logic        divided_seen, divided_last, clock_edge;
  logic [31:0] since_edge, clean_time;
  logic        clock_lost, clock_good, framing_lost_seen;

  sync_bit #(.STAGES(2)) divided_sync (
    .clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(rx_clk_divided), .q(divided_seen)
  );

  assign clock_edge = divided_seen != divided_last;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      divided_last <= 1'b0;
      since_edge   <= '0;
      clean_time   <= '0;
      clock_lost   <= 1'b1;
    end else begin
      divided_last <= divided_seen;

      if (clock_edge)                    since_edge <= '0;
      else if (since_edge != '1)         since_edge <= since_edge + 1'b1;

      if (!clock_edge && since_edge + 1'b1 >= clock_loss_limit) clock_lost <= 1'b1;
      else if (clock_edge)                                       clock_lost <= 1'b0;

      if (clock_lost)              clean_time <= '0;
      else if (clean_time != '1)   clean_time <= clean_time + 1'b1;
    end

  assign clock_good       = !clock_lost && clean_time >= clock_good_time;
  assign rx_clock_present = !clock_lost;

  // framing loss from the rx domain
  pulse_sync framing_sync (
    .src_clk(rx_sclk), .src_rst_n(rx_rst_n), .src_pulse(framing_lost),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_pulse(framing_lost_seen)
  );

  // soft resets from the register bank
  logic soft_rx, soft_core, soft_tx;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      soft_rx   <= 1'b0;
      soft_core <= 1'b0;
      soft_tx   <= 1'b0;
    end else begin
      soft_rx   <= soft_reset_rx;
      soft_core <= soft_reset_core;
      soft_tx   <= soft_reset_tx;
    end

  // gearing start-up: hold the gearing in reset with the edge clock running,
  // stop the edge clock, release the reset, start the edge clock
  typedef enum logic [2:0] {HELD, STOPPING, RELEASING, STARTING, RUNNING} gear_state_t;

  localparam logic [3:0] GEAR_WAIT = 4'd15;

  gear_state_t rx_state, tx_state;
  logic [3:0]  rx_wait, tx_wait;
  logic        rx_restart, tx_restart;

  assign rx_restart = clock_lost || framing_lost_seen;
  assign tx_restart = !tx_lock_seen;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      rx_state <= HELD;
      rx_wait  <= '0;
      link_lost <= 1'b0;
    end else begin
      link_lost <= rx_restart && rx_state == RUNNING;
      rx_wait <= rx_wait + 1'b1;
      if (rx_restart) begin
        rx_state <= HELD;
        rx_wait  <= '0;
      end else
        case (rx_state)
          HELD:      if (clock_good)         begin rx_state <= STOPPING;  rx_wait <= '0; end
          STOPPING:  if (rx_wait == GEAR_WAIT) begin rx_state <= RELEASING; rx_wait <= '0; end
          RELEASING: if (rx_wait == GEAR_WAIT) begin rx_state <= STARTING;  rx_wait <= '0; end
          STARTING:  if (rx_wait == GEAR_WAIT) begin rx_state <= RUNNING;   rx_wait <= '0; end
          default:   ;
        endcase
    end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      tx_state <= HELD;
      tx_wait  <= '0;
    end else begin
      tx_wait <= tx_wait + 1'b1;
      if (tx_restart) begin
        tx_state <= HELD;
        tx_wait  <= '0;
      end else
        case (tx_state)
          HELD:      if (tx_wait == GEAR_WAIT) begin tx_state <= STOPPING;  tx_wait <= '0; end
          STOPPING:  if (tx_wait == GEAR_WAIT) begin tx_state <= RELEASING; tx_wait <= '0; end
          RELEASING: if (tx_wait == GEAR_WAIT) begin tx_state <= STARTING;  tx_wait <= '0; end
          STARTING:  if (tx_wait == GEAR_WAIT) begin tx_state <= RUNNING;   tx_wait <= '0; end
          default:   ;
        endcase
    end

  // STOP requests leave from flops, which are placed beside the synchronizers
  // at the die edge to hold the ctrl_clk crossing under its bound
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      rx_gear_stop <= 1'b0;
      tx_gear_stop <= 1'b0;
    end else begin
      rx_gear_stop <= rx_state == STOPPING || rx_state == RELEASING;
      tx_gear_stop <= tx_state == STOPPING || tx_state == RELEASING;
    end

  assign rx_gear_reset = rx_state == HELD || rx_state == STOPPING;
  assign tx_gear_reset = tx_state == HELD || tx_state == STOPPING;

  // domain resets, each held from a registered ctrl_clk decision
  logic rx_hold, core_hold, tx_hold;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      rx_hold   <= 1'b1;
      core_hold <= 1'b1;
      tx_hold   <= 1'b1;
    end else begin
      rx_hold   <= rx_state != RUNNING || rx_restart || soft_rx;
      core_hold <= soft_core;
      tx_hold   <= tx_state != RUNNING || tx_restart || soft_tx;
    end

  logic rx_arst_n, core_arst_n, tx_arst_n;

  assign rx_arst_n   = reset_n && ctrl_rst_n && !rx_hold;
  assign core_arst_n = reset_n && ctrl_rst_n && !core_hold;
  assign tx_arst_n   = reset_n && ctrl_rst_n && !tx_hold;

  // The rx and core resets are released through two flops, as in reset_sync,
  // but the second holds the reset asserted high and drives a DCCA. The reset
  // then reaches the LSR pins of its thousands of flops on a global line with
  // no LUT in between. The tx reset stays on general routing, because nextpnr
  // lets only eight global lines reach logic inputs and the six clocks and
  // these two resets take them all.
  logic rx_release, core_release;
  logic rx_reset, core_reset;
  logic rx_reset_global, core_reset_global;

  always_ff @(posedge rx_sclk or negedge rx_arst_n)
    if (!rx_arst_n) begin
      rx_release <= 1'b0;
      rx_reset   <= 1'b1;
    end else begin
      rx_release <= 1'b1;
      rx_reset   <= !rx_release;
    end

  always_ff @(posedge core_clk or negedge core_arst_n)
    if (!core_arst_n) begin
      core_release <= 1'b0;
      core_reset   <= 1'b1;
    end else begin
      core_release <= 1'b1;
      core_reset   <= !core_release;
    end

  logic tx_release_n;

  reset_sync tx_reset (.clk(tx_sclk), .arst_n(tx_arst_n), .rst_n(tx_release_n));

  // The transmitter and the read side of each lane's packet FIFO take their
  // own copy of the tx reset, released on the same edge. Each copy is then
  // placed beside its loads instead of one net of 800 LSR pins spanning the
  // die. The copies are kept, because synthesis would merge them.
  (* keep *) always_ff @(posedge tx_sclk or negedge tx_arst_n)
    if (!tx_arst_n) tx_rst_n <= 1'b0;
    else            tx_rst_n <= tx_release_n;

  for (genvar lane = 0; lane < 4; lane++) begin : tx_fifo_reset
    (* keep *) always_ff @(posedge tx_sclk or negedge tx_arst_n)
      if (!tx_arst_n) tx_fifo_rst_n[lane] <= 1'b0;
      else            tx_fifo_rst_n[lane] <= tx_release_n;
  end

  DCCA rx_reset_buffer   (.CLKI(rx_reset),   .CE(1'b1), .CLKO(rx_reset_global));
  DCCA core_reset_buffer (.CLKI(core_reset), .CE(1'b1), .CLKO(core_reset_global));

  assign rx_rst_n   = !rx_reset_global;
  assign core_rst_n = !core_reset_global;

endmodule
