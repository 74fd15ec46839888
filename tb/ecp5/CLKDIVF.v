`timescale 1ps / 1ps

// Behavioural model for simulation, DIV "2.0" only. CDIVX toggles on every
// rising edge of CLKI and is held low while RST is high. A rising edge of
// ALIGNWD, sampled on CLKI, holds CDIVX for one CLKI cycle, which slips the
// divided clock by one edge clock period.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided;
  reg align_last;

  initial begin
    // verilator lint_off WIDTHEXPAND
    if (DIV != "2.0" || (GSR != "ENABLED" && GSR != "DISABLED")) begin
      $display("CLKDIVF %m: DIV \"%0s\" and GSR \"%0s\" are not modelled", DIV, GSR);
      $finish;
    end
    // verilator lint_on WIDTHEXPAND
    divided = 1'b0;
    align_last = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last)) divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule
