module setup_bench
  import dve_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             ras_setup,

  input  logic [3:0]       lk_valid,
  input  logic [3:0][1:0]  lk_kind,
  input  logic [3:0][63:0] lk_data,

  output logic             setup_busy,
  output logic [3:0][1:0]  pend_tag,
  output logic [3:0]       present,
  output logic [3:0][1:0]  frame_tag,
  output logic [3:0][23:0] coef_a,
  output logic [3:0][23:0] coef_b,
  output logic [3:0][31:0] coef_c,
  output logic [3:0][31:0] delta,
  output logic [3:0][16:0] shadow_scale,
  output grad_t [27:0]     grad
);

  // settings with a shadow offset, softness and bias of their own on every layer
  layer_cfg_t [3:0] cfg;

  always_comb
    for (int i = 0; i < 4; i++) begin
      cfg[i]           = '0;
      cfg[i].enable    = 1'b1;
      cfg[i].shadow_en = 1'b1;
      cfg[i].softness  = 3'(i + 1);
      cfg[i].dx        = i[0] ? 8'(-25 - i) : 8'(40 + i);
      cfg[i].dy        = 5'(3 + 4 * i);
      cfg[i].density   = 10'(300 + 150 * i);
      cfg[i].bias      = 16'(200 + 100 * i);
    end

  logic [3:0][23:0] set_a;
  logic [3:0][23:0] set_b;
  logic [3:0][31:0] set_c;
  logic             pend_take;

  for (genvar i = 0; i < 4; i++) begin : g_header
    header_decode u_header (
      .clk_core, .rst_core,
      .lk_valid(lk_valid[i]), .lk_kind(lk_kind[i]), .lk_data(lk_data[i]),
      .pend_take,
      .pend_tag(pend_tag[i]), .set_a(set_a[i]), .set_b(set_b[i]), .set_c(set_c[i])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  frame_setup u_setup (
    .clk_core, .rst_core,
    .ras_setup, .cfg,
    .pend_tag, .set_a, .set_b, .set_c, .pend_take,
    .setup_busy, .present, .frame_tag,
    .coef_a, .coef_b, .coef_c, .delta, .shadow_scale,
    .grad_addr(), .grad_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign grad = u_setup.grad;

endmodule
