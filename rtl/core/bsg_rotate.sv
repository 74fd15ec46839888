module bsg_rotate (
  input  logic        clk,

  // window indexed by age, the ring phase and a mask in slot order
  input  logic [25:0] window,
  input  logic [4:0]  phase,
  input  logic [25:0] keep,

  // window in slot order, two cycles later; keep applies from the second cycle
  output logic [25:0] slots
);

  // slot j holds age (phase - j) mod 26
  logic [25:0] stage [4];
  logic [25:0] half;
  logic [1:0]  phase_high;
  logic [25:0] turned;

  always_comb begin
    stage[0][0] = window[0];
    for (int i = 1; i < 26; i++) stage[0][i] = window[26 - i];
    for (int b = 0; b < 3; b++)
      for (int j = 0; j < 26; j++)
        stage[b+1][j] = phase[b] ? stage[b][(j + 26 - (1 << b)) % 26] : stage[b][j];
  end

  always_ff @(posedge clk) begin
    half       <= stage[3];
    phase_high <= phase[4:3];
  end

  always_comb begin
    turned = phase_high[0] ? {half[17:0], half[25:18]} : half;
    turned = phase_high[1] ? {turned[9:0], turned[25:10]} : turned;
  end

  always_ff @(posedge clk) slots <= turned & keep;

endmodule
