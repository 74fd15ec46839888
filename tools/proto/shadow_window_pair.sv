module shadow_window_pair (
  input  logic             clk,

  // column windows of a pair, the ring phase and the usable slots
  input  logic [1:0][4:0]  column_dy,
  input  logic [1:0][2:0]  column_soft,
  input  logic             lead_in,
  input  logic [4:0]       phase,
  input  logic [25:0]      keep,

  // slot masks, three cycles after the window
  output logic [1:0][25:0] shadow_mask
);

  // top age of each window and its box pattern
  logic [1:0][4:0] top_age;
  logic [1:0][8:0] pattern;

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      top_age[e] <= 5'd5 + column_dy[e] + 5'(column_soft[e]);
      for (int t = 0; t < 9; t++) pattern[e][t] <= t <= 2 * int'(column_soft[e]);
    end

  // Slot j holds age (phase - j) mod 26, so the window starts at slot
  // (phase - top_age) mod 26 and runs up for 2s + 1 slots.
  logic [1:0][4:0]  start;
  logic [1:0][15:0] low_turn;
  logic [1:0][4:3]  start_high;

  always_comb
    for (int e = 0; e < 2; e++)
      start[e] = phase >= top_age[e] ? phase - top_age[e] : phase + 5'd26 - top_age[e];

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      low_turn[e]   <= 16'({7'd0, pattern[e] & {9{lead_in}}} << start[e][2:0]);
      start_high[e] <= start[e][4:3];
    end

  // shifts by 8 and 16, the last one folded modulo 26
  logic [1:0][23:0] mid_turn;
  logic [1:0][25:0] turned;

  always_comb
    for (int e = 0; e < 2; e++) begin
      mid_turn[e] = start_high[e][3] ? {low_turn[e], 8'd0} : {8'd0, low_turn[e]};
      for (int j = 0; j < 26; j++)
        turned[e][j] = start_high[e][4] ? ((j + 10) % 26 < 24 && mid_turn[e][(j + 10) % 26 % 24])
                                        : (j < 24 && mid_turn[e][j % 24]);
    end

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++) shadow_mask[e] <= turned[e] & keep;

endmodule
