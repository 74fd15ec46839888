module bsg_max #(
  parameter int COUNT          = 13,
  parameter int WIDTH          = 9,
  parameter int BITS_PER_STAGE = 2
) (
  input  logic                        clk,
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  input  logic [COUNT-1:0]            mask,
  output logic [WIDTH-1:0]            maximum
);

  localparam int STAGES = (WIDTH + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  // Bits are decided from the top down. A candidate that lacks a bit some
  // other candidate has is dropped, so the survivors carry the maximum.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LOW  = (WIDTH - s * BITS_PER_STAGE > BITS_PER_STAGE) ?
                          WIDTH - s * BITS_PER_STAGE - BITS_PER_STAGE : 0;
    localparam int BITS = WIDTH - s * BITS_PER_STAGE - LOW;

    logic [COUNT-1:0][LOW+BITS-1:0] stage_values;
    logic [COUNT-1:0]               stage_cand;
    logic [WIDTH-1:0]               stage_result;

    if (s == 0) begin : g_first
      assign stage_values = values;
      assign stage_cand   = mask;
      assign stage_result = '0;
    end else begin : g_next
      assign stage_values = g_stage[s-1].g_pass.next_values;
      assign stage_cand   = g_stage[s-1].g_pass.next_cand;
      assign stage_result = g_stage[s-1].g_pass.next_result;
    end

    // bit columns of this stage, top bit first
    wire [BITS*COUNT-1:0] columns;

    for (genvar i = 0; i < BITS; i++) begin : g_bit
      for (genvar j = 0; j < COUNT; j++) begin : g_value
        assign columns[i*COUNT + j] = stage_values[j][LOW + BITS - 1 - i];
      end
    end

    logic [COUNT-1:0] cand;
    logic [COUNT-1:0] hits;
    logic [WIDTH-1:0] result;

    always_comb begin
      cand   = stage_cand;
      result = stage_result;
      hits   = '0;
      for (int i = 0; i < BITS; i++) begin
        hits = cand & columns[i*COUNT +: COUNT];
        result[LOW + BITS - 1 - i] = |hits;
        if (|hits) cand = hits;
      end
    end

    if (s + 1 < STAGES) begin : g_pass
      logic [COUNT-1:0][LOW-1:0] next_values;
      logic [COUNT-1:0]          next_cand;
      logic [WIDTH-1:0]          next_result;

      always_ff @(posedge clk) begin
        for (int j = 0; j < COUNT; j++) next_values[j] <= stage_values[j][LOW-1:0];
        next_cand   <= cand;
        next_result <= result;
      end
    end else begin : g_last
      always_ff @(posedge clk) maximum <= result;
    end
  end

endmodule
