module link_rx_fabric #(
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
  input  logic        clk_link,
  input  logic [31:0] nibbles,
  output logic        eclk_stop,
  output logic        gear_reset,
  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,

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

  localparam logic [1:0] CMD_SEARCH = 2'd0;
  localparam logic [1:0] CMD_MEASURE = 2'd1;
  localparam logic [1:0] CMD_SLIP = 2'd2;
  localparam logic [1:0] CMD_LOCK = 2'd3;

  // start-up sequencer, reset only by rst_startup so that a control reset
  // leaves it running
  logic       request, fmt_run, link_reset;
  logic [1:0] command;
  logic       presence, locked, ack, result_ok;
  logic [7:0] result_pass;

  link_startup #(
    .PRESENT_CYCLES (PRESENT_CYCLES),
    .TAP_STEP       (TAP_STEP),
    .EYE_MIN        (EYE_MIN)
  ) startup (
    .clk         (clk_ctrl),
    .rst         (rst_startup),
    .fmt         (fmt),
    .hold        (hold),
    .presence    (presence),
    .link_locked (locked),
    .ack         (ack),
    .result_ok   (result_ok),
    .result_pass (result_pass),
    .request     (request),
    .command     (command),
    .fmt_run     (fmt_run),
    .link_reset  (link_reset),
    .eclk_stop   (eclk_stop),
    .gear_reset  (gear_reset),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move),
    .state       (st_state),
    .in_lock     (st_lock),
    .eye_width   (st_eye),
    .lock_loss   (ev_lock_loss)
  );

  // link reset and the format, which only changes while the link is in reset
  logic rst_link, fmt_link;

  sync_reset link_reset_cdc (
    .clk  (clk_link),
    .arst (link_reset),
    .rst  (rst_link)
  );

  sync_level fmt_cdc (
    .clk (clk_link),
    .rst (rst_link),
    .d   (fmt_run),
    .q   (fmt_link)
  );

  // clock presence toggle, free running through link resets
  logic       rst_presence;
  logic [4:0] divider;

  sync_reset presence_reset (
    .clk  (clk_link),
    .arst (rst_startup),
    .rst  (rst_presence)
  );

  always_ff @(posedge clk_link or posedge rst_presence) begin
    if (rst_presence) divider <= '0;
    else divider <= divider + 5'd1;
  end

  assign presence = divider[4];

  // commands from the sequencer
  logic request_sync, request_seen, busy;
  logic search_start, measure_start, slip_start, lock_start;
  logic align_done, align_ok, lock_done, lock_ok;
  logic [7:0] align_pass;

  sync_level request_cdc (
    .clk (clk_link),
    .rst (rst_link),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      search_start <= 1'b0;
      measure_start <= 1'b0;
      slip_start <= 1'b0;
      lock_start <= 1'b0;
      ack <= 1'b0;
      result_ok <= 1'b0;
      result_pass <= '0;
    end else begin
      search_start <= 1'b0;
      measure_start <= 1'b0;
      slip_start <= 1'b0;
      lock_start <= 1'b0;
      if (!busy && request_sync != request_seen) begin
        request_seen <= request_sync;
        busy <= 1'b1;
        search_start <= command == CMD_SEARCH;
        measure_start <= command == CMD_MEASURE;
        slip_start <= command == CMD_SLIP;
        lock_start <= command == CMD_LOCK;
      end
      if (busy && (align_done || lock_done)) begin
        busy <= 1'b0;
        result_ok <= align_done ? align_ok : lock_ok;
        result_pass <= align_pass;
        ack <= request_seen;
      end
    end
  end

  // A pair of a link can lie 27 rows from the others, so each pair reaches
  // the alignment only through plain registers. The lane registers are kept
  // out of the alignment so that a floorplan region can take the alignment
  // without them.
  logic [31:0] lane;

  always_ff @(posedge clk_link) lane <= nibbles;

  // deskew and framing
  logic [31:0] word;
  logic [11:0] pos;
  logic        pos_last;
  logic        entry_valid, line_error, header_error;
  logic [65:0] entry;

  link_align #(
    .SEARCH_LINES (SEARCH_LINES),
    .STEP_LINES   (STEP_LINES)
  ) align (
    .clk           (clk_link),
    .rst           (rst_link),
    .fmt           (fmt_link),
    .nibbles       (lane),
    .search_start  (search_start),
    .measure_start (measure_start),
    .slip_start    (slip_start),
    .done          (align_done),
    .ok            (align_ok),
    .pass          (align_pass),
    .word          (word),
    .pos           (pos),
    .pos_last      (pos_last)
  );

  link_framer #(
    .V_TOTAL     (V_TOTAL),
    .V_FIRST     (V_FIRST),
    .V_LAST      (V_LAST),
    .HEADER_LINE (HEADER_LINE),
    .LOCK_LINES  (LOCK_LINES),
    .LOSS_LINES  (LOSS_LINES)
  ) framer (
    .clk          (clk_link),
    .rst          (rst_link),
    .word         (word),
    .pos          (pos),
    .pos_last     (pos_last),
    .lock_start   (lock_start),
    .lock_done    (lock_done),
    .lock_ok      (lock_ok),
    .locked       (locked),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .line_error   (line_error),
    .header_error (header_error)
  );

  // error events to the control domain
  link_events #(
    .WIDTH (2)
  ) events (
    .src_clk   (clk_link),
    .src_rst   (rst_link),
    .src_event ({header_error, line_error}),
    .dst_clk   (clk_ctrl),
    .dst_rst   (link_reset),
    .dst_event ({ev_header_error, ev_line_error})
  );

  link_fifo fifo (
    .clk_link    (clk_link),
    .rst_link    (rst_link),
    .link_locked (locked),
    .wr_valid    (entry_valid),
    .wr_entry    (entry),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .lk_valid    (lk_valid),
    .lk_kind     (lk_kind),
    .lk_data     (lk_data),
    .lk_up       (lk_up)
  );

endmodule
