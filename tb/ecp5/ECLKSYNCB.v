`timescale 1ps / 1ps

// Behavioural model for simulation. STOP passes a two-stage synchronizer on
// the falling edge of ECLKI, so ECLKO stops and restarts only while the clock
// is low and never gives a runt pulse.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg [1:0] run;

  initial run = 2'b00;

  always @(negedge ECLKI) run <= {run[0], ~STOP};

  assign ECLKO = ECLKI & run[1];

endmodule
