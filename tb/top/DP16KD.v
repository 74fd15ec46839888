`timescale 1ps / 1ps

// Netlist simulation model of the block RAM in the configurations synth_ecp5 uses: both
// ports 9 or 18 bits wide, or 36 bits with port A writing and port B reading, with no
// output register and chip selects tied off. In the 18-bit mode address bits 1:0 are the
// byte write enables, and in the 36-bit mode bits 3:0 of port A are.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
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
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                     DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
                     DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  reg [17:0] doa = 18'd0;
  reg [17:0] dob = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = dob;

  // 1024 rows of 18 bits; a 9-bit word is half a row and a 36-bit word two rows
  reg [17:0] rows [0:1023];

  wire [319:0] init [0:63];
  assign init[8'h00] = INITVAL_00; assign init[8'h01] = INITVAL_01; assign init[8'h02] = INITVAL_02;
  assign init[8'h03] = INITVAL_03; assign init[8'h04] = INITVAL_04; assign init[8'h05] = INITVAL_05;
  assign init[8'h06] = INITVAL_06; assign init[8'h07] = INITVAL_07; assign init[8'h08] = INITVAL_08;
  assign init[8'h09] = INITVAL_09; assign init[8'h0A] = INITVAL_0A; assign init[8'h0B] = INITVAL_0B;
  assign init[8'h0C] = INITVAL_0C; assign init[8'h0D] = INITVAL_0D; assign init[8'h0E] = INITVAL_0E;
  assign init[8'h0F] = INITVAL_0F; assign init[8'h10] = INITVAL_10; assign init[8'h11] = INITVAL_11;
  assign init[8'h12] = INITVAL_12; assign init[8'h13] = INITVAL_13; assign init[8'h14] = INITVAL_14;
  assign init[8'h15] = INITVAL_15; assign init[8'h16] = INITVAL_16; assign init[8'h17] = INITVAL_17;
  assign init[8'h18] = INITVAL_18; assign init[8'h19] = INITVAL_19; assign init[8'h1A] = INITVAL_1A;
  assign init[8'h1B] = INITVAL_1B; assign init[8'h1C] = INITVAL_1C; assign init[8'h1D] = INITVAL_1D;
  assign init[8'h1E] = INITVAL_1E; assign init[8'h1F] = INITVAL_1F; assign init[8'h20] = INITVAL_20;
  assign init[8'h21] = INITVAL_21; assign init[8'h22] = INITVAL_22; assign init[8'h23] = INITVAL_23;
  assign init[8'h24] = INITVAL_24; assign init[8'h25] = INITVAL_25; assign init[8'h26] = INITVAL_26;
  assign init[8'h27] = INITVAL_27; assign init[8'h28] = INITVAL_28; assign init[8'h29] = INITVAL_29;
  assign init[8'h2A] = INITVAL_2A; assign init[8'h2B] = INITVAL_2B; assign init[8'h2C] = INITVAL_2C;
  assign init[8'h2D] = INITVAL_2D; assign init[8'h2E] = INITVAL_2E; assign init[8'h2F] = INITVAL_2F;
  assign init[8'h30] = INITVAL_30; assign init[8'h31] = INITVAL_31; assign init[8'h32] = INITVAL_32;
  assign init[8'h33] = INITVAL_33; assign init[8'h34] = INITVAL_34; assign init[8'h35] = INITVAL_35;
  assign init[8'h36] = INITVAL_36; assign init[8'h37] = INITVAL_37; assign init[8'h38] = INITVAL_38;
  assign init[8'h39] = INITVAL_39; assign init[8'h3A] = INITVAL_3A; assign init[8'h3B] = INITVAL_3B;
  assign init[8'h3C] = INITVAL_3C; assign init[8'h3D] = INITVAL_3D; assign init[8'h3E] = INITVAL_3E;
  assign init[8'h3F] = INITVAL_3F;

  integer row;
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || DATA_WIDTH_A != DATA_WIDTH_B
        || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)) begin
      $display("DP16KD %m: configuration not modelled");
      $finish;
    end
    #0;
    for (row = 0; row < 1024; row = row + 1) rows[row] = init[row / 16][(row % 16) * 20 +: 18];
  end

  // one access of a 9 or 18-bit port
  task automatic access(input [13:0] ad, input [17:0] di, input we, input [8*16-1:0] mode, output [17:0] dout);
    reg [9:0] r;
    reg [17:0] old;
    begin
      if (DATA_WIDTH_A == 9) begin
        r = ad[13:4];
        old = rows[r];
        dout = {9'd0, ad[3] ? old[17:9] : old[8:0]};
        if (we) begin
          if (ad[3]) rows[r][17:9] = di[8:0];
          else rows[r][8:0] = di[8:0];
          if (mode == "WRITETHROUGH") dout = {9'd0, di[8:0]};
        end
      end else begin
        r = ad[13:4];
        old = rows[r];
        dout = old;
        if (we) begin
          if (ad[0]) rows[r][8:0] = di[8:0];
          if (ad[1]) rows[r][17:9] = di[17:9];
          if (mode == "WRITETHROUGH") dout = rows[r];
        end
      end
    end
  endtask

  reg [17:0] next_a, next_b;

  always @(posedge CLKA)
    if (CEA) begin
      if (WIDE) begin
        if (WEA) begin
          if (ada[0]) rows[{ada[13:5], 1'b0}][8:0] = dia[8:0];
          if (ada[1]) rows[{ada[13:5], 1'b0}][17:9] = dia[17:9];
          if (ada[2]) rows[{ada[13:5], 1'b1}][8:0] = dib[8:0];
          if (ada[3]) rows[{ada[13:5], 1'b1}][17:9] = dib[17:9];
        end
      end else begin
        access(ada, dia, WEA, WRITEMODE_A, next_a);
        if (!WEA || WRITEMODE_A != "NORMAL") doa <= next_a;
      end
    end

  always @(posedge CLKB)
    if (CEB) begin
      if (WIDE) begin
        doa <= rows[{adb[13:5], 1'b0}];
        dob <= rows[{adb[13:5], 1'b1}];
      end else begin
        access(adb, dib, WEB, WRITEMODE_B, next_b);
        if (!WEB || WRITEMODE_B != "NORMAL") dob <= next_b;
      end
    end

  always @(posedge RSTA) if (RESETMODE == "ASYNC" && !WIDE) doa <= 18'd0;
  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin
    dob <= 18'd0;
    if (WIDE) doa <= 18'd0;
  end

endmodule
