module out_fabric
  import dve_pkg::*;
#(
  parameter int V_TOTAL      = V_TOTAL_FULL,
  parameter int V_FIRST      = V_FIRST_FULL,
  parameter int V_LAST       = V_LAST_FULL,
  parameter int MEASURE_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ref_h,
  input  logic        ref_v,
  input  logic        ref_f,

  // core domain, same PLL
  input  logic        ras_toggle,
  output logic [22:0] ras_hold,
  input  logic        core_fmt,
  input  logic [39:0] pix_fill,
  input  logic [19:0] pix_key,
  input  logic [29:0] core_bg,

  // control domain
  output logic [15:0] status_hold,
  output logic        status_req,
  input  logic        status_ack,
  input  logic [3:0]  phase_hold,
  input  logic        phase_req,
  output logic        phase_ack,

  output logic [19:0] fill_word,
  output logic [19:0] key_word
);

  logic        h_edge, h_half, v_level, f_level;
  logic [3:0]  ref_phase;
  logic        odd;
  logic [11:0] pin_sample;
  logic        pin_fmt, pin_picture, pin_loaded;
  logic [10:0] code_line;
  logic        code_picture;
  logic [15:0] status;

  // reset tree
  // every part takes its reset from a copy of its own, placed by its loads,
  // because one reset net across the whole unit does not fit in a clock
  logic rst_detect_copy, rst_timing_copy, rst_counters_copy, rst_format_copy, rst_status_copy;

  always_ff @(posedge clk) begin
    rst_detect_copy   <= rst;
    rst_timing_copy   <= rst;
    rst_counters_copy <= rst;
    rst_format_copy   <= rst;
    rst_status_copy   <= rst;
  end

  ref_detect u_detect (
    .clk(clk), .rst(rst_detect_copy),
    .ref_h(ref_h), .ref_v(ref_v), .ref_f(ref_f),
    .h_edge(h_edge), .h_half(h_half), .v_level(v_level), .f_level(f_level)
  );

  out_timing #(
    .V_TOTAL(V_TOTAL), .V_FIRST(V_FIRST), .V_LAST(V_LAST), .MEASURE_LOG2(MEASURE_LOG2)
  ) u_timing (
    .clk(clk), .rst(rst_timing_copy), .rst_counters(rst_counters_copy),
    .h_edge(h_edge), .h_half(h_half), .v_level(v_level), .f_level(f_level),
    .ref_phase(ref_phase),
    .core_toggle(ras_toggle), .core_fmt(core_fmt), .ras_hold(ras_hold),
    .odd(odd),
    .pin_sample(pin_sample), .pin_fmt(pin_fmt),
    .pin_picture(pin_picture), .code_line(code_line), .code_picture(code_picture),
    .pin_loaded(pin_loaded), .status(status)
  );

  out_format u_format (
    .clk(clk), .rst(rst_format_copy),
    .core_toggle(ras_toggle), .odd(odd),
    .pin_sample(pin_sample), .pin_fmt(pin_fmt), .pin_picture(pin_picture),
    .code_line(code_line), .code_picture(code_picture), .loaded(pin_loaded), .pix_fill(pix_fill), .pix_key(pix_key), .core_bg(core_bg),
    .fill_word(fill_word), .key_word(key_word)
  );

  hs_send #(.WIDTH(16)) u_status (
    .clk(clk), .rst(rst_status_copy),
    .data(status), .ack(status_ack), .req(status_req), .hold(status_hold)
  );

  hs_recv #(.WIDTH(4), .RESET_VALUE(4'd12)) u_phase (
    .clk(clk), .rst(rst_status_copy),
    .hold(phase_hold), .req(phase_req), .ack(phase_ack), .data(ref_phase)
  );

endmodule
