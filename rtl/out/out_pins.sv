module out_pins (
  input  logic        clk,
  input  logic [19:0] fill_word,
  input  logic [19:0] key_word,
  output logic [19:0] fill_d,
  output logic        fill_clk,
  output logic [19:0] key_d,
  output logic        key_clk
);

  // ODDRX1F keeps every output register in its I/O cell, with one value on
  // both halves for data
  for (genvar i = 0; i < 20; i++) begin : g_bit
    ODDRX1F u_fill (.SCLK(clk), .RST(1'b0), .D0(fill_word[i]), .D1(fill_word[i]), .Q(fill_d[i]));
    ODDRX1F u_key  (.SCLK(clk), .RST(1'b0), .D0(key_word[i]),  .D1(key_word[i]),  .Q(key_d[i]));
  end

  // forwarded clocks, inverted so that they rise in the middle of each word
  ODDRX1F u_fill_clk (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(fill_clk));
  ODDRX1F u_key_clk  (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(key_clk));

endmodule
