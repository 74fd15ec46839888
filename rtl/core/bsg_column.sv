module bsg_column (
  input  logic              clk_core,

  // ring outputs and the masks of the same lead column
  input  logic [25:0][17:0] ring_data,
  input  logic [1:0][25:0]  shadow_mask,
  input  logic [25:0]       border_mask,
  input  logic [25:0]       own_mask,
  input  logic              column_in,

  output logic [1:0][12:0]  column_sum,
  output logic [1:0][8:0]   column_max,
  output logic [1:0][8:0]   own_key
);

  localparam int MAX_STAGES = 5;

  // A window covers at most nine consecutive slots, so slots j and j + 13
  // are never selected together and each pair is merged with an OR first.
  logic [1:0][12:0][8:0] sum_keys;
  logic [1:0][12:0][8:0] max_keys;
  logic [25:0][17:0]     own_keys;

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 2; e++)
      for (int g = 0; g < 13; g++) begin
        sum_keys[e][g] <= (shadow_mask[e][g] ? ring_data[g][9*e +: 9] : 9'd0) |
                          (shadow_mask[e][g+13] ? ring_data[g+13][9*e +: 9] : 9'd0);
        max_keys[e][g] <= (border_mask[g] ? ring_data[g][9*e +: 9] : 9'd0) |
                          (border_mask[g+13] ? ring_data[g+13][9*e +: 9] : 9'd0);
      end

    // cleared through the register reset
    for (int j = 0; j < 26; j++) own_keys[j] <= own_mask[j] ? ring_data[j] : 18'd0;
  end

  // vertical box sum and dilation maximum, per pixel of the pair
  logic [1:0][8:0] maximum;

  for (genvar e = 0; e < 2; e++) begin : g_pixel
    bsg_vsum u_sum (
      .clk    (clk_core),
      .values (sum_keys[e]),
      .sum    (column_sum[e])
    );

    bsg_max #(.COUNT(13), .WIDTH(9), .BITS_PER_STAGE(2)) u_max (
      .clk     (clk_core),
      .values  (max_keys[e]),
      .mask    ('1),
      .maximum (maximum[e])
    );
  end

  // own key, aligned with the maximum
  logic [MAX_STAGES-1:0][17:0] own_pipe;
  logic [MAX_STAGES:0]         in_pipe;
  logic [17:0]                 own_any;

  always_comb begin
    own_any = '0;
    for (int j = 0; j < 26; j++) own_any = own_any | own_keys[j];
  end

  always_ff @(posedge clk_core) begin
    own_pipe <= {own_pipe[MAX_STAGES-2:0], own_any};
    in_pipe  <= {in_pipe[MAX_STAGES-1:0], column_in};
  end

  // columns from 960 on read as zero
  always_comb begin
    column_max = in_pipe[MAX_STAGES] ? maximum : '0;
    own_key    = in_pipe[MAX_STAGES] ? own_pipe[MAX_STAGES-1] : '0;
  end

endmodule
