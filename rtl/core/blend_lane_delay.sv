module blend_lane_delay #(
  parameter int WIDTH       = 1,
  parameter int DEPTH       = 1,
  parameter bit DISTRIBUTED = 1'b0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk_core,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int RAM_DEPTH = (DEPTH > 16) ? 16 : DEPTH;
  localparam int PRE_DEPTH = DEPTH - RAM_DEPTH;

  if (DEPTH == 0) begin : g_wire
    assign out_data = in_data;
  end else if (!DISTRIBUTED || DEPTH < 3) begin : g_pipe
    logic [DEPTH-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk_core) begin
      stage[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i - 1];
    end

    assign out_data = stage[DEPTH-1];
  end else begin : g_ram
    logic [WIDTH-1:0] ram_in;

    if (PRE_DEPTH == 0) begin : g_direct
      assign ram_in = in_data;
    end else begin : g_pre
      logic [PRE_DEPTH-1:0][WIDTH-1:0] stage;

      always_ff @(posedge clk_core) begin
        stage[0] <= in_data;
        for (int i = 1; i < PRE_DEPTH; i++) stage[i] <= stage[i - 1];
      end

      assign ram_in = stage[PRE_DEPTH-1];
    end

    // circular buffer in distributed ram with a registered read
    // only the distance between write and read address matters, so the
    // pointer has no reset and its initial value only keeps simulation known
    logic [WIDTH-1:0] ram [16];
    logic [3:0]       write_address;
    logic [3:0]       read_address;

    initial write_address = 4'd0;

    assign read_address = write_address - 4'(RAM_DEPTH - 1);

    always_ff @(posedge clk_core) begin
      ram[write_address] <= ram_in;
      write_address      <= write_address + 4'd1;
      out_data           <= ram[read_address];
    end
  end

endmodule
