`timescale 1ns / 1ps

// behavioural model after "ECP5 and ECP5-5G High-Speed I/O Interface", section
// "Clock Divider (CLKDIV)". Only DIV "2.0" is modelled. RST holds CDIVX low and
// the first rising edge of CDIVX follows the first rising edge of CLKI after
// RST is released. ALIGNWD high on a rising edge of CLKI slips the output by
// one CLKI cycle. CDIVX lags CLKI by a small clock-to-out delay, so gearing
// models that look at CDIVX on an edge of CLKI see its value before the edge.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX = 1'b0
);

  initial if (DIV != "2.0") $fatal(1, "CLKDIVF model: only DIV 2.0 is supported");

  always @(posedge CLKI or posedge RST)
    if (RST)          CDIVX <= 1'b0;
    else if (!ALIGNWD) CDIVX <= #0.05 !CDIVX;

endmodule
