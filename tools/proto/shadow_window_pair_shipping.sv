module shadow_window_pair_shipping (
  input  logic             clk,

  input  logic [1:0][4:0]  column_dy,
  input  logic [1:0][2:0]  column_soft,
  input  logic             lead_in,
  input  logic [4:0]       phase,
  input  logic [25:0]      keep,

  output logic [1:0][25:0] shadow_mask
);

  // the shipping window and rotator, one per column
  logic [1:0][25:0] shadow_window;

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 26; i++)
        shadow_window[e][i] <= i >= 5 + int'(column_dy[e]) - int'(column_soft[e]) &&
                               i <= 5 + int'(column_dy[e]) + int'(column_soft[e]);

  for (genvar e = 0; e < 2; e++) begin : g_rotate
    bsg_rotate u_rotate (
      .clk    (clk),
      .window (shadow_window[e] & {26{lead_in}}),
      .phase  (phase),
      .keep   (keep),
      .slots  (shadow_mask[e])
    );
  end

endmodule
