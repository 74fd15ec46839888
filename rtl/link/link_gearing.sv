module link_gearing (
  input  logic        pin_clk,
  input  logic [7:0]  pin_d,

  input  logic        eclk_stop,
  input  logic        gear_reset,
  input  logic [7:0]  delay_loadn,
  input  logic [7:0]  delay_move,

  output logic        clk_link,
  output logic [31:0] nibbles
);

  logic eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (pin_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (eclk),
    .RST     (gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link)
  );

  // one delay line and 1:4 gearbox per pair, earliest bit on Q0
  for (genvar p = 0; p < 8; p++) begin : pair
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (pin_d[p]),
      .LOADN     (delay_loadn[p]),
      .MOVE      (delay_move[p]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX2F iddr (
      .D       (delayed),
      .SCLK    (clk_link),
      .ECLK    (eclk),
      .RST     (gear_reset),
      .ALIGNWD (1'b0),
      .Q0      (nibbles[4*p]),
      .Q1      (nibbles[4*p+1]),
      .Q2      (nibbles[4*p+2]),
      .Q3      (nibbles[4*p+3])
    );
  end

endmodule
