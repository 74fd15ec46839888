`timescale 1ps / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg rise_data = 1'b0;
  reg fall_data = 1'b0;
  reg fall_hold = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_hold <= 1'b0;
    else     fall_hold <= fall_data;
  end

  // d0 leads while sclk is high, d1 while it is low
  assign Q = SCLK ? rise_data : fall_hold;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
