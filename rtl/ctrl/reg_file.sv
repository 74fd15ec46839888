module reg_file
  import dve_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // host port
  input  logic        wr_en,
  input  logic [14:0] wr_addr,
  input  logic [15:0] wr_data,
  input  logic [14:0] rd_addr,
  output logic [15:0] rd_data,

  // links, control domain
  input  logic [3:0]  lk_line_error,
  input  logic [3:0]  lk_header_error,
  input  logic [3:0]  lk_lock_loss,
  input  logic [11:0] lk_state [4],
  output logic [3:0]  link_hold,
  output logic        core_reset_req,
  output logic        out_reset_req,

  input  logic        pll_locked,

  // settings to the core
  output layer_cfg_t  cfg_layer [4],
  output global_cfg_t cfg_global,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_loaded,

  // status from the output and core domains, and the reference phase back
  input  logic [15:0] ref_status,
  input  logic [15:0] core_status,
  output logic [3:0]  ref_phase,

  output logic [2:0]  status
);

  localparam logic [14:0] ADDR_CONTROL     = 15'h0001;
  localparam logic [14:0] ADDR_COMMIT      = 15'h0002;
  localparam logic [14:0] ADDR_RESETS      = 15'h0003;
  localparam logic [14:0] ADDR_REF_PHASE   = 15'h0005;
  localparam logic [14:0] ADDR_BG_Y        = 15'h0008;
  localparam logic [14:0] ADDR_BG_CB       = 15'h0009;
  localparam logic [14:0] ADDR_BG_CR       = 15'h000A;

  localparam logic [3:0] REF_PHASE_INITIAL = 4'd12;
  localparam int RESET_PULSE_CYCLES = 8;

  localparam global_cfg_t GLOBAL_RESET = {
    1'b0,                                   // fmt
    10'h040, 10'h200, 10'h200               // background
  };

  localparam layer_cfg_t LAYER_RESET = {
    1'b1, 1'b0, 1'b0,                       // enables
    10'd0, 12'd256,                         // clip, gain
    3'd0, 10'h3AC, 10'h200, 10'h200,        // border
    3'd0, 8'd0, 5'd0, 10'd512,              // softness, dx, dy, density
    10'h040, 10'h200, 10'h200,              // shadow colour
    16'd256                                 // bias
  };

  global_cfg_t pend_global;
  layer_cfg_t  pend_layer [4];

  logic [3:0] locked;
  logic [3:0] enabled;
  logic       pll_sync;
  logic       cfg_ack_sync;
  logic       cfg_loaded_sync;

  logic [$clog2(RESET_PULSE_CYCLES+1)-1:0] core_pulse;
  logic [$clog2(RESET_PULSE_CYCLES+1)-1:0] out_pulse;

  logic [15:0] line_errors [4];
  logic [15:0] header_errors [4];
  logic [15:0] lock_losses [4];

  sync_level #(.WIDTH(3)) u_sync (
    .clk(clk), .rst(1'b0),
    .d({pll_locked, cfg_ack, cfg_loaded}),
    .q({pll_sync, cfg_ack_sync, cfg_loaded_sync})
  );

  function automatic layer_cfg_t limit_layer(input layer_cfg_t raw);
    layer_cfg_t value;
    value = raw;
    if (raw.border_width > 3'd4)
      value.border_width = 3'd4;
    if (raw.softness > 3'd4)
      value.softness = 3'd4;
    if (raw.dx > 8'sd64)
      value.dx = 8'sd64;
    else if (raw.dx < -8'sd64)
      value.dx = -8'sd64;
    if (raw.dy > 5'd16)
      value.dy = 5'd16;
    return value;
  endfunction

  // pending settings
  always_ff @(posedge clk)
    if (rst)
      pend_global <= GLOBAL_RESET;
    else if (wr_en)
      case (wr_addr)
        ADDR_CONTROL: pend_global.fmt   <= wr_data[0];
        ADDR_BG_Y:    pend_global.bg_y  <= wr_data[9:0];
        ADDR_BG_CB:   pend_global.bg_cb <= wr_data[9:0];
        ADDR_BG_CR:   pend_global.bg_cr <= wr_data[9:0];
        default: ;
      endcase

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    layer_cfg_t pending;

    always_ff @(posedge clk)
      if (rst)
        pending <= LAYER_RESET;
      else if (wr_en && wr_addr[14:4] == 11'(layer + 1))
        case (wr_addr[3:0])
          4'h0: begin
            pending.enable    <= wr_data[0];
            pending.border_en <= wr_data[1];
            pending.shadow_en <= wr_data[2];
          end
          4'h1: pending.clip         <= wr_data[9:0];
          4'h2: pending.gain         <= wr_data[11:0];
          4'h3: pending.border_width <= wr_data[2:0];
          4'h4: pending.border_y     <= wr_data[9:0];
          4'h5: pending.border_cb    <= wr_data[9:0];
          4'h6: pending.border_cr    <= wr_data[9:0];
          4'h7: pending.softness     <= wr_data[2:0];
          4'h8: pending.dx           <= wr_data[7:0];
          4'h9: pending.dy           <= wr_data[4:0];
          4'hA: pending.density      <= wr_data[9:0];
          4'hB: pending.shadow_y     <= wr_data[9:0];
          4'hC: pending.shadow_cb    <= wr_data[9:0];
          4'hD: pending.shadow_cr    <= wr_data[9:0];
          4'hE: pending.bias         <= wr_data[15:0];
          default: ;
        endcase

    assign pend_layer[layer] = pending;
    assign enabled[layer]    = pending.enable;
    assign locked[layer]     = lk_state[layer][3];
  end

  // commit handshake to the core
  logic [2:0] settle;
  logic       commit_wait;
  logic       snapshot_valid;
  logic       send;
  logic       commit_busy;

  assign send = settle == 0 && !cfg_req && !cfg_ack_sync && (commit_wait || !cfg_loaded_sync);
  assign commit_busy = commit_wait || cfg_req || !cfg_loaded_sync;

  always_ff @(posedge clk)
    if (rst) begin
      settle         <= '1;
      cfg_req        <= 1'b0;
      commit_wait    <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (settle != 0)
        settle <= settle - 1'b1;

      if (send) begin
        cfg_req        <= 1'b1;
        commit_wait    <= 1'b0;
        snapshot_valid <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end

      if (wr_en && wr_addr == ADDR_COMMIT && wr_data[0])
        commit_wait <= 1'b1;
    end

  // the snapshot has no reset, because the core may be loading it while the
  // control domain is reset. A core that lost its settings gets the last
  // committed snapshot again, or the reset values after a control reset
  always_ff @(posedge clk)
    if (send) begin
      if (commit_wait) begin
        cfg_global <= pend_global;
        for (int i = 0; i < 4; i++)
          cfg_layer[i] <= limit_layer(pend_layer[i]);
      end else if (!snapshot_valid) begin
        cfg_global <= GLOBAL_RESET;
        for (int i = 0; i < 4; i++)
          cfg_layer[i] <= LAYER_RESET;
      end
    end

  // domain resets
  always_ff @(posedge clk)
    if (rst) begin
      link_hold      <= '0;
      core_pulse     <= '0;
      out_pulse      <= '0;
      core_reset_req <= 1'b0;
      out_reset_req  <= 1'b0;
    end else begin
      if (core_pulse != 0)
        core_pulse <= core_pulse - 1'b1;
      if (out_pulse != 0)
        out_pulse <= out_pulse - 1'b1;

      // the requests set the domain reset chains asynchronously, so they
      // come straight from flip-flops
      core_reset_req <= core_pulse != 0;
      out_reset_req  <= out_pulse != 0;

      if (wr_en && wr_addr == ADDR_RESETS) begin
        link_hold <= wr_data[3:0];
        if (wr_data[4])
          core_pulse <= ($bits(core_pulse))'(RESET_PULSE_CYCLES);
        if (wr_data[5])
          out_pulse <= ($bits(out_pulse))'(RESET_PULSE_CYCLES);
      end
    end

  // the reference phase takes 12 from configuration and keeps its value
  // through a control reset, because a changed phase realigns the output
  /* verilator lint_off PROCASSINIT */
  logic [3:0] phase_setting = REF_PHASE_INITIAL;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (wr_en && !rst && wr_addr == ADDR_REF_PHASE)
      phase_setting <= wr_data[3:0];

  assign ref_phase = phase_setting;

  // status counters
  for (genvar link = 0; link < 4; link++) begin : g_counters
    logic [14:0] base;
    assign base = 15'h0100 + 15'(link * 16);

    sat_counter u_line (
      .clk(clk), .rst(rst),
      .clear(wr_en && wr_addr == base),
      .event_in(lk_line_error[link]),
      .count(line_errors[link])
    );

    sat_counter u_header (
      .clk(clk), .rst(rst),
      .clear(wr_en && wr_addr == base + 15'd1),
      .event_in(lk_header_error[link]),
      .count(header_errors[link])
    );

    sat_counter u_lock (
      .clk(clk), .rst(rst),
      .clear(wr_en && wr_addr == base + 15'd2),
      .event_in(lk_lock_loss[link]),
      .count(lock_losses[link])
    );
  end

  // read
  function automatic logic [15:0] layer_read(input layer_cfg_t value, input logic [3:0] offset);
    case (offset)
      4'h0: return {13'd0, value.shadow_en, value.border_en, value.enable};
      4'h1: return {6'd0, value.clip};
      4'h2: return {4'd0, value.gain};
      4'h3: return {13'd0, value.border_width};
      4'h4: return {6'd0, value.border_y};
      4'h5: return {6'd0, value.border_cb};
      4'h6: return {6'd0, value.border_cr};
      4'h7: return {13'd0, value.softness};
      4'h8: return {8'd0, value.dx};
      4'h9: return {11'd0, value.dy};
      4'hA: return {6'd0, value.density};
      4'hB: return {6'd0, value.shadow_y};
      4'hC: return {6'd0, value.shadow_cb};
      4'hD: return {6'd0, value.shadow_cr};
      4'hE: return value.bias;
      default: return 16'd0;
    endcase
  endfunction

  logic [15:0] global_word;
  logic [15:0] layer_word [4];
  logic [15:0] counter_word [4];

  always_comb begin
    case (rd_addr[3:0])
      4'h0:    global_word = CHIP_ID;
      4'h1:    global_word = {15'd0, pend_global.fmt};
      4'h2:    global_word = {15'd0, commit_busy};
      4'h3:    global_word = {10'd0, out_reset_req, core_reset_req, link_hold};
      4'h4:    global_word = {9'd0, ref_status[6], pll_sync, ref_status[5], locked};
      4'h5:    global_word = {12'd0, ref_phase};
      4'h6:    global_word = ref_status;
      4'h7:    global_word = core_status;
      4'h8:    global_word = {6'd0, pend_global.bg_y};
      4'h9:    global_word = {6'd0, pend_global.bg_cb};
      4'hA:    global_word = {6'd0, pend_global.bg_cr};
      4'hB:    global_word = {IMAGE_RELEASE, IMAGE_ID};
      default: global_word = 16'd0;
    endcase

    for (int i = 0; i < 4; i++) begin
      layer_word[i] = layer_read(pend_layer[i], rd_addr[3:0]);
      case (rd_addr[3:0])
        4'h0:    counter_word[i] = line_errors[i];
        4'h1:    counter_word[i] = header_errors[i];
        4'h2:    counter_word[i] = lock_losses[i];
        4'h3:    counter_word[i] = {4'd0, lk_state[i]};
        default: counter_word[i] = 16'd0;
      endcase
    end

    if (rd_addr[14:9] != 6'd0)
      rd_data = 16'd0;
    else
      case (rd_addr[8:4])
        5'h00:   rd_data = global_word;
        5'h01:   rd_data = layer_word[0];
        5'h02:   rd_data = layer_word[1];
        5'h03:   rd_data = layer_word[2];
        5'h04:   rd_data = layer_word[3];
        5'h10:   rd_data = counter_word[0];
        5'h11:   rd_data = counter_word[1];
        5'h12:   rd_data = counter_word[2];
        5'h13:   rd_data = counter_word[3];
        default: rd_data = 16'd0;
      endcase
  end

  // status lines
  always_ff @(posedge clk)
    if (rst)
      status <= '0;
    else
      status <= {|(enabled & ~locked), ref_status[5], pll_sync && cfg_loaded_sync};

endmodule
