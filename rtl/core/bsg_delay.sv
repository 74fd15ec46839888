module bsg_delay #(
  parameter int WIDTH = 36,
  parameter int DELAY = 33
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  // read DELAY - 1 entries behind the write, then register
  localparam int DEPTH = 1 << $clog2(DELAY - 1);
  localparam int AW = $clog2(DEPTH);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
  logic [AW-1:0] write_addr;
  logic [AW-1:0] read_addr;

  assign read_addr = write_addr - AW'(DELAY - 1);

  always_ff @(posedge clk) begin
    mem[write_addr] <= din;
    dout <= mem[read_addr];
  end

  always_ff @(posedge clk) begin
    if (rst) write_addr <= '0;
    else     write_addr <= write_addr + 1'b1;
  end

endmodule
