module shadow_products (
  input  logic              clk,
  input  logic              start,

  // layer coefficients of the frame, light and settings as applied
  input  logic [23:0]       coef_a,
  input  logic [23:0]       coef_b,
  input  logic [31:0]       coef_c,
  input  logic              mode,
  input  logic [15:0]       gain_x,
  input  logic [12:0]       gain_y,
  input  logic [10:0]       gain_soft,
  input  logic [23:0]       w_ref,
  input  logic signed [7:0] setting_dx,
  input  logic [4:0]        setting_dy,
  input  logic [2:0]        setting_soft,

  // plane coefficients, one bit a cycle, lowest first
  output logic              coef_bit,
  output logic [2:0]        coef_write_a,
  output logic [2:0]        coef_write_b,
  output logic [2:0]        coef_write_c,
  output logic              busy
);

  // light copies, cleared with the mode bit
  logic signed [15:0] copy_x;
  logic signed [12:0] copy_y;
  logic signed [10:0] copy_soft;

  always_ff @(posedge clk)
    if (!mode) begin
      copy_x    <= '0;
      copy_y    <= '0;
      copy_soft <= '0;
    end else begin
      copy_x    <= gain_x;
      copy_y    <= gain_y;
      copy_soft <= gain_soft;
    end

  // plane 0 to 2 (dx, dy, softness), operand 0 to 2 (A, B, H), step within the product
  logic [1:0] plane;
  logic [1:0] operand;
  logic [5:0] step;
  logic       last_step;
  logic       sign_step;
  logic       live;
  logic       writing;

  always_comb begin
    case (plane)
      2'd0:    last_step = step == 6'd48;
      2'd1:    last_step = step == 6'd45;
      default: last_step = step == 6'd43;
    endcase
    sign_step = operand[1] ? step == 6'd32 : step == 6'd23;
  end

  always_ff @(posedge clk)
    if (start) begin
      busy    <= 1'b1;
      plane   <= '0;
      operand <= '0;
      step    <= '0;
      live    <= 1'b1;
      writing <= 1'b0;
    end else if (busy) begin
      step <= last_step ? 6'd0 : step + 6'd1;
      if (sign_step) live <= 1'b0;
      if (step == 6'd18) writing <= 1'b1;
      if (last_step) begin
        live    <= 1'b1;
        writing <= 1'b0;
        operand <= operand[1] ? 2'd0 : operand + 2'd1;
        if (operand[1]) plane <= plane + 2'd1;
        if (operand[1] && plane[1]) busy <= 1'b0;
      end
    end

  // multiplier bit, H = C - (w_ref << 8) formed serially with its sign bit repeated at step 32
  logic [31:0] shifted_ref;
  logic        borrow;
  logic        c_bit;
  logic        w_bit;
  logic        h_bit;
  logic        operand_bit;

  assign shifted_ref = {w_ref, 8'd0};
  assign c_bit       = step[5] ? coef_c[31] : coef_c[step[4:0]];
  assign w_bit       = step[5] ? w_ref[23] : shifted_ref[step[4:0]];
  assign h_bit       = c_bit ^ w_bit ^ borrow;

  always_comb
    case (operand)
      2'd0:    operand_bit = coef_a[step[4:0]];
      2'd1:    operand_bit = coef_b[step[4:0]];
      default: operand_bit = h_bit;
    endcase

  always_ff @(posedge clk)
    borrow <= !start && !last_step && (!c_bit && w_bit || !(c_bit ^ w_bit) && borrow);

  // accumulator, the gain negated at the sign step and 2^18 added at step 18
  logic               add;
  logic signed [16:0] gain;
  logic signed [16:0] addend;
  logic               carry_in;
  logic signed [17:0] sum;
  logic signed [16:0] accumulator;

  always_comb begin
    add = live && operand_bit;
    case (plane)
      2'd0:    gain = 17'(copy_x);
      2'd1:    gain = 17'(copy_y);
      default: gain = 17'(copy_soft);
    endcase
    addend   = add ? gain ^ {17{sign_step}} : 17'd0;
    carry_in = add && sign_step || step == 6'd18;
    sum      = 18'(accumulator) + 18'(addend) + 18'(carry_in);
  end

  always_ff @(posedge clk)
    accumulator <= start || last_step ? 17'd0 : sum[17:1];

  // setting term of c added to the result stream, 2^12 at step 31 and the setting from step 32
  logic term_bit;
  logic term_carry;
  logic product_bit;

  always_comb begin
    case (plane)
      2'd0:    term_bit = setting_dx[step[4:3] != 2'd0 ? 3'd7 : step[2:0]];
      2'd1:    term_bit = step[4:3] == 2'd0 && setting_dy[step[2:0]];
      default: term_bit = step[4:2] == 3'd0 && setting_soft[step[1:0]];
    endcase
    term_bit    = operand[1] && (step[5] ? term_bit : step == 6'd31);
    product_bit = sum[0] ^ term_bit ^ term_carry;
  end

  always_ff @(posedge clk) begin
    term_carry   <= !start && !last_step && (sum[0] & term_bit | term_carry & (sum[0] ^ term_bit));
    coef_bit     <= product_bit;
    coef_write_a <= busy && writing && operand == 2'd0 ? 3'(1 << plane) : 3'd0;
    coef_write_b <= busy && writing && operand == 2'd1 ? 3'(1 << plane) : 3'd0;
    coef_write_c <= busy && writing && operand == 2'd2 ? 3'(1 << plane) : 3'd0;
  end

endmodule
