module out_format
  import dve_pkg::*;
#(
  parameter int V_FIRST = V_FIRST_FULL,
  parameter int V_LAST  = V_LAST_FULL
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ph,
  input  logic        odd,
  input  logic [10:0] pin_line,
  input  logic [11:0] pin_sample,
  input  logic        pin_fmt,

  // core domain, same PLL
  input  logic [39:0] pix_fill,
  input  logic [19:0] pix_key,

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

  // pair capture and ring
  logic [59:0] pair_in;
  logic [59:0] ring [32];
  logic [4:0]  write_ptr;
  logic [59:0] pair_due, pair_late;
  logic [59:0] pair;

  always_ff @(posedge clk)
    if (ph)
      pair_in <= {pix_key, pix_fill};

  always_ff @(posedge clk)
    if (ph)
      ring[write_ptr] <= pair_in;

  always_ff @(posedge clk)
    if (rst)
      write_ptr <= '0;
    else if (ph)
      write_ptr <= write_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (ph)
      pair_due <= ring[write_ptr - 5'(RING_DELAY)];
    pair_late <= pair_due;
  end

  assign pair = odd ? pair_late : pair_due;

  // stage 1, decode
  logic [11:0] h_total;
  logic        picture;
  logic        s1_active, s1_eav, s1_sav, s1_number, s1_check, s1_crc_clear, s1_crc_use;
  logic        s1_vblank, s1_second;
  logic [1:0]  s1_index;
  logic [10:0] s1_line;
  logic [59:0] s1_pair;

  assign h_total = pin_fmt ? 12'(H_TOTAL_5994) : 12'(H_TOTAL_50);
  assign picture = pin_line >= 11'(V_FIRST) && pin_line <= 11'(V_LAST);

  always_ff @(posedge clk)
    if (rst) begin
      s1_active    <= 1'b0;
      s1_eav       <= 1'b0;
      s1_sav       <= 1'b0;
      s1_number    <= 1'b0;
      s1_check     <= 1'b0;
      s1_crc_clear <= 1'b0;
      s1_crc_use   <= 1'b0;
    end else begin
      s1_active    <= picture && pin_sample < 12'(H_ACTIVE);
      s1_eav       <= pin_sample >= 12'(H_ACTIVE) && pin_sample < 12'(H_ACTIVE + 4);
      s1_number    <= pin_sample == 12'(H_ACTIVE + 4) || pin_sample == 12'(H_ACTIVE + 5);
      s1_check     <= pin_sample == 12'(H_ACTIVE + 6) || pin_sample == 12'(H_ACTIVE + 7);
      s1_sav       <= pin_sample >= h_total - 12'd4 && pin_sample < h_total;
      s1_crc_clear <= pin_sample == 12'd0;
      s1_crc_use   <= pin_sample < 12'(H_ACTIVE + 6);
    end

  always_ff @(posedge clk) begin
    s1_vblank <= !picture;
    s1_second <= pin_sample[0];
    s1_index  <= pin_sample[1:0];
    s1_line   <= pin_line;
    s1_pair   <= pair;
  end

  // stage 2, words
  logic [9:0] w_fill_y, w_fill_c, w_key_y, w_key_c;
  logic       s2_check, s2_check_high, s2_crc_clear, s2_crc_use;
  logic [9:0] trs_word;
  logic [9:0] number_word;

  always_comb begin
    case (s1_index)
      2'd0:    trs_word = 10'h3FF;
      2'd3:    trs_word = trs_xyz(s1_vblank, s1_eav);
      default: trs_word = 10'h000;
    endcase
    if (s1_index[0])
      number_word = {1'b1, 3'b000, s1_line[10:7], 2'b00};
    else
      number_word = {!s1_line[6], s1_line[6:0], 2'b00};
  end

  always_ff @(posedge clk)
    if (rst) begin
      w_fill_y     <= BLACK_Y;
      w_fill_c     <= BLACK_C;
      w_key_y      <= BLACK_Y;
      w_key_c      <= BLACK_C;
      s2_check     <= 1'b0;
      s2_crc_clear <= 1'b0;
      s2_crc_use   <= 1'b0;
    end else begin
      if (s1_eav || s1_sav) begin
        w_fill_y <= trs_word;
        w_fill_c <= trs_word;
        w_key_y  <= trs_word;
        w_key_c  <= trs_word;
      end else if (s1_number) begin
        w_fill_y <= number_word;
        w_fill_c <= number_word;
        w_key_y  <= number_word;
        w_key_c  <= number_word;
      end else if (s1_active) begin
        w_fill_y <= s1_second ? s1_pair[29:20] : s1_pair[9:0];
        w_fill_c <= s1_second ? s1_pair[39:30] : s1_pair[19:10];
        w_key_y  <= s1_second ? s1_pair[59:50] : s1_pair[49:40];
        w_key_c  <= BLACK_C;
      end else begin
        w_fill_y <= BLACK_Y;
        w_fill_c <= BLACK_C;
        w_key_y  <= BLACK_Y;
        w_key_c  <= BLACK_C;
      end
      s2_check     <= s1_check;
      s2_crc_clear <= s1_crc_clear;
      s2_crc_use   <= s1_crc_use;
    end

  always_ff @(posedge clk)
    s2_check_high <= s1_index[0];

  // stage 3, line CRCs
  logic [17:0] crc [4];
  logic [9:0]  word [4];
  logic [9:0]  out_word [4];

  assign word[0] = w_fill_y;
  assign word[1] = w_fill_c;
  assign word[2] = w_key_y;
  assign word[3] = w_key_c;

  for (genvar channel = 0; channel < 4; channel++) begin : g_crc
    always_ff @(posedge clk)
      if (rst) begin
        crc[channel]      <= '0;
        out_word[channel] <= channel % 2 == 0 ? BLACK_Y : BLACK_C;
      end else begin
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
