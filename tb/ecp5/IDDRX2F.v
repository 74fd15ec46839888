`timescale 1ps / 1ps

// Behavioural model for simulation. D is sampled on both edges of ECLK, and
// every SCLK cycle (ECLK / 2 from CLKDIVF) presents four bits on Q0 to Q3, Q0
// the earliest. The word moves at the rising edge of ECLK that ends the high
// phase of SCLK, so it is stable at the next rising edge of SCLK. A rising
// edge of ALIGNWD, sampled with the word, delays the word boundary by one bit.
// RST clears the outputs and the word boundary.
//
// A sample taken less than the setup time after D changed, or followed by a
// change of D within the hold time, takes a random value, so the training eye
// scan sees a failing region at every bit edge. The window is set with
// IDDRX2F_SETUP_PS and IDDRX2F_HOLD_PS (150 ps each by default).
`ifndef IDDRX2F_SETUP_PS
`define IDDRX2F_SETUP_PS 150
`endif
`ifndef IDDRX2F_HOLD_PS
`define IDDRX2F_HOLD_PS 150
`endif

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  localparam real SETUP = `IDDRX2F_SETUP_PS;
  localparam real HOLD = `IDDRX2F_HOLD_PS;

  // sample history, bits[7] the newest
  reg [7:0] bits;
  reg [1:0] slip;
  reg align_last;

  // edge and data change times
  integer edges;
  integer change_edge;
  realtime edge_time;
  realtime first_change;
  realtime last_change;

  initial begin
    // verilator lint_off WIDTHEXPAND
    if (GSR != "ENABLED" && GSR != "DISABLED") begin
      $display("IDDRX2F %m: GSR \"%0s\" is not modelled", GSR);
      $finish;
    end
    // verilator lint_on WIDTHEXPAND
    {Q3, Q2, Q1, Q0} = 4'd0;
    bits = 8'd0;
    slip = 2'd0;
    align_last = 1'b0;
    edges = 0;
    change_edge = -1;
    edge_time = 0.0;
    first_change = 0.0;
    last_change = 0.0;
  end

  always @(D) begin
    if (change_edge != edges) begin
      change_edge = edges;
      first_change = $realtime;
    end
    last_change = $realtime;
  end

  function automatic [3:0] word_at(input [7:0] history, input [1:0] shift);
    word_at = history[7 - shift -: 4];
  endfunction

  always @(posedge ECLK or negedge ECLK or posedge RST) begin : capture
    reg [7:0] checked;
    reg sample;
    integer noise;

    if (RST) begin
      bits <= 8'd0;
      slip <= 2'd0;
      align_last <= 1'b0;
      {Q3, Q2, Q1, Q0} <= 4'd0;
    end else begin
      noise = $random;
      checked = bits;
      if (change_edge == edges && first_change - edge_time < HOLD) checked[7] = ^noise[15:0];
      sample = D;
      if ($realtime - last_change < SETUP) sample = ^noise[31:16];

      if (ECLK && SCLK) begin
        align_last <= ALIGNWD;
        if (ALIGNWD && !align_last) begin
          slip <= slip + 2'd1;
          {Q3, Q2, Q1, Q0} <= word_at(checked, slip + 2'd1);
        end else begin
          {Q3, Q2, Q1, Q0} <= word_at(checked, slip);
        end
      end

      bits <= {sample, checked[7:1]};
      edge_time <= $realtime;
      edges <= edges + 1;
    end
  end

endmodule
