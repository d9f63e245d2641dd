`timescale 1ns / 1ps

// behavioural model after "ECP5 and ECP5-5G High-Speed I/O Interface", section
// "Generic DDR X2 (GDDRX2)". D is sampled on both edges of ECLK, and Q0 is the
// earliest of the four bits. The word boundary is kept by an internal divider
// that starts on the first rising edge of ECLK after RST, and each rising edge
// of SCLK presents the last complete word. A bank whose ECLK starts one cycle
// later than CLKDIVF therefore delivers its words shifted by two bits.
// ALIGNWD is not modelled.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0 = 1'b0,
  output reg Q1 = 1'b0,
  output reg Q2 = 1'b0,
  output reg Q3 = 1'b0
);

  reg [3:0] shift = 4'b0;
  reg [3:0] word = 4'b0;
  reg phase = 1'b0;

  always @(posedge ECLK or posedge RST)
    if (RST) phase <= 1'b0;
    else begin
      if (!phase) word = shift;
      shift = {shift[2:0], D};
      phase <= !phase;
    end

  always @(negedge ECLK) shift = {shift[2:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0;
    else     {Q0, Q1, Q2, Q3} <= word;

endmodule
