module bsg_vsum (
  input  logic             clk,
  input  logic [12:0][8:0] values,
  output logic [12:0]      sum
);

  // Every level is registered. A two-level cone of adds is merged into a
  // carry-save tree in LUTs by synthesis, which costs more than carry chains.
  logic [6:0][9:0]   level_1;
  logic [3:0][10:0]  level_2;
  logic [1:0][11:0]  level_3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) level_1[j] <= {1'b0, values[2*j]} + {1'b0, values[2*j+1]};
    level_1[6] <= {1'b0, values[12]};

    for (int j = 0; j < 3; j++) level_2[j] <= {1'b0, level_1[2*j]} + {1'b0, level_1[2*j+1]};
    level_2[3] <= {1'b0, level_1[6]};

    for (int j = 0; j < 2; j++) level_3[j] <= {1'b0, level_2[2*j]} + {1'b0, level_2[2*j+1]};

    // at most nine lines are ever selected, so 13 bits hold the sum
    sum <= {1'b0, level_3[0]} + {1'b0, level_3[1]};
  end

endmodule
