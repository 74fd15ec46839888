module header_decode (
  input  logic              clk_core,
  input  logic              rst_core,

  input  logic              lk_valid,
  input  logic [1:0]        lk_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       lk_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              pend_take,
  output logic [1:0]        pend_tag,
  output logic [23:0]       set_a,
  output logic [23:0]       set_b,
  output logic [31:0]       set_c
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;
  /* verilator lint_on UNUSEDPARAM */

  logic        header_word;
  logic        header_end;
  logic        header_good;
  logic [3:0]  word_index;
  logic [15:0] payload;

  assign header_word = lk_valid && lk_kind == dve_pkg::LK_HEADER;
  assign header_end  = lk_valid && lk_kind == dve_pkg::LK_END && lk_data[2];
  assign header_good = lk_data[1];
  assign word_index  = lk_data[3:0];
  assign payload     = lk_data[19:4];

  // header being received
  logic        next_buffer;
  logic [23:0] next_a;
  logic [23:0] next_b;
  logic [31:0] next_c;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      next_buffer <= 1'b0;
      next_a      <= '0;
      next_b      <= '0;
      next_c      <= '0;
    end else if (header_word) begin
      case (word_index)
        4'd1: next_buffer        <= payload[0];
        4'd2: next_a[15:0]       <= payload;
        4'd3: next_a[23:16]      <= payload[7:0];
        4'd4: next_b[15:0]       <= payload;
        4'd5: next_b[23:16]      <= payload[7:0];
        4'd6: next_c[15:0]       <= payload;
        4'd7: next_c[31:16]      <= payload;
        default: ;
      endcase
    end
  end

  // coefficient sets and pending tag
  logic [1:0][23:0] coef_a;
  logic [1:0][23:0] coef_b;
  logic [1:0][31:0] coef_c;

  // A header line that ends in the take cycle is recorded over the clear, so
  // it stays pending for the next frame.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      coef_a   <= '0;
      coef_b   <= '0;
      coef_c   <= '0;
      pend_tag <= 2'b00;
    end else if (header_end) begin
      if (header_good) begin
        coef_a[next_buffer] <= next_a;
        coef_b[next_buffer] <= next_b;
        coef_c[next_buffer] <= next_c;
        pend_tag            <= {1'b1, next_buffer};
      end else begin
        pend_tag <= 2'b00;
      end
    end else if (pend_take) begin
      pend_tag <= 2'b00;
    end
  end

  assign set_a = coef_a[pend_tag[0]];
  assign set_b = coef_b[pend_tag[0]];
  assign set_c = coef_c[pend_tag[0]];

endmodule
