module sat_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_in,
  output logic [15:0] count
);

  // an event in the cycle of a clear is counted after it
  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else if (clear)
      count <= {15'd0, event_in};
    else if (event_in && count != 16'hFFFF)
      count <= count + 1'b1;

endmodule
