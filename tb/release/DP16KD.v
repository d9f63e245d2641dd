`timescale 1ns / 1ps

// only the two forms that synth_ecp5 places in this image are modelled, the
// 18-bit true dual port and the 36-bit simple dual port, and any other
// setting stops the simulation
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  function automatic [319:0] row(input integer index);
    case (index)
      0: row = INITVAL_00;
      1: row = INITVAL_01;
      2: row = INITVAL_02;
      3: row = INITVAL_03;
      4: row = INITVAL_04;
      5: row = INITVAL_05;
      6: row = INITVAL_06;
      7: row = INITVAL_07;
      8: row = INITVAL_08;
      9: row = INITVAL_09;
      10: row = INITVAL_0A;
      11: row = INITVAL_0B;
      12: row = INITVAL_0C;
      13: row = INITVAL_0D;
      14: row = INITVAL_0E;
      15: row = INITVAL_0F;
      16: row = INITVAL_10;
      17: row = INITVAL_11;
      18: row = INITVAL_12;
      19: row = INITVAL_13;
      20: row = INITVAL_14;
      21: row = INITVAL_15;
      22: row = INITVAL_16;
      23: row = INITVAL_17;
      24: row = INITVAL_18;
      25: row = INITVAL_19;
      26: row = INITVAL_1A;
      27: row = INITVAL_1B;
      28: row = INITVAL_1C;
      29: row = INITVAL_1D;
      30: row = INITVAL_1E;
      31: row = INITVAL_1F;
      32: row = INITVAL_20;
      33: row = INITVAL_21;
      34: row = INITVAL_22;
      35: row = INITVAL_23;
      36: row = INITVAL_24;
      37: row = INITVAL_25;
      38: row = INITVAL_26;
      39: row = INITVAL_27;
      40: row = INITVAL_28;
      41: row = INITVAL_29;
      42: row = INITVAL_2A;
      43: row = INITVAL_2B;
      44: row = INITVAL_2C;
      45: row = INITVAL_2D;
      46: row = INITVAL_2E;
      47: row = INITVAL_2F;
      48: row = INITVAL_30;
      49: row = INITVAL_31;
      50: row = INITVAL_32;
      51: row = INITVAL_33;
      52: row = INITVAL_34;
      53: row = INITVAL_35;
      54: row = INITVAL_36;
      55: row = INITVAL_37;
      56: row = INITVAL_38;
      57: row = INITVAL_39;
      58: row = INITVAL_3A;
      59: row = INITVAL_3B;
      60: row = INITVAL_3C;
      61: row = INITVAL_3D;
      62: row = INITVAL_3E;
      63: row = INITVAL_3F;
      default: row = 320'h0;
    endcase
  endfunction

  reg [17:0] memory [0:1023];
  integer word;

  initial begin
    if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: option not modelled");
    for (word = 0; word < 1024; word = word + 1) begin
      memory[word] = row(word / 16) >> (word % 16 * 20);
      if (WIDE && memory[word] != 18'd0) $fatal(1, "DP16KD %m: initial values of the 36-bit form");
    end
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire select_a = !(CSA2 || CSA1 || CSA0);
  wire select_b = !(CSB2 || CSB1 || CSB0);
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a = RESETMODE != "ASYNC" && RSTA;
  wire sync_reset_b = RESETMODE != "ASYNC" && RSTB;

  reg [17:0] out_a = 18'd0, out_b = 18'd0, out_low = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // 18-bit word of a port with its byte enables applied
  function automatic [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] enable);
    merge = {enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
  endfunction

  // port A, or the write port of the 36-bit form
  wire [9:0] row_a = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];

  always @(posedge CLKA or posedge async_reset_a)
    if (async_reset_a)
      out_a <= 18'd0;
    else if (CEA && select_a) begin
      if (WIDE) begin
        if (WEA) begin
          memory[row_a]     <= merge(memory[row_a], data_a, address_a[1:0]);
          memory[row_a + 1] <= merge(memory[row_a + 1], data_b, address_a[3:2]);
        end
      end else begin
        if (WEA) memory[row_a] <= merge(memory[row_a], data_a, address_a[1:0]);
        if (sync_reset_a)
          out_a <= 18'd0;
        else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          out_a <= memory[row_a];
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= merge(memory[row_a], data_a, address_a[1:0]);
      end
    end

  // port B, or the read port of the 36-bit form
  wire [9:0] row_b = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];

  always @(posedge CLKB or posedge async_reset_b)
    if (async_reset_b) begin
      out_b   <= 18'd0;
      out_low <= 18'd0;
    end else if (CEB && select_b) begin
      if (WIDE) begin
        if (sync_reset_b) begin
          out_low <= 18'd0;
          out_b   <= 18'd0;
        end else begin
          out_low <= memory[row_b];
          out_b   <= memory[row_b + 1];
        end
      end else begin
        if (WEB) memory[row_b] <= merge(memory[row_b], data_b, address_b[1:0]);
        if (sync_reset_b)
          out_b <= 18'd0;
        else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
          out_b <= memory[row_b];
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= merge(memory[row_b], data_b, address_b[1:0]);
      end
    end

endmodule
