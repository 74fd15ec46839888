module bsg_border #(
  parameter int DELAY = 33
) (
  input  logic            clk_core,
  input  logic            rst_core,

  // dilation maximum and own key of lead pair c
  input  logic [1:0][8:0] column_max,
  input  logic [1:0][8:0] own_key,

  input  logic [2:0]      width,

  output logic [1:0][8:0] border_max,
  output logic [1:0][8:0] output_key
);

  localparam int MAX_STAGES = 5;

  // pairs p + 2 down to p - 2 around output pair p
  logic [35:0]      delayed;
  logic [4:0][35:0] pairs;

  bsg_delay #(.WIDTH(36), .DELAY(DELAY)) u_delay (
    .clk  (clk_core),
    .rst  (rst_core),
    .din  ({own_key, column_max}),
    .dout (delayed)
  );

  always_ff @(posedge clk_core) pairs[4:1] <= pairs[3:0];
  assign pairs[0] = delayed;

  // horizontal maximum over samples x - r to x + r: samples 2p - r + 1 to
  // 2p + r are common to both pixels, 2p - r is added for the even pixel and
  // 2p + r + 1 for the odd one
  logic [9:0][8:0] samples;
  logic [7:0]      common_mask;
  logic [8:0]      common_max;
  logic [1:0][8:0] outer;
  logic [MAX_STAGES-1:0][1:0][8:0] outer_pipe;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      samples[2*i]     = pairs[4-i][8:0];
      samples[2*i + 1] = pairs[4-i][17:9];
    end
    for (int i = 0; i < 8; i++)
      common_mask[i] = i + 1 >= 5 - int'(width) && i + 1 <= 4 + int'(width);
    outer[0] = samples[4 - int'(width)];
    outer[1] = samples[5 + int'(width)];
  end

  bsg_max #(.COUNT(8), .WIDTH(9), .BITS_PER_STAGE(2)) u_max (
    .clk     (clk_core),
    .values  (samples[8:1]),
    .mask    (common_mask),
    .maximum (common_max)
  );

  always_ff @(posedge clk_core) outer_pipe <= {outer_pipe[MAX_STAGES-2:0], outer};

  always_comb
    for (int e = 0; e < 2; e++)
      border_max[e] = (outer_pipe[MAX_STAGES-1][e] > common_max) ? outer_pipe[MAX_STAGES-1][e] : common_max;

  // own key of pair p, aligned with the maximum
  logic [MAX_STAGES-1:0][17:0] own_pipe;

  always_ff @(posedge clk_core) own_pipe <= {own_pipe[MAX_STAGES-2:0], pairs[2][35:18]};
  assign output_key = own_pipe[MAX_STAGES-1];

endmodule
