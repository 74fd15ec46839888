module core_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // long delays go to distributed RAM to spare flip-flops
  localparam int RAM_MIN_DEPTH = 8;

  if (DEPTH == 0) begin : g_wire
    assign out_data = in_data;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_clk;
    assign unused_clk = clk;
    /* verilator lint_on UNUSEDSIGNAL */
  end else if (DEPTH < RAM_MIN_DEPTH) begin : g_shift
    logic [DEPTH-1:0][WIDTH-1:0] stages;

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) stages[i] <= stages[i - 1];
    end

    assign out_data = stages[DEPTH-1];
  end else begin : g_ram
    // a word is read DEPTH - 2 cycles after it was written and passes two
    // registers, the input one and the output one
    localparam int SLOTS = DEPTH - 2;
    localparam int POINTER_WIDTH = $clog2(SLOTS);

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] slots [SLOTS];

    // the pointer needs no reset, only a legal start value
    /* verilator lint_off PROCASSINIT */
    logic [POINTER_WIDTH-1:0] pointer = '0;
    /* verilator lint_on PROCASSINIT */
    logic [WIDTH-1:0] in_stage;

    always_ff @(posedge clk) begin
      in_stage <= in_data;
      slots[pointer] <= in_stage;
      out_data <= slots[pointer];
      pointer <= (pointer == POINTER_WIDTH'(SLOTS - 1)) ? '0 : pointer + 1'b1;
    end
  end

endmodule
