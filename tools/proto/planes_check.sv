module planes_check;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic             coef_bit;
  logic [2:0]       coef_write_a;
  logic [2:0]       coef_write_b;
  logic [2:0]       coef_write_c;
  logic [2:0]       line_shift;
  logic             line_first;
  logic             output_load;
  logic             output_step;
  logic             lead_load;
  logic             lead_step;
  logic             soft_step;
  logic [1:0][7:0]  pixel_dx;
  logic [1:0][4:0]  column_dy;
  logic [1:0][2:0]  column_soft;

  shadow_planes_pair u_planes (.*);

  localparam int WIDTHS [3] = '{30, 27, 25};

  longint coef_a [3];
  longint coef_b [3];
  longint coef_c [3];
  int     checked = 0;
  int     errors  = 0;

  function automatic longint wrap(longint value, int bits);
    longint m = longint'(1) << bits;
    value = value & (m - 1);
    return value >= (m >> 1) ? value - m : value;
  endfunction

  function automatic longint expected(int plane, int x, int y);
    longint p = wrap(coef_a[plane] * x + coef_b[plane] * y + coef_c[plane], WIDTHS[plane]);
    longint v = p >>> 13;
    longint low  = plane == 0 ? -64 : 0;
    longint high = plane == 0 ? 64 : plane == 1 ? 16 : 4;
    return v > high ? high : v < low ? low : v;
  endfunction

  task automatic write_coef(int plane, int which, longint value);
    for (int i = 0; i < WIDTHS[plane]; i++) begin
      @(negedge clk);
      coef_bit     = value[i];
      coef_write_a = which == 0 ? 3'(1 << plane) : 3'd0;
      coef_write_b = which == 1 ? 3'(1 << plane) : 3'd0;
      coef_write_c = which == 2 ? 3'(1 << plane) : 3'd0;
    end
    @(negedge clk);
    coef_write_a = '0;
    coef_write_b = '0;
    coef_write_c = '0;
  endtask

  task automatic advance_line(bit first);
    @(negedge clk);
    line_first = first;
    for (int i = 0; i < 30; i++) begin
      line_shift = {i < WIDTHS[2], i < WIDTHS[1], i < WIDTHS[0]};
      @(negedge clk);
    end
    line_shift = '0;
    line_first = 1'b0;
  endtask

  // planes chosen at random within the widths, lines of 40 pairs
  initial begin
    {coef_bit, coef_write_a, coef_write_b, coef_write_c, line_shift, line_first} = '0;
    {output_load, output_step, lead_load, lead_step, soft_step} = '0;

    for (int frame = 0; frame < 200; frame++) begin
      for (int plane = 0; plane < 3; plane++) begin
        longint span = longint'(1) << (WIDTHS[plane] - 1);
        coef_a[plane] = longint'($urandom_range(2 * 140000)) - 140000;
        coef_b[plane] = longint'($urandom_range(2 * 140000)) - 140000;
        coef_c[plane] = wrap({$urandom, $urandom}, WIDTHS[plane]) % (span / 4);
        write_coef(plane, 0, coef_a[plane]);
        write_coef(plane, 1, coef_b[plane]);
        write_coef(plane, 2, coef_c[plane]);
      end

      for (int y = 0; y < 6; y++) begin
        advance_line(y == 0);
        @(negedge clk);
        output_load = 1'b1;
        lead_load   = 1'b1;
        @(negedge clk);
        output_load = 1'b0;
        lead_load   = 1'b0;
        for (int p = 0; p < 40; p++) begin
          #2;
          if (p > 0) begin
            for (int e = 0; e < 2; e++) begin
              checked++;
              if (longint'(signed'(pixel_dx[e])) != expected(0, 2 * (p - 1) + e, y) ||
                  longint'(column_dy[e]) != expected(1, 2 * (p - 1) + e, y) ||
                  longint'(column_soft[e]) != expected(2, 2 * (p - 1) + e, y)) begin
                errors++;
                if (errors < 5)
                  $display("mismatch frame %0d line %0d sample %0d: %0d %0d %0d against %0d %0d %0d", frame, y,
                           2 * (p - 1) + e, signed'(pixel_dx[e]), column_dy[e], column_soft[e],
                           expected(0, 2 * (p - 1) + e, y), expected(1, 2 * (p - 1) + e, y),
                           expected(2, 2 * (p - 1) + e, y));
              end
            end
          end
          @(negedge clk);
          output_step = 1'b1;
          lead_step   = 1'b1;
          soft_step   = 1'b1;
          @(negedge clk);
          output_step = 1'b0;
          lead_step   = 1'b0;
          soft_step   = 1'b0;
        end
      end
    end

    $display("planes_check: %0d samples, %0d mismatches", checked, errors);
    if (errors != 0 || checked != 200 * 6 * 39 * 2) $fatal(1, "planes_check failed");
    $finish;
  end

endmodule
