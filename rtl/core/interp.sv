module interp #(
  parameter int V_FIRST = dve_pkg::V_FIRST_FULL
) (
  input  logic                    clk_core,
  input  logic                    rst_core,

  input  logic [10:0]             ras_line,
  input  logic                    ras_active,
  input  logic                    ras_line_start,

  input  logic signed [23:0]      coef_a,
  input  logic signed [23:0]      coef_b,
  input  logic [31:0]             coef_c,
  input  logic [31:0]             delta,

  output logic [1:0][31:0]        w_layer,
  output logic [1:0][31:0]        w_shadow
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  logic [31:0] step_sample;
  logic [31:0] step_pair;
  logic [31:0] step_line;

  assign step_sample = 32'(coef_a);
  assign step_pair   = step_sample << 1;
  assign step_line   = 32'(coef_b);

  // row values at x = 0
  logic        first_line;
  logic [31:0] row_layer;
  logic [31:0] row_shadow;

  assign first_line = ras_line == 11'(V_FIRST);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      row_layer  <= '0;
      row_shadow <= '0;
    end else if (ras_line_start && ras_active) begin
      row_layer  <= first_line ? coef_c : row_layer + step_line;
      row_shadow <= first_line ? coef_c + delta : row_shadow + step_line;
    end
  end

  // sample accumulators
  logic        start_pair;
  logic        active_pair;
  logic [31:0] even_layer;
  logic [31:0] even_shadow;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      start_pair  <= 1'b0;
      active_pair <= 1'b0;
    end else begin
      start_pair  <= ras_line_start && ras_active;
      active_pair <= ras_active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      even_layer  <= '0;
      even_shadow <= '0;
    end else if (start_pair) begin
      even_layer  <= row_layer;
      even_shadow <= row_shadow;
    end else if (active_pair) begin
      even_layer  <= even_layer + step_pair;
      even_shadow <= even_shadow + step_pair;
    end
  end

  // odd sample
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      w_layer  <= '0;
      w_shadow <= '0;
    end else begin
      w_layer  <= {even_layer + step_sample, even_layer};
      w_shadow <= {even_shadow + step_sample, even_shadow};
    end
  end

endmodule
