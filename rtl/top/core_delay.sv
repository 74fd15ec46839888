module core_delay #(
  parameter int WIDTH     = 1,
  parameter int DEPTH     = 1,
  parameter bit BLOCK_RAM = 1'b0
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
  end else if (BLOCK_RAM) begin : g_block
    // the read address runs one slot ahead of the write address, so no slot
    // is read in the cycle it is written; a word is read DEPTH - 2 cycles
    // after it was written and passes the input register and the read
    // register of the block ram. no_rw_check tells synthesis so, which
    // would otherwise add collision logic behind the block ram outputs
    localparam int SLOTS = DEPTH - 1;
    localparam int POINTER_WIDTH = $clog2(SLOTS);

    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] slots [SLOTS];

    /* verilator lint_off PROCASSINIT */
    logic [POINTER_WIDTH-1:0] write_pointer = '0;
    logic [POINTER_WIDTH-1:0] read_pointer = POINTER_WIDTH'(1);
    /* verilator lint_on PROCASSINIT */
    logic [WIDTH-1:0] in_stage;

    always_ff @(posedge clk) begin
      in_stage <= in_data;
      slots[write_pointer] <= in_stage;
      out_data <= slots[read_pointer];
      write_pointer <= (write_pointer == POINTER_WIDTH'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      read_pointer  <= (read_pointer == POINTER_WIDTH'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
    end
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
