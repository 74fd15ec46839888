module item_form #(
  parameter  int LANE = 0,
  localparam int NCH  = (LANE == 0) ? 3 : 1
) (
  input  logic                        clk_core,

  input  logic [4:0]                  grad_addr,
  input  dve_pkg::grad_t              grad_data,

  input  logic [3:0][1:0][9:0]        bsg_kv,
  input  logic [3:0][1:0][9:0]        bsg_kb,
  input  logic [3:0][1:0][9:0]        bsg_ks,
  input  logic [3:0][39:0]            bsg_video,
  input  logic [3:0]                  bsg_present,
  input  logic [3:0][1:0][31:0]       w_layer,
  input  logic [3:0][1:0][31:0]       w_shadow,
  input  dve_pkg::layer_cfg_t [3:0]   cfg_layer,

  output logic [7:0][10:0]            item_k,
  output logic [7:0][22:0]            item_d,
  output logic [7:0]                  item_placed,
  output logic [7:0][NCH-1:0][17:0]   item_f
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 5;
  /* verilator lint_on UNUSEDPARAM */

  // even pixel for lane 0, odd pixel for lane 1
  localparam int PIXEL = LANE;

  // w = W32 >>> 8 clamped to 1 and above
  function automatic logic [22:0] item_depth(input logic [23:0] w);
    if (w[23] || w == 24'd0) return 23'd1;
    return w[22:0];
  endfunction

  // code relative to black, 64 for luma and 512 for chroma
  function automatic logic [10:0] relative(input logic [9:0] code, input int ch);
    if (ch == 0) return {1'b0, code} - 11'd64;
    return {~code[9], ~code[9], code[8:0]};
  endfunction

  // lane 0 takes Y0, Cb and Cr, lane 1 takes Y1
  function automatic logic [9:0] video_code(input logic [39:0] video, input int ch);
    if (LANE == 1) return video[29:20];
    if (ch == 0)   return video[9:0];
    if (ch == 1)   return video[19:10];
    return video[39:30];
  endfunction

  function automatic logic [9:0] channel_code(input logic [9:0] y, input logic [9:0] cb,
                                              input logic [9:0] cr, input int ch);
    if (ch == 0) return y;
    if (ch == 1) return cb;
    return cr;
  endfunction

  logic [7:0][10:0] key_2;
  logic [7:0][10:0] key_3;
  logic [7:0][10:0] key_4;
  logic [7:0][22:0] depth_1;
  logic [7:0][22:0] depth_2;
  logic [7:0][22:0] depth_3;
  logic [7:0][22:0] depth_4;
  logic [7:0][10:0] key_1;

  for (genvar i = 0; i < 4; i++) begin : g_layer
    logic [9:0] kv;
    logic [9:0] kb;
    logic [9:0] ks;
    logic [9:0] kl;

    // the key expansion is monotonic, so the maximum is taken on codes
    assign kv = bsg_present[i] ? bsg_kv[i][PIXEL] : 10'd0;
    assign kb = (bsg_present[i] && cfg_layer[i].border_en) ? bsg_kb[i][PIXEL] : 10'd0;
    assign ks = (bsg_present[i] && cfg_layer[i].shadow_en) ? bsg_ks[i][PIXEL] : 10'd0;
    assign kl = (kb > kv) ? kb : kv;

    // keys, depths and multiplier operands
    logic [10:0]              video_key;
    logic [10:0]              border_key;
    logic [10:0]              layer_key;
    logic [10:0]              shadow_key;
    logic [NCH-1:0][10:0]     video;
    logic [NCH-1:0][10:0]     border;
    logic [NCH-1:0][10:0]     shadow;

    always_ff @(posedge clk_core) begin
      video_key    <= dve_pkg::key_expand(kv);
      border_key   <= dve_pkg::key_expand(kl) - dve_pkg::key_expand(kv);
      layer_key    <= dve_pkg::key_expand(kl);
      shadow_key   <= dve_pkg::key_expand(ks);
      depth_1[i]     <= (kl == 10'd0) ? 23'd0 : item_depth(w_layer[i][PIXEL][31:8]);
      depth_1[i + 4] <= (ks == 10'd0) ? 23'd0 : item_depth(w_shadow[i][PIXEL][31:8]);

      for (int ch = 0; ch < NCH; ch++) begin
        video[ch]  <= relative(video_code(bsg_video[i], ch), ch);
        border[ch] <= relative(channel_code(cfg_layer[i].border_y, cfg_layer[i].border_cb,
                                            cfg_layer[i].border_cr, ch), ch);
        shadow[ch] <= relative(channel_code(cfg_layer[i].shadow_y, cfg_layer[i].shadow_cb,
                                            cfg_layer[i].shadow_cr, ch), ch);
      end
    end

    // premultiplication products
    logic [NCH-1:0][21:0] video_product;
    logic [NCH-1:0][21:0] border_product;
    logic [NCH-1:0][21:0] shadow_product;

    for (genvar ch = 0; ch < NCH; ch++) begin : g_channel
      /* verilator lint_off UNUSEDSIGNAL */
      logic [22:0] video_full;
      logic [22:0] border_full;
      logic [22:0] shadow_full;
      /* verilator lint_on UNUSEDSIGNAL */

      dsp_mult #(.A_WIDTH(12), .B_WIDTH(11), .SIGNED(1'b1)) u_video (
        .clk(clk_core), .a({1'b0, video_key}), .b(video[ch]), .p(video_full)
      );
      dsp_mult #(.A_WIDTH(12), .B_WIDTH(11), .SIGNED(1'b1)) u_border (
        .clk(clk_core), .a({1'b0, border_key}), .b(border[ch]), .p(border_full)
      );
      dsp_mult #(.A_WIDTH(12), .B_WIDTH(11), .SIGNED(1'b1)) u_shadow (
        .clk(clk_core), .a({1'b0, shadow_key}), .b(shadow[ch]), .p(shadow_full)
      );
      assign video_product[ch]  = video_full[21:0];
      assign border_product[ch] = border_full[21:0];
      assign shadow_product[ch] = shadow_full[21:0];
    end

    assign key_1[i]     = layer_key;
    assign key_1[i + 4] = shadow_key;

    always_ff @(posedge clk_core) begin
      key_2[i]       <= layer_key;
      key_2[i + 4]   <= shadow_key;
      depth_2[i]     <= depth_1[i];
      depth_2[i + 4] <= depth_1[i + 4];
    end

    // fill sums, rounded as (F >>> 4) + F[3], which equals (F + 8) >>> 4
    logic [NCH-1:0][17:0] layer_fill_3;
    logic [NCH-1:0][17:0] shadow_fill_3;
    logic [NCH-1:0][17:0] layer_fill_4;
    logic [NCH-1:0][17:0] shadow_fill_4;

    always_ff @(posedge clk_core) begin
      for (int ch = 0; ch < NCH; ch++) begin
        logic signed [21:0] layer_sum;
        logic signed [21:0] shadow_sum;

        layer_sum  = $signed(video_product[ch]) + $signed(border_product[ch]);
        shadow_sum = $signed(shadow_product[ch]);
        layer_fill_3[ch]  <= 18'(layer_sum >>> 4) + 18'(layer_sum[3]);
        shadow_fill_3[ch] <= 18'(shadow_sum >>> 4) + 18'(shadow_sum[3]);
      end
      layer_fill_4  <= layer_fill_3;
      shadow_fill_4 <= shadow_fill_3;
      key_3[i]       <= key_2[i];
      key_3[i + 4]   <= key_2[i + 4];
      key_4[i]       <= key_3[i];
      key_4[i + 4]   <= key_3[i + 4];
      depth_3[i]     <= depth_2[i];
      depth_3[i + 4] <= depth_2[i + 4];
      depth_4[i]     <= depth_3[i];
      depth_4[i + 4] <= depth_3[i + 4];

      item_f[i]     <= layer_fill_4;
      item_f[i + 4] <= shadow_fill_4;
      item_k[i]     <= key_4[i];
      item_k[i + 4] <= key_4[i + 4];
    end
  end

  // layer pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) and their gradient table entries
  function automatic int pair_first(input int k);
    return (k < 3) ? 0 : (k < 5) ? 1 : 2;
  endfunction

  function automatic int pair_second(input int k);
    return (k == 0) ? 1 : (k == 1 || k == 3) ? 2 : 3;
  endfunction

  function automatic logic [4:0] pair_address(input int k);
    return 5'((k < 3) ? k : (k < 5) ? k + 4 : 13);
  endfunction

  // Lane 1 keeps the broadcast inverted, as aa_lane does, so that synthesis
  // cannot merge the two lanes' copies of the reach into one far from both.
  localparam logic [28:0] MASK = (LANE == 1) ? '1 : '0;

  logic [28:0]    table_stage;
  logic [4:0]     table_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  dve_pkg::grad_t table_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core) table_stage <= {grad_addr, grad_data} ^ MASK;

  assign {table_addr, table_data} = table_stage ^ MASK;

  // A pair is in reach when |d_i - d_j| < 2^(Ge - 12). The mask marks the
  // difference bits that must all equal its sign.
  function automatic logic [23:0] reach_mask(input logic [5:0] ge);
    if (ge <= 6'd12) return 24'hffffff;
    if (ge >= 6'd36) return 24'd0;
    return 24'hffffff << (ge - 6'd12);
  endfunction

  logic [23:0]      table_mask;
  logic [5:0]       reach_live;
  logic [5:0][23:0] reach_bits;
  logic [5:0][5:0]  pair_ge;
  logic [5:0]       pair_gm15;

  assign table_mask = reach_mask(table_data.ge);

  for (genvar k = 0; k < 6; k++) begin : g_reach
    always_ff @(posedge clk_core) begin
      if (table_addr == pair_address(k)) begin
        reach_live[k] <= !table_data.never;
        reach_bits[k] <= table_mask;
        pair_ge[k]    <= table_data.ge;
        pair_gm15[k]  <= table_data.gm[15];
      end
    end
  end

  // entries of layer i with shadow s, at index {3, 9, 14, 18}[i] + s
  function automatic logic [4:0] line_address(input int i, input int s);
    return 5'(((i == 0) ? 3 : (i == 1) ? 9 : (i == 2) ? 14 : 18) + s);
  endfunction

  logic [3:0][3:0]       line_never;
  logic [3:0][3:0][5:0]  line_ge;
  logic [3:0][3:0]       line_gm15;
  logic [3:0][3:0][23:0] line_mask;

  for (genvar s = 0; s < 4; s++) begin : g_line_entry
    for (genvar i = 0; i < 4; i++) begin : g_layer_entry
      always_ff @(posedge clk_core) begin
        if (table_addr == line_address(i, s)) begin
          line_never[s][i] <= table_data.never;
          line_ge[s][i]    <= table_data.ge;
          line_gm15[s][i]  <= table_data.gm[15];
          line_mask[s][i]  <= table_mask;
        end
      end
    end
  end

  // pairs in reach, the order and difference of each pair
  logic [5:0]       reach_2;
  logic [5:0]       first_behind_2;
  logic [5:0][15:0] pair_magnitude_2;

  for (genvar k = 0; k < 6; k++) begin : g_pair
    localparam int P = pair_first(k);
    localparam int Q = pair_second(k);

    logic [23:0] difference;
    logic        negative;
    logic        fits;
    logic        lowest;

    assign difference = {1'b0, depth_1[P]} - {1'b0, depth_1[Q]};
    assign negative   = difference[23];
    assign fits       = ((difference ^ {24{negative}}) & reach_bits[k]) == 24'd0;
    assign lowest     = negative && (difference & ~reach_bits[k]) == 24'd0;

    always_ff @(posedge clk_core) begin
      reach_2[k]           <= reach_live[k] && depth_1[P] != 23'd0 && depth_1[Q] != 23'd0 && fits && !lowest;
      first_behind_2[k]    <= negative;
      pair_magnitude_2[k]  <= negative ? depth_1[Q][15:0] - depth_1[P][15:0] : difference[15:0];
    end
  end

  // difference of every layer with every shadow, whose sign tells whether the
  // layer sorts in front of the shadow
  logic [3:0][3:0][23:0] line_difference_2;

  for (genvar s = 0; s < 4; s++) begin : g_shadow_line
    for (genvar i = 0; i < 4; i++) begin : g_layer_line
      always_ff @(posedge clk_core)
        line_difference_2[s][i] <= {1'b0, depth_1[i]} - {1'b0, depth_1[s + 4]};
    end
  end

  // rearmost layer in reach
  function automatic int pair_of(input int first, input int second);
    return (first == 0) ? second - 1 : (first == 1) ? second + 1 : 5;
  endfunction

  logic [3:0]  in_reach;
  logic [3:0]  rearmost;
  logic [22:0] floor_depth;

  always_comb begin
    in_reach = '0;
    for (int k = 0; k < 6; k++) begin
      in_reach[pair_first(k)]  = in_reach[pair_first(k)] | reach_2[k];
      in_reach[pair_second(k)] = in_reach[pair_second(k)] | reach_2[k];
    end

    // layer j sorts behind layer i when d_j < d_i, or d_j = d_i and j > i
    rearmost = in_reach;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        if (j != i) begin
          logic behind;
          behind = (i < j) ? !first_behind_2[pair_of(i, j)] : first_behind_2[pair_of(j, i)];
          if (in_reach[j] && behind) rearmost[i] = 1'b0;
        end

    floor_depth = '0;
    for (int i = 0; i < 4; i++)
      floor_depth = floor_depth | (depth_2[i] & {23{rearmost[i]}});
  end

  // key eighths q = K >> 7 and a = (1024 - K) >> 7, at most 8, so every product below is
  // written as shifts and adds and none of them is mapped to a multiplier
  function automatic logic [9:0] product(input logic [3:0] a, input logic [6:0] b);
    if (a[3]) return {b, 3'b000};
    return ({3'b000, b} & {10{a[0]}}) + ({2'b00, b, 1'b0} & {10{a[1]}}) + ({1'b0, b, 2'b00} & {10{a[2]}});
  endfunction

  logic [7:0][3:0] eighths_2;
  logic [3:0][3:0] clear_2;
  logic [5:0][6:0] pair_keys_2;
  logic [5:0][7:0] pair_keys3_2;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++)
      eighths_2[p] <= key_1[p][10:7];
    for (int i = 0; i < 4; i++)
      clear_2[i] <= 4'((11'd1024 - key_1[i]) >> 7);
    for (int k = 0; k < 6; k++) begin
      logic [9:0] keys;
      keys = product(key_1[pair_first(k)][10:7], {3'b000, key_1[pair_second(k)][10:7]});
      pair_keys_2[k]  <= keys[6:0];
      pair_keys3_2[k] <= 8'(keys + {keys[8:0], 1'b0});
    end
  end

  // share class of a line: bits Ge - 13 to Ge - 15 of the low 16 bits of the magnitude, times
  // 2 + Gm[15], as 16 - min(16, u) in quarters
  function automatic logic [2:0] window(input logic [15:0] magnitude, input logic [5:0] ge);
    return 3'({magnitude, 15'd0} >> ge);
  endfunction

  function automatic logic [2:0] share_class(input logic [2:0] w, input logic gm15);
    logic [4:0] u;
    u = {1'b0, w, 1'b0} + ({2'b00, w} & {5{gm15}});
    if (u >= 5'd16) return 3'd0;
    return 3'((5'd16 - u) >> 2);
  endfunction

  // Front and rear layer of each shadow as one-hot selects: the layer sorted nearest in front of
  // it and nearest behind it. Layer j sorts behind layer i as for the floor.
  logic [22:0]          floor_3;
  logic [5:0][2:0]      pair_class_3;
  logic [3:0][3:0][2:0] line_class_3;
  logic [3:0][3:0]      front_3;
  logic [3:0][5:0]      pair_3;
  logic [3:0]           decide_3;
  logic [3:0][3:0]      front_eighths_3;
  logic [3:0][3:0]      front_clear_3;
  logic [3:0][3:0]      shadow_eighths_3;
  logic [3:0][6:0]      keys_3;
  logic [3:0][7:0]      keys3_3;

  always_ff @(posedge clk_core) begin
    floor_3 <= floor_depth;
    for (int k = 0; k < 6; k++)
      pair_class_3[k] <= share_class(window(pair_magnitude_2[k], pair_ge[k]), pair_gm15[k]);

    for (int s = 0; s < 4; s++) begin
      logic [3:0] ahead;
      logic [3:0] front;
      logic [3:0] rear;
      logic [5:0] pair;
      logic [3:0] f_eighths;
      logic [3:0] f_clear;
      logic [6:0] keys;
      logic [7:0] keys3;

      for (int i = 0; i < 4; i++) begin
        logic far;
        far = line_never[s][i] || (line_difference_2[s][i] & line_mask[s][i]) != 24'd0;
        line_class_3[s][i] <= far ? 3'd0 : share_class(window(line_difference_2[s][i][15:0], line_ge[s][i]),
                                                       line_gm15[s][i]);
        ahead[i] = !line_difference_2[s][i][23];
      end

      for (int i = 0; i < 4; i++) begin
        front[i] = ahead[i];
        rear[i]  = !ahead[i];
        for (int j = 0; j < 4; j++)
          if (j != i) begin
            logic j_behind;
            logic i_behind;
            j_behind = (i < j) ? !first_behind_2[pair_of(i, j)] : first_behind_2[pair_of(j, i)];
            i_behind = !j_behind;
            if (ahead[j] && j_behind) front[i] = 1'b0;
            if (!ahead[j] && i_behind) rear[i] = 1'b0;
          end
      end

      f_eighths = '0;
      f_clear   = '0;
      for (int i = 0; i < 4; i++) begin
        f_eighths = f_eighths | (eighths_2[i] & {4{front[i]}});
        f_clear   = f_clear | (clear_2[i] & {4{front[i]}});
      end

      keys  = '0;
      keys3 = '0;
      for (int k = 0; k < 6; k++) begin
        pair[k] = (front[pair_first(k)] && rear[pair_second(k)]) || (front[pair_second(k)] && rear[pair_first(k)]);
        keys  = keys | (pair_keys_2[k] & {7{pair[k]}});
        keys3 = keys3 | (pair_keys3_2[k] & {8{pair[k]}});
      end

      front_3[s]          <= front;
      pair_3[s]           <= pair;
      decide_3[s]         <= (pair & reach_2) != 6'd0;
      front_eighths_3[s]  <= f_eighths;
      front_clear_3[s]    <= f_clear;
      shadow_eighths_3[s] <= eighths_2[s + 4];
      keys_3[s]           <= keys;
      keys3_3[s]          <= keys3;
    end
  end

  // the rear layer's weight q_r * q_f * E(f, r) and the shadow's per eighth of its key,
  // 8 * a_f + q_f * E(f, s)
  logic [22:0]     floor_4;
  logic [3:0]      decide_4;
  logic [3:0][8:0] rear_weight_4;
  logic [3:0][6:0] shadow_weight_4;
  logic [3:0][3:0] shadow_eighths_4;

  always_ff @(posedge clk_core) begin
    floor_4 <= floor_3;
    for (int s = 0; s < 4; s++) begin
      logic [2:0] pair_class;
      logic [2:0] edge_class;
      logic [8:0] rear_weight;
      logic [6:0] edge_weight;

      pair_class = '0;
      for (int k = 0; k < 6; k++)
        pair_class = pair_class | (pair_class_3[k] & {3{pair_3[s][k]}});
      edge_class = '0;
      for (int i = 0; i < 4; i++)
        edge_class = edge_class | (line_class_3[s][i] & {3{front_3[s][i]}});

      case (pair_class)
        3'd1:    rear_weight = {2'b00, keys_3[s]};
        3'd2:    rear_weight = {1'b0, keys_3[s], 1'b0};
        3'd3:    rear_weight = {1'b0, keys3_3[s]};
        3'd4:    rear_weight = {keys_3[s], 2'b00};
        default: rear_weight = '0;
      endcase
      edge_weight = 7'(product({1'b0, edge_class}, {3'b000, front_eighths_3[s]}));

      decide_4[s]         <= decide_3[s];
      rear_weight_4[s]    <= rear_weight;
      shadow_weight_4[s]  <= {front_clear_3[s], 3'b000} + edge_weight;
      shadow_eighths_4[s] <= shadow_eighths_3[s];
    end
  end

  // shadow placement where q_r * q_f * E(f, r) > q_s * (8 * a_f + q_f * E(f, s))
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      logic place;
      place = decide_4[i] && {1'b0, rear_weight_4[i]} > product(shadow_eighths_4[i], shadow_weight_4[i]);
      item_d[i]          <= depth_4[i];
      item_placed[i]     <= 1'b0;
      item_d[i + 4]      <= place ? floor_4 : depth_4[i + 4];
      item_placed[i + 4] <= place;
    end
  end

endmodule
