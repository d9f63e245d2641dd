`timescale 1ns / 1ps
// verilator lint_off ZERODLY

// behavioural model after "ECP5 and ECP5-5G High-Speed I/O Interface", section
// "Input/Output DELAY". LOADN low restores DEL_VALUE. With LOADN high, a rising
// edge of MOVE adds one tap when DIRECTION is low and removes one when it is
// high. CFLAG is high while the delay sits at either end of its range. The
// tap size is a model figure (TAP_PS) and does not claim silicon accuracy.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z = 1'b0,
  output CFLAG
);

  localparam real TAP_PS = 25.0;

  integer taps = DEL_VALUE;

  always @(negedge LOADN) taps = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && taps < 127) taps = taps + 1;
      else if (DIRECTION && taps > 0) taps = taps - 1;
    end

  assign CFLAG = (taps == 127) || (taps == 0);

  always @(A) Z <= #(taps * TAP_PS / 1000.0) A;

endmodule
