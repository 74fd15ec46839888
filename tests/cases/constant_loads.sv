module constant_loads (
  input  logic       clk,
  input  logic [3:0] address,
  input  logic [3:0] data,
  output logic [3:0] delayed
);

  logic [3:0] store [16];
  logic [3:0] read_address;

  // delay line in distributed ram, written every cycle
  always_ff @(posedge clk) begin
    store[address] <= data;
    read_address <= address + 4'd1;
  end

  assign delayed = store[read_address];

endmodule
