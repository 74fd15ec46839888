module link_rx #(
  parameter int V_TOTAL = dve_pkg::V_TOTAL_FULL,
  parameter int V_FIRST = dve_pkg::V_FIRST_FULL,
  parameter int V_LAST = dve_pkg::V_LAST_FULL,
  parameter int HEADER_LINE = dve_pkg::HEADER_LINE_FULL,
  parameter int SEARCH_LINES = 8,
  parameter int STEP_LINES = 4,
  parameter int LOCK_LINES = 4,
  parameter int LOSS_LINES = 4,
  parameter int TAP_STEP = 4,
  parameter int EYE_MIN = 16,
  parameter int PRESENT_CYCLES = 4096
) (
  input  logic        pin_clk,
  input  logic [7:0]  pin_d,

  input  logic        clk_ctrl,
  input  logic        rst_startup,
  input  logic        fmt,
  input  logic        hold,
  output logic [2:0]  st_state,
  output logic        st_lock,
  output logic [7:0]  st_eye,
  output logic        ev_line_error,
  output logic        ev_header_error,
  output logic        ev_lock_loss,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        lk_valid,
  output logic [1:0]  lk_kind,
  output logic [63:0] lk_data,
  output logic        lk_up
);

  logic        clk_link;
  logic [31:0] nibbles;
  logic        eclk_stop, gear_reset;
  logic [7:0]  delay_loadn, delay_move;

  link_gearing gearing (
    .pin_clk     (pin_clk),
    .pin_d       (pin_d),
    .eclk_stop   (eclk_stop),
    .gear_reset  (gear_reset),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move),
    .clk_link    (clk_link),
    .nibbles     (nibbles)
  );

  link_rx_fabric #(
    .V_TOTAL        (V_TOTAL),
    .V_FIRST        (V_FIRST),
    .V_LAST         (V_LAST),
    .HEADER_LINE    (HEADER_LINE),
    .SEARCH_LINES   (SEARCH_LINES),
    .STEP_LINES     (STEP_LINES),
    .LOCK_LINES     (LOCK_LINES),
    .LOSS_LINES     (LOSS_LINES),
    .TAP_STEP       (TAP_STEP),
    .EYE_MIN        (EYE_MIN),
    .PRESENT_CYCLES (PRESENT_CYCLES)
  ) fabric (
    .clk_link        (clk_link),
    .nibbles         (nibbles),
    .eclk_stop       (eclk_stop),
    .gear_reset      (gear_reset),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .clk_ctrl        (clk_ctrl),
    .rst_startup     (rst_startup),
    .fmt             (fmt),
    .hold            (hold),
    .st_state        (st_state),
    .st_lock         (st_lock),
    .st_eye          (st_eye),
    .ev_line_error   (ev_line_error),
    .ev_header_error (ev_header_error),
    .ev_lock_loss    (ev_lock_loss),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .lk_valid        (lk_valid),
    .lk_kind         (lk_kind),
    .lk_data         (lk_data),
    .lk_up           (lk_up)
  );

endmodule
