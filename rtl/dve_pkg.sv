package dve_pkg;

  // raster
  localparam int H_ACTIVE      = 1920;
  localparam int PAIRS_ACTIVE  = H_ACTIVE / 2;
  localparam int H_TOTAL_50    = 2640;
  localparam int H_TOTAL_5994  = 2200;
  localparam int V_TOTAL_FULL  = 1125;
  localparam int V_FIRST_FULL  = 42;
  localparam int V_LAST_FULL   = 1121;
  localparam int HEADER_LINE_FULL = 10;
  localparam int SETUP_LINE_FULL  = 14;

  localparam int V_TOTAL_SHORT = 40;
  localparam int V_FIRST_SHORT = 16;
  localparam int V_LAST_SHORT  = 37;
  localparam int HEADER_LINE_SHORT = 2;
  localparam int SETUP_LINE_SHORT  = 6;

  // delay
  localparam int RING_LEAD_PAIRS = 34;
  localparam int P_RING        = 300;
  localparam int CORE_LATENCY  = 120;
  localparam int FMT_LATENCY   = P_RING - 2 * CORE_LATENCY;
  localparam int FMT_PIPE      = 6;
  localparam int ALIGN_WINDOW  = 512;

  // unit latencies in core cycles, checked against each unit's LATENCY
  localparam int BSG_LATENCY    = 20;
  localparam int INTERP_LATENCY = 4;
  localparam int ITEM_LATENCY   = 5;
  localparam int SORT_LATENCY   = 7;
  localparam int AA_LATENCY     = 5;
  localparam int BLEND_LATENCY  = 25;
  localparam int LANE_INPUT     = 2;
  localparam int LANE_LATENCY   = LANE_INPUT + ITEM_LATENCY + SORT_LATENCY + BLEND_LATENCY;

  // fifo entry kinds
  localparam logic [1:0] LK_PIXEL  = 2'd0;
  localparam logic [1:0] LK_START  = 2'd1;
  localparam logic [1:0] LK_HEADER = 2'd2;
  localparam logic [1:0] LK_END    = 2'd3;

  localparam logic [15:0] HEADER_ID = 16'hD5E1;
  localparam logic [15:0] CHIP_ID   = 16'hD7E1;

  // image register: release in bcd, image 1 is the shipping image
  localparam logic [7:0]  IMAGE_ID      = 8'h01;
  localparam logic [7:0]  IMAGE_RELEASE = 8'h12;

  // per-layer settings, as applied in the core
  typedef struct packed {
    logic       enable;
    logic       border_en;
    logic       shadow_en;
    logic [9:0] clip;
    logic [11:0] gain;
    logic [2:0] border_width;
    logic [9:0] border_y;
    logic [9:0] border_cb;
    logic [9:0] border_cr;
    logic [2:0] softness;
    logic signed [7:0] dx;
    logic [4:0] dy;
    logic [9:0] density;
    logic [9:0] shadow_y;
    logic [9:0] shadow_cb;
    logic [9:0] shadow_cr;
    logic [15:0] bias;
  } layer_cfg_t;

  typedef struct packed {
    logic       fmt;
    logic [9:0] bg_y;
    logic [9:0] bg_cb;
    logic [9:0] bg_cr;
  } global_cfg_t;

  // gradient table entry
  typedef struct packed {
    logic        never;
    logic [16:0] gm;
    logic [5:0]  ge;
  } grad_t;

  function automatic logic [10:0] key_expand(input logic [9:0] k);
    return {1'b0, k} + {10'd0, k[9]};
  endfunction

  function automatic logic [9:0] ring_expand(input logic [8:0] q);
    return {q, q[8]};
  endfunction

endpackage
