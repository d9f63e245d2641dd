`timescale 1ns / 1ps

// behavioural model after "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
// Guide", section "Dynamic Clock Control (DCC)". CE is taken while CLKI is
// low, so the output never carries a runt pulse.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // The power-up state of the enable is not published. The model takes it
  // as enabled, as for a DCCA whose CE is tied high from configuration.
  reg enable = 1'b1;

  always_latch if (!CLKI) enable = CE;

  assign CLKO = CLKI && enable;

endmodule
