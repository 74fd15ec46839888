module out_format
  import dve_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_toggle,
  input  logic        odd,
  input  logic [11:0] pin_sample,
  input  logic        pin_fmt,
  input  logic        pin_picture,
  input  logic [10:0] code_line,
  input  logic        code_picture,
  input  logic        loaded,

  // core domain, same PLL
  input  logic [39:0] pix_fill,
  input  logic [19:0] pix_key,
  input  logic [29:0] core_bg,

  output logic [19:0] fill_word,
  output logic [19:0] key_word
);

  // pairs wait in a ring until their samples are due. The delay leaves out
  // the capture, the ring write and the FMT_PIPE stages from the pin raster
  // to the output register
  localparam int RING_DELAY = (FMT_LATENCY - 4 - FMT_PIPE) / 2;

  localparam logic [9:0] BLACK_Y = 10'h040;
  localparam logic [9:0] BLACK_C = 10'h200;

  function automatic logic [9:0] trs_xyz(input logic v, input logic h);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  function automatic logic [17:0] crc_step(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] value;
    value = crc;
    for (int i = 0; i < 10; i++)
      value = (value >> 1) ^ ((value[0] ^ word[i]) ? 18'h23000 : 18'h0);
    return value;
  endfunction

  // phase of the core clock
  // each copy has its own feedback and drives its own group of about 60
  // enables, so that no copy has to reach across the formatter
  logic toggle_sample, toggle_last, core_edge;
  logic ph_capture_copy, ph_ring_copy, ph_read_copy;

  always_ff @(posedge clk) begin
    toggle_sample <= core_toggle;
    toggle_last   <= toggle_sample;
  end

  assign core_edge = toggle_sample ^ toggle_last;

  always_ff @(posedge clk)
    if (rst) begin
      ph_capture_copy <= 1'b0;
      ph_ring_copy    <= 1'b0;
      ph_read_copy    <= 1'b0;
    end else begin
      ph_capture_copy <= core_edge ? 1'b0 : !ph_capture_copy;
      ph_ring_copy    <= core_edge ? 1'b0 : !ph_ring_copy;
      ph_read_copy    <= core_edge ? 1'b0 : !ph_read_copy;
    end

  // pair capture and ring
  // three slices of 20 bits with pointers of their own, so that no pointer
  // drives more than ten LUT RAM cells
  logic [59:0] pair_in;
  logic [59:0] pair_due, pair_late;
  logic [59:0] pair;

  always_ff @(posedge clk)
    if (ph_capture_copy)
      pair_in <= {pix_key, pix_fill};

  for (genvar slice = 0; slice < 3; slice++) begin : g_ring
    logic [19:0] ring [32];
    logic [19:0] due;
    logic [4:0]  write_ptr, read_ptr;

    always_ff @(posedge clk)
      if (ph_ring_copy)
        ring[write_ptr] <= pair_in[20 * slice +: 20];

    always_ff @(posedge clk)
      if (rst) begin
        write_ptr <= '0;
        read_ptr  <= 5'(32 - RING_DELAY);
      end else if (ph_ring_copy) begin
        write_ptr <= write_ptr + 1'b1;
        read_ptr  <= read_ptr + 1'b1;
      end

    always_ff @(posedge clk)
      if (ph_read_copy)
        due <= ring[read_ptr];

    assign pair_due[20 * slice +: 20] = due;
  end

  always_ff @(posedge clk)
    pair_late <= pair_due;

  assign pair = odd ? pair_late : pair_due;

  // picture with every layer absent
  function automatic logic [9:0] fill_limit(input logic [9:0] code);
    return code < 10'd4 ? 10'd4 : code > 10'd1019 ? 10'd1019 : code;
  endfunction

  logic [29:0] bg_in;
  logic [9:0]  absent_y, absent_cb, absent_cr;

  always_ff @(posedge clk) begin
    if (ph_capture_copy)
      bg_in <= core_bg;
    absent_y  <= fill_limit(bg_in[29:20]);
    absent_cb <= fill_limit(bg_in[19:10]);
    absent_cr <= fill_limit(bg_in[9:0]);
  end

  // stage 1, decode
  logic        eav, sav, number;
  logic [9:0]  code;
  logic        s1_active, s1_code, s1_check, s1_check_high, s1_crc_clear, s1_crc_use;
  logic [9:0]  s1_word;
  logic [29:0] s1_pixel;

  // EAV and the line number are decoded a sample ahead, which holds because
  // the pin raster enters samples 1920 to 1925 only by counting up. It can
  // jump to an SAV, so that one is decoded in place
  always_ff @(posedge clk) begin
    eav    <= pin_sample >= 12'(H_ACTIVE - 1) && pin_sample < 12'(H_ACTIVE + 3);
    number <= pin_sample == 12'(H_ACTIVE + 3) || pin_sample == 12'(H_ACTIVE + 4);
  end

  assign sav     = pin_fmt ? pin_sample[11:2] == 10'((H_TOTAL_5994 - 4) / 4)
                           : pin_sample[11:2] == 10'((H_TOTAL_50 - 4) / 4);

  // xyz takes H from bit 11 of the sample, because EAV lies below 2048 and
  // SAV above it in both formats
  always_comb
    if (number)
      code = pin_sample[0] ? {1'b1, 3'b000, code_line[10:7], 2'b00} : {!code_line[6], code_line[6:0], 2'b00};
    else
      case (pin_sample[1:0])
        2'd0:    code = 10'h3FF;
        2'd3:    code = trs_xyz(!code_picture, !pin_sample[11]);
        default: code = 10'h000;
      endcase

  always_ff @(posedge clk) begin
    s1_active     <= pin_picture && pin_sample < 12'(H_ACTIVE);
    s1_code       <= eav || sav || number;
    s1_word       <= code;
    s1_check      <= pin_sample == 12'(H_ACTIVE + 6) || pin_sample == 12'(H_ACTIVE + 7);
    s1_check_high <= pin_sample[0];
    s1_crc_clear  <= pin_sample == 12'd0;
    s1_crc_use    <= pin_sample < 12'(H_ACTIVE + 6);
    if (!loaded)
      s1_pixel <= {BLACK_Y, pin_sample[0] ? absent_cr : absent_cb, absent_y};
    else
      s1_pixel <= pin_sample[0] ? {pair[59:50], pair[39:30], pair[29:20]}
                                : {pair[49:40], pair[19:10], pair[9:0]};
  end

  // stage 2, words
  logic [9:0] w_fill_y, w_fill_c, w_key_y, w_key_c;
  logic       s2_check, s2_check_high, s2_crc_clear, s2_crc_use;

  always_ff @(posedge clk) begin
    if (s1_code) begin
      w_fill_y <= s1_word;
      w_fill_c <= s1_word;
      w_key_y  <= s1_word;
      w_key_c  <= s1_word;
    end else if (s1_active) begin
      w_fill_y <= s1_pixel[9:0];
      w_fill_c <= s1_pixel[19:10];
      w_key_y  <= s1_pixel[29:20];
      w_key_c  <= BLACK_C;
    end else begin
      w_fill_y <= BLACK_Y;
      w_fill_c <= BLACK_C;
      w_key_y  <= BLACK_Y;
      w_key_c  <= BLACK_C;
    end
    s2_check      <= s1_check;
    s2_check_high <= s1_check_high;
    s2_crc_clear  <= s1_crc_clear;
    s2_crc_use    <= s1_crc_use;
  end

  // stage 3, line CRCs
  logic [17:0] crc [4];
  logic [9:0]  word [4];
  logic [9:0]  out_word [4];

  assign word[0] = w_fill_y;
  assign word[1] = w_fill_c;
  assign word[2] = w_key_y;
  assign word[3] = w_key_c;

  for (genvar channel = 0; channel < 4; channel++) begin : g_crc
    always_ff @(posedge clk) begin
      if (s2_crc_clear)
        crc[channel] <= crc_step(18'd0, word[channel]);
      else if (s2_crc_use)
        crc[channel] <= crc_step(crc[channel], word[channel]);

      if (s2_check)
        out_word[channel] <= s2_check_high ? {!crc[channel][17], crc[channel][17:9]}
                                           : {!crc[channel][8], crc[channel][8:0]};
      else
        out_word[channel] <= word[channel];
    end
  end

  // two plain stages to the pins, because the buses span the top edge and
  // a word crosses up to 60 columns on its way to the I/O registers
  logic [39:0] pin_pipe [2];

  always_ff @(posedge clk) begin
    pin_pipe[0] <= {out_word[0], out_word[1], out_word[2], out_word[3]};
    pin_pipe[1] <= pin_pipe[0];
  end

  assign {fill_word, key_word} = pin_pipe[1];

endmodule
