module dve_clocks (
  input  logic genlock_clk,
  input  logic osc_25m,

  output logic clk_out,
  output logic clk_core,
  output logic clk_ctrl,
  output logic pll_lock
);

  // vco at 594 MHz, clkos phase aligned with clkop
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .CLKOP_DIV(4),
    .CLKOS_DIV(8),
    .CLKOP_CPHASE(3),
    .CLKOS_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) u_pll (
    .CLKI(genlock_clk),
    .CLKFB(clk_out),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_out),
    .CLKOS(clk_core),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2(),
    .CLKOS3(),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(),
    /* verilator lint_on PINCONNECTEMPTY */
    .LOCK(pll_lock)
  );

  assign clk_ctrl = osc_25m;

endmodule
