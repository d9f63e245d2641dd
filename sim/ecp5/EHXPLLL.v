`timescale 1ns / 1ps
// verilator lint_off ZERODLY

// behavioural model after "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
// Guide", sections "PLL Features" and "Dynamic Phase Adjustment". The VCO runs
// at the reference divided by CLKI_DIV times the feedback divider. An output
// of divider N with CPHASE c and FPHASE f is delayed by c + f/8 VCO cycles, so
// only the relative phase of two outputs is meaningful. Dynamic phase steps,
// standby and the internal feedback paths are not modelled.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP = 1'b0,
  output reg CLKOS = 1'b0,
  output reg CLKOS2 = 1'b0,
  output reg CLKOS3 = 1'b0,
  output reg LOCK = 1'b0,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback divider of the chosen path sets the VCO multiple
  localparam integer FB_OUT_DIV =
    (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  realtime ref_last = 0.0, ref_period = 0.0, vco_period = 0.0;
  integer stable = 0;
  reg running = 1'b0;
  integer generation = 0;

  // reference measurement and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable = 0;
      LOCK = 1'b0;
      running = 1'b0;
      generation = generation + 1;
    end else begin
      if (ref_last > 0.0) begin
        if (ref_period > 0.0 && (($realtime - ref_last) > 1.01 * ref_period ||
                                 ($realtime - ref_last) < 0.99 * ref_period)) begin
          stable = 0;
          LOCK = 1'b0;
        end else
          stable = stable + 1;
        ref_period = $realtime - ref_last;
      end
      ref_last = $realtime;
      if (stable == 8 && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_OUT_DIV);
        running = 1'b1;
        generation = generation + 1;
      end
      if (stable == PLL_LOCK_DELAY) LOCK = 1'b1;
    end
  end

  // a missing reference drops lock after four nominal periods
  always begin
    #1;
    if (running && ref_period > 0.0 && ($realtime - ref_last) > 4.0 * ref_period) begin
      LOCK = 1'b0;
      running = 1'b0;
      stable = 0;
      ref_last = 0.0;
      ref_period = 0.0;
      generation = generation + 1;
    end
  end

  task automatic drive(input integer which, input integer divider, input integer cphase,
                       input integer fphase, input integer my_generation);
    realtime next, half;
    half = divider * vco_period / 2.0;
    next = $realtime + (cphase + fphase / 8.0) * vco_period;
    while (running && generation == my_generation) begin
      #(next - $realtime);
      if (running && generation == my_generation) set_output(which, 1'b1);
      next = next + half;
      #(next - $realtime);
      set_output(which, 1'b0);
      next = next + half;
    end
  endtask

  // ENCLKx gating is not modelled
  task automatic set_output(input integer which, input reg value);
    case (which)
      0: CLKOP = value && CLKOP_ENABLE == "ENABLED";
      1: CLKOS = value && CLKOS_ENABLE == "ENABLED";
      2: CLKOS2 = value && CLKOS2_ENABLE == "ENABLED";
      3: CLKOS3 = value && CLKOS3_ENABLE == "ENABLED";
      default: ;
    endcase
  endtask

  always @(posedge running) begin
    fork
      drive(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, generation);
      drive(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, generation);
      drive(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, generation);
      drive(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, generation);
    join_none
  end

endmodule
