module link_align #(
  parameter int SEARCH_LINES = 8,
  parameter int STEP_LINES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fmt,
  input  logic [31:0] nibbles,

  input  logic        search_start,
  input  logic        measure_start,
  input  logic        slip_start,
  output logic        done,
  output logic        ok,
  output logic [7:0]  pass,

  output logic [31:0] word,
  output logic [11:0] pos,
  output logic        pos_last
);

  // first blanking sample after the training burst at 1928 to 1943
  localparam logic [11:0] BURST_END = 12'd1944;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    MEASURE,
    SLIP_FIND,
    SLIP_CHECK
  } mode_t;

  function automatic logic steady_rotation(input logic [3:0] current, input logic [3:0] earlier);
    return current == earlier && (current == 4'h3 || current == 4'h6 || current == 4'hC || current == 4'h9);
  endfunction

  function automatic logic majority(input logic [7:0] hits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) count = count + {3'd0, hits[i]};
    return count >= 4'd5;
  endfunction

  // bit offset of 0011 in a steady rotation, earliest bit first
  function automatic logic [1:0] rotation(input logic [3:0] nibble);
    case (nibble)
      4'h6:    return 2'd1;
      4'hC:    return 2'd2;
      4'h9:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0] pick(input logic [7:0] history, input logic [1:0] start);
    return history[{1'b0, start} +: 4];
  endfunction

  logic [11:0] h_before_last;
  logic        wrap;

  assign h_before_last = fmt ? 12'd2198 : 12'd2638;
  assign pos_last = wrap;

  // position flags, registered from the position one sample before
  logic near_end, seen_point;
  logic window_arm, window, window_middle, window_end;
  logic edge_arm, edges, edge_end;

  always_ff @(posedge clk) begin
    near_end <= pos >= BURST_END - 12'd2 && pos <= BURST_END;
    seen_point <= pos == BURST_END + 12'd7;
    window_arm <= pos == 12'd1930;
    window <= pos >= 12'd1931 && pos <= 12'd1938;
    window_middle <= pos == 12'd1935;
    window_end <= pos == 12'd1939;
    edge_arm <= pos == 12'd1936;
    edges <= pos >= 12'd1937 && pos <= 12'd1951;
    edge_end <= pos == 12'd1953;
  end

  // The nibbles come from the lane registers of the receiver, and the
  // capture register is the only register between them and the logic. The
  // bit slip below takes one stage where a rotation and a nibble delay would
  // take two, so the word keeps its latency.
  logic [31:0] raw, prev, prev2;

  always_ff @(posedge clk) begin
    raw <= nibbles;
    prev <= raw;
    prev2 <= prev;
  end

  // per-pair bit slip: slip[1:0] is the bit offset within the last two
  // nibbles, and a clear slip[2] delays the pair by one more nibble
  logic [23:0] slip;

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++)
      word[4*p +: 4] <= pick(slip[3*p + 2] ? {raw[4*p +: 4], prev[4*p +: 4]} : {prev[4*p +: 4], prev2[4*p +: 4]},
                             slip[3*p +: 2]);

  // burst detection on the raw nibbles
  logic [7:0] good;
  logic       train_hit;
  logic [4:0] run;
  logic       candidate;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) good[p] <= steady_rotation(raw[4*p +: 4], prev[4*p +: 4]);
    train_hit <= majority(good);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= '0;
    else if (train_hit) run <= run == 5'd31 ? run : run + 5'd1;
    else run <= '0;
  end

  always_ff @(posedge clk) candidate <= !train_hit && run >= 5'd10 && run <= 5'd20;

  // burst ends after the slip
  logic [7:0] is3, is3_last;
  logic       all3;

  always_comb
    for (int p = 0; p < 8; p++) is3[p] = word[4*p +: 4] == 4'h3;

  always_ff @(posedge clk) begin
    is3_last <= is3;
    all3 <= is3 == 8'hFF;
  end

  // the sample position is loaded one cycle after the decision, with the
  // position of the word then in the pipeline
  logic        load;
  logic [11:0] load_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos <= '0;
      wrap <= 1'b0;
    end else if (load) begin
      pos <= load_value;
      wrap <= 1'b0;
    end else begin
      pos <= wrap ? 12'd0 : pos + 12'd1;
      wrap <= pos == h_before_last;
    end
  end

  // command engine
  mode_t       mode;
  logic [7:0]  lines;
  logic        hypothesis, seen;
  logic        confirmed;
  logic        armed;
  logic [7:0]  windows;
  logic [7:0]  pass_acc;
  logic [31:0] train;
  logic [7:0]  in_run, found, ending;
  logic [7:0]  last_group, early_group, older;
  logic        ended_before, adjacent, groups_good;
  logic [4:0]  run3;

  assign ending = in_run & ~is3_last & ~found;

  always_ff @(posedge clk)
    groups_good <= found == 8'hFF && older == 8'd0 && (early_group == 8'd0 || adjacent);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode <= IDLE;
      load <= 1'b0;
      load_value <= '0;
      slip <= {8{3'd4}};
      lines <= '0;
      hypothesis <= 1'b0;
      seen <= 1'b0;
      confirmed <= 1'b0;
      armed <= 1'b0;
      windows <= '0;
      pass_acc <= '0;
      train <= '0;
      in_run <= '0;
      found <= '0;
      last_group <= '0;
      early_group <= '0;
      older <= '0;
      ended_before <= 1'b0;
      adjacent <= 1'b0;
      run3 <= '0;
      done <= 1'b0;
      ok <= 1'b0;
      pass <= '0;
    end else begin
      done <= 1'b0;
      load <= 1'b0;
      if (wrap && lines != 8'hFF) lines <= lines + 8'd1;

      case (mode)
        // three sightings one line apart
        SEARCH: begin
          if (hypothesis && seen_point) begin
            seen <= 1'b0;
            if (!seen) hypothesis <= 1'b0;
          end
          if (candidate) begin
            if (!hypothesis) begin
              hypothesis <= 1'b1;
              seen <= 1'b1;
              confirmed <= 1'b0;
              load <= 1'b1;
              load_value <= BURST_END + 12'd2;
            end else if (near_end) begin
              seen <= 1'b1;
              confirmed <= 1'b1;
              load <= 1'b1;
              load_value <= BURST_END + 12'd2;
              if (confirmed) begin
                done <= 1'b1;
                ok <= 1'b1;
                mode <= IDLE;
              end
            end
          end
          if (lines == SEARCH_LINES[7:0]) begin
            done <= 1'b1;
            ok <= 1'b0;
            mode <= IDLE;
          end
        end

        // steady rotations across the middle of the burst
        MEASURE: begin
          if (window_arm) armed <= 1'b1;
          if (armed && window) pass_acc <= pass_acc & good;
          if (armed && window_middle) train <= prev;
          if (armed && window_end) begin
            windows <= windows + 8'd1;
            if (windows == STEP_LINES[7:0] - 8'd1) begin
              done <= 1'b1;
              ok <= 1'b1;
              pass <= pass_acc;
              mode <= IDLE;
            end
          end
        end

        // where each pair's burst ends after the bit slip: the pairs that end
        // one word before the last group get one more nibble of delay
        SLIP_FIND: begin
          if (edge_arm) armed <= 1'b1;
          if (armed && edges) begin
            in_run <= in_run | is3_last;
            found <= found | ending;
            ended_before <= ending != 8'd0;
            if (ending != 8'd0) begin
              older <= older | early_group;
              early_group <= last_group;
              last_group <= ending;
              adjacent <= ended_before;
            end
          end
          if (armed && edge_end) begin
            if (groups_good) begin
              for (int p = 0; p < 8; p++)
                if (early_group[p]) slip[3*p + 2] <= 1'b0;
              mode <= SLIP_CHECK;
              lines <= '0;
              run3 <= '0;
            end else begin
              done <= 1'b1;
              ok <= 1'b0;
              mode <= IDLE;
            end
          end
        end

        // every pair ends the burst together, which fixes the sample position
        SLIP_CHECK: begin
          if (all3) begin
            run3 <= run3 == 5'd31 ? run3 : run3 + 5'd1;
          end else begin
            run3 <= '0;
            if (run3 >= 5'd12) begin
              load <= 1'b1;
              load_value <= BURST_END + 12'd3;
              done <= 1'b1;
              ok <= 1'b1;
              mode <= IDLE;
            end
          end
          if (lines == 8'd2) begin
            done <= 1'b1;
            ok <= 1'b0;
            mode <= IDLE;
          end
        end

        default: ;
      endcase

      if (search_start) begin
        mode <= SEARCH;
        lines <= '0;
        hypothesis <= 1'b0;
        seen <= 1'b0;
      end
      if (measure_start) begin
        mode <= MEASURE;
        armed <= 1'b0;
        windows <= '0;
        pass_acc <= '1;
      end
      if (slip_start) begin
        for (int p = 0; p < 8; p++) slip[3*p +: 3] <= {1'b1, rotation(train[4*p +: 4])};
        mode <= SLIP_FIND;
        armed <= 1'b0;
        in_run <= '0;
        found <= '0;
        last_group <= '0;
        early_group <= '0;
        older <= '0;
        ended_before <= 1'b0;
        adjacent <= 1'b0;
      end
    end
  end

endmodule
