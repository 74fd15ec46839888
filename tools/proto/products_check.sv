module products_check;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic              start;
  logic [23:0]       coef_a;
  logic [23:0]       coef_b;
  logic [31:0]       coef_c;
  logic              mode;
  logic [15:0]       gain_x;
  logic [12:0]       gain_y;
  logic [10:0]       gain_soft;
  logic [23:0]       w_ref;
  logic signed [7:0] setting_dx;
  logic [4:0]        setting_dy;
  logic [2:0]        setting_soft;
  logic              coef_bit;
  logic [2:0]        coef_write_a;
  logic [2:0]        coef_write_b;
  logic [2:0]        coef_write_c;
  logic              busy;

  shadow_products u_products (.*);

  // the plane coefficients as the engine writes them
  logic [2:0][29:0] got_a;
  logic [2:0][29:0] got_b;
  logic [2:0][29:0] got_c;
  int               count_a [3];
  int               count_b [3];
  int               count_c [3];

  always_ff @(posedge clk)
    for (int k = 0; k < 3; k++) begin
      if (coef_write_a[k]) begin got_a[k][count_a[k]] <= coef_bit; count_a[k] <= count_a[k] + 1; end
      if (coef_write_b[k]) begin got_b[k][count_b[k]] <= coef_bit; count_b[k] <= count_b[k] + 1; end
      if (coef_write_c[k]) begin got_c[k][count_c[k]] <= coef_bit; count_c[k] <= count_c[k] + 1; end
    end

  localparam int WIDTHS [3] = '{30, 27, 25};

  function automatic longint wrap(longint value, int bits);
    longint m = longint'(1) << bits;
    value = value & (m - 1);
    return value >= (m >> 1) ? value - m : value;
  endfunction

  int errors  = 0;
  int checked = 0;

  task automatic run_case();
    longint g [3];
    longint t [3];
    longint a, b, c, h, want_a, want_b, want_c;

    for (int k = 0; k < 3; k++) begin count_a[k] = 0; count_b[k] = 0; count_c[k] = 0; end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (busy) @(negedge clk);
    repeat (3) @(negedge clk);

    g[0] = mode ? longint'(signed'(gain_x)) : 0;
    g[1] = mode ? longint'(signed'(gain_y)) : 0;
    g[2] = mode ? longint'(signed'(gain_soft)) : 0;
    t[0] = longint'(setting_dx);
    t[1] = longint'(setting_dy);
    t[2] = longint'(setting_soft);
    a = longint'(signed'(coef_a));
    b = longint'(signed'(coef_b));
    c = longint'(signed'(coef_c));
    h = c - (longint'(signed'(w_ref)) <<< 8);

    for (int k = 0; k < 3; k++) begin
      want_a = wrap((g[k] * a + (1 << 18)) >>> 19, WIDTHS[k]);
      want_b = wrap((g[k] * b + (1 << 18)) >>> 19, WIDTHS[k]);
      want_c = wrap((t[k] <<< 13) + (1 << 12) + ((g[k] * h + (1 << 18)) >>> 19), WIDTHS[k]);
      checked++;
      if (count_a[k] != WIDTHS[k] || count_b[k] != WIDTHS[k] || count_c[k] != WIDTHS[k] ||
          wrap(longint'(got_a[k]), WIDTHS[k]) != want_a || wrap(longint'(got_b[k]), WIDTHS[k]) != want_b ||
          wrap(longint'(got_c[k]), WIDTHS[k]) != want_c) begin
        errors++;
        if (errors < 5)
          $display("mismatch plane %0d: %0d %0d %0d against %0d %0d %0d (bits %0d %0d %0d)", k,
                   wrap(longint'(got_a[k]), WIDTHS[k]), wrap(longint'(got_b[k]), WIDTHS[k]),
                   wrap(longint'(got_c[k]), WIDTHS[k]), want_a, want_b, want_c, count_a[k], count_b[k], count_c[k]);
      end
    end
  endtask

  // extremes of every format, then random sets
  initial begin
    start = 1'b0;
    for (int n = 0; n < 3000; n++) begin
      mode         = n % 5 != 0;
      coef_a       = n < 8 ? (n[0] ? 24'h800000 : 24'h7FFFFF) : 24'($urandom);
      coef_b       = n < 8 ? (n[1] ? 24'h800000 : 24'h7FFFFF) : 24'($urandom);
      coef_c       = n < 8 ? (n[2] ? 32'h80000000 : 32'h7FFFFFFF) : $urandom;
      w_ref        = n < 8 ? (n[2] ? 24'h7FFFFF : 24'h800000) : 24'($urandom);
      gain_x       = n < 8 ? (n[0] ? 16'h8000 : 16'h7FFF) : 16'($urandom);
      gain_y       = n < 8 ? (n[1] ? 13'h1000 : 13'h0FFF) : 13'($urandom);
      gain_soft    = n < 8 ? (n[2] ? 11'h400 : 11'h3FF) : 11'($urandom);
      setting_dx   = 8'(int'($urandom_range(128)) - 64);
      setting_dy   = 5'($urandom_range(16));
      setting_soft = 3'($urandom_range(4));
      if (n % 7 == 0) begin gain_x = '0; gain_y = '0; gain_soft = '0; end
      run_case();
    end
    $display("products_check: %0d planes, %0d mismatches", checked, errors);
    if (errors != 0 || checked != 9000) $fatal(1, "products_check failed");
    $finish;
  end

endmodule
