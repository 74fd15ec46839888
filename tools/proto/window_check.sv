module window_check;

  logic             clk = 1'b0;
  logic [1:0][4:0]  column_dy;
  logic [1:0][2:0]  column_soft;
  logic             lead_in;
  logic [4:0]       phase;
  logic [25:0]      keep;
  logic [1:0][25:0] mask_new;
  logic [1:0][25:0] mask_old;

  shadow_window_pair u_new (.clk, .column_dy, .column_soft, .lead_in, .phase, .keep, .shadow_mask(mask_new));
  shadow_window_pair_shipping u_old (.clk, .column_dy, .column_soft, .lead_in, .phase, .keep, .shadow_mask(mask_old));

  always #5 clk = !clk;

  // every dy, softness and phase, with the mode inputs held for the whole pipeline
  int checked = 0;
  int errors  = 0;

  initial begin
    for (int dy = 0; dy <= 16; dy++)
      for (int s = 0; s <= 4; s++)
        for (int p = 0; p < 26; p++)
          for (int k = 0; k < 3; k++) begin
            column_dy   = {5'(16 - dy), 5'(dy)};
            column_soft = {3'(4 - s), 3'(s)};
            phase       = 5'(p);
            lead_in     = k != 2;
            keep        = k == 0 ? '1 : 26'($urandom);
            repeat (4) @(posedge clk);
            #1;
            checked++;
            if (mask_new !== mask_old) begin
              errors++;
              if (errors < 5)
                $display("mismatch dy %0d s %0d phase %0d: %h against %h", dy, s, p, mask_new, mask_old);
            end
          end

    // a new column every cycle
    for (int n = 0; n < 200000; n++) begin
      @(negedge clk);
      for (int e = 0; e < 2; e++) begin
        column_dy[e]   = 5'($urandom_range(16));
        column_soft[e] = 3'($urandom_range(4));
      end
      phase   = 5'($urandom_range(25));
      lead_in = $urandom_range(7) != 0;
      keep    = $urandom_range(3) == 0 ? 26'($urandom) : '1;
      @(posedge clk);
      #1;
      if (n >= 3) begin
        checked++;
        if (mask_new !== mask_old) begin
          errors++;
          if (errors < 5) $display("mismatch in stream at %0d: %h against %h", n, mask_new, mask_old);
        end
      end
    end

    $display("window_check: %0d cases, %0d mismatches", checked, errors);
    if (errors != 0 || checked != 17 * 5 * 26 * 3 + 199997) $fatal(1, "window_check failed");
    $finish;
  end

endmodule
