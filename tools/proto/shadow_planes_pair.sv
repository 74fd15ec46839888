module shadow_planes_pair (
  input  logic                   clk,

  // coefficients from the product engine, one bit a cycle, lowest first
  input  logic                   coef_bit,
  input  logic [2:0]             coef_write_a,
  input  logic [2:0]             coef_write_b,
  input  logic [2:0]             coef_write_c,

  // line registers, each advanced one bit a cycle for its width in horizontal blanking
  input  logic [2:0]             line_shift,
  input  logic                   line_first,

  // pair registers, at the output pair for dx and at the lead pair for dy and s
  input  logic                   output_load,
  input  logic                   output_step,
  input  logic                   lead_load,
  input  logic                   lead_step,
  input  logic                   soft_step,

  output logic [1:0][7:0]        pixel_dx,
  output logic [1:0][4:0]        column_dy,
  output logic [1:0][2:0]        column_soft
);

  localparam int WIDTH_X = 30;
  localparam int WIDTH_Y = 27;
  localparam int WIDTH_S = 25;

  logic [1:0][WIDTH_X-1:0] value_x;
  logic [1:0][WIDTH_Y-1:0] value_y;
  logic [1:0][WIDTH_S-1:0] value_s;

  shadow_plane #(.WIDTH(WIDTH_X)) u_plane_x (
    .clk, .coef_bit,
    .write_a (coef_write_a[0]), .write_b (coef_write_b[0]), .write_c (coef_write_c[0]),
    .line_shift (line_shift[0]), .line_first,
    .pair_load (output_load), .pair_step (output_step),
    .value (value_x)
  );

  shadow_plane #(.WIDTH(WIDTH_Y)) u_plane_y (
    .clk, .coef_bit,
    .write_a (coef_write_a[1]), .write_b (coef_write_b[1]), .write_c (coef_write_c[1]),
    .line_shift (line_shift[1]), .line_first,
    .pair_load (lead_load), .pair_step (lead_step),
    .value (value_y)
  );

  // the softness plane holds before column 0 and after column 1919
  shadow_plane #(.WIDTH(WIDTH_S)) u_plane_s (
    .clk, .coef_bit,
    .write_a (coef_write_a[2]), .write_b (coef_write_b[2]), .write_c (coef_write_c[2]),
    .line_shift (line_shift[2]), .line_first,
    .pair_load (lead_load), .pair_step (soft_step),
    .value (value_s)
  );

  // integer parts, clamped to the shipping ranges by their high bits
  logic [1:0][16:0] integer_x;
  logic [1:0][13:0] integer_y;
  logic [1:0][11:0] integer_s;

  always_comb
    for (int e = 0; e < 2; e++) begin
      integer_x[e] = value_x[e][WIDTH_X-1:13];
      integer_y[e] = value_y[e][WIDTH_Y-1:13];
      integer_s[e] = value_s[e][WIDTH_S-1:13];
    end

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      if (integer_x[e][16])
        pixel_dx[e] <= &integer_x[e][15:6] ? integer_x[e][7:0] : -8'sd64;
      else
        pixel_dx[e] <= |integer_x[e][15:7] || integer_x[e][6] && |integer_x[e][5:0] ? 8'sd64 : integer_x[e][7:0];

      if (integer_y[e][13])
        column_dy[e] <= '0;
      else
        column_dy[e] <= |integer_y[e][12:5] || integer_y[e][4] && |integer_y[e][3:0] ? 5'd16 : integer_y[e][4:0];

      if (integer_s[e][11])
        column_soft[e] <= '0;
      else
        column_soft[e] <= |integer_s[e][10:3] || integer_s[e][2] && |integer_s[e][1:0] ? 3'd4 : integer_s[e][2:0];
    end

endmodule
