`timescale 1ns / 1ps

// behavioural model after "ECP5 and ECP5-5G High-Speed I/O Interface", section
// "Generic DDR X2 (GDDRX2)". D0 to D3 are taken on the rising edge of SCLK and
// leave on four consecutive edges of ECLK, D0 first. The word boundary is kept
// by an internal divider that starts on the first rising edge of ECLK after
// RST, so a bank whose ECLK starts one cycle late shifts its output by two bits.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q = 1'b0
);

  reg [3:0] word = 4'b0;
  reg [3:0] shift = 4'b0;
  reg phase = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) word <= 4'b0;
    else     word <= {D0, D1, D2, D3};

  always @(posedge ECLK or posedge RST)
    if (RST) phase <= 1'b0;
    else     phase <= !phase;

  always @(ECLK) begin
    if (ECLK && !phase && !RST) shift = word;
    Q <= shift[3];
    shift = {shift[2:0], 1'b0};
  end

endmodule
