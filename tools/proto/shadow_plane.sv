module shadow_plane #(
  parameter int WIDTH = 30
) (
  input  logic                  clk,

  input  logic                  coef_bit,
  input  logic                  write_a,
  input  logic                  write_b,
  input  logic                  write_c,

  input  logic                  line_shift,
  input  logic                  line_first,

  input  logic                  pair_load,
  input  logic                  pair_step,

  // even and odd sample of the pair
  output logic [1:0][WIDTH-1:0] value
);

  logic [WIDTH-1:0] slope_x;
  logic [WIDTH-1:0] slope_y;
  logic [WIDTH-1:0] offset;
  logic [WIDTH-1:0] line;
  logic [WIDTH-1:0] pair;
  logic             carry;

  // coefficients written serially, so they need no load multiplexer
  always_ff @(posedge clk) begin
    if (write_a) slope_x <= {coef_bit, slope_x[WIDTH-1:1]};
    if (write_b || line_shift) slope_y <= {write_b ? coef_bit : slope_y[0], slope_y[WIDTH-1:1]};
    if (write_c || line_shift && line_first) offset <= {write_c ? coef_bit : offset[0], offset[WIDTH-1:1]};
  end

  // line register, c on the first line and one bit of line + b a cycle after
  logic sum_bit;

  assign sum_bit = line_first ? offset[0] : line[0] ^ slope_y[0] ^ carry;

  always_ff @(posedge clk)
    if (line_shift) begin
      line   <= {sum_bit, line[WIDTH-1:1]};
      carry  <= !line_first && (line[0] & slope_y[0] | carry & (line[0] ^ slope_y[0]));
    end else begin
      carry  <= 1'b0;
    end

  // pair register, advanced by 2a, and the odd sample
  always_ff @(posedge clk)
    if (pair_load)      pair <= line;
    else if (pair_step) pair <= pair + {slope_x[WIDTH-2:0], 1'b0};

  assign value[0] = pair;
  assign value[1] = pair + slope_x;

endmodule
