`timescale 1ps / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter integer LOCK_EDGES = 32,
  parameter integer LOSS_TIME = 50000
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // clkop follows clki edge for edge, so only equal input and feedback
  // dividers are modelled, and clkos divides clkop by an integer ratio
  localparam integer RATIO = CLKOS_DIV / CLKOP_DIV;

  initial begin
    if (FEEDBK_PATH != "CLKOP" || CLKFB_DIV != CLKI_DIV || RATIO * CLKOP_DIV != CLKOS_DIV) begin
      $display("EHXPLLL model: unsupported setting in %m");
      $finish;
    end
  end

  integer edges = 0;
  integer phase = 0;
  real    last_edge = 0.0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    LOCK  = 1'b0;
  end

  // both outputs change in one process, so every clocked process sees its
  // edge before any register of the other domain updates
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      LOCK  = 1'b0;
    end else begin
      // a gap in the input clock drops the lock at the first edge after it,
      // because the testbench steps time itself and a delay inside the model
      // would miss its time slot
      if (LOCK && $realtime - last_edge >= LOSS_TIME) begin
        edges = 0;
        LOCK  = 1'b0;
        CLKOS = 1'b0;
      end
      last_edge = $realtime;
      if (edges < LOCK_EDGES) edges = edges + 1;
      if (edges == LOCK_EDGES && !LOCK) begin
        LOCK  = 1'b1;
        phase = 0;
      end
      if (LOCK) begin
        CLKOP = 1'b1;
        if (phase == 0) CLKOS = CLKOS_ENABLE == "ENABLED";
        if (2 * phase == RATIO) CLKOS = 1'b0;
        phase = (phase + 1) % RATIO;
      end
    end
  end

  always @(negedge CLKI) begin
    if (LOCK) begin
      CLKOP = 1'b0;
      if (RATIO == 1) CLKOS = 1'b0;
    end
  end

  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
