`timescale 1ps / 1ps

// Behavioural model for simulation, DEL_MODE "USER_DEFINED". The delay is
// tap x 25 ps with tap 0 to 127. LOADN low loads DEL_VALUE, and each falling
// edge of MOVE steps the tap once, up with DIRECTION low and down with it
// high, saturating at the ends. CFLAG flags the end in the current direction.
//
// Under Verilator Z follows A with no delay, and the testbench applies
// tap x 25 ps where it drives the pad, reading tap through its public name.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  reg [6:0] tap /*verilator public_flat_rd*/;

  initial begin
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127) begin
      $display("DELAYF %m: DEL_MODE \"%0s\" with DEL_VALUE %0d is not modelled", DEL_MODE, DEL_VALUE);
      $finish;
    end
    tap = DEL_VALUE[6:0];
  end

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN)
      tap <= DEL_VALUE[6:0];
    else if (!DIRECTION && tap != 7'd127)
      tap <= tap + 7'd1;
    else if (DIRECTION && tap != 7'd0)
      tap <= tap - 7'd1;
  end

  assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == 7'd127);

`ifdef VERILATOR
  assign Z = A;
`else
  localparam integer TAP_PS = 25;

  reg delayed;

  initial delayed = 1'b0;

  always @(A) delayed <= #(TAP_PS * tap) A;

  assign Z = delayed;
`endif

endmodule
