module link_framer #(
  parameter int V_TOTAL = dve_pkg::V_TOTAL_FULL,
  parameter int V_FIRST = dve_pkg::V_FIRST_FULL,
  parameter int V_LAST = dve_pkg::V_LAST_FULL,
  parameter int HEADER_LINE = dve_pkg::HEADER_LINE_FULL,
  parameter int LOCK_LINES = 4,
  parameter int LOSS_LINES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] word,
  input  logic [11:0] pos,
  input  logic        pos_last,

  input  logic        lock_start,
  output logic        lock_done,
  output logic        lock_ok,
  output logic        locked,

  output logic        entry_valid,
  output logic [65:0] entry,
  output logic        line_error,
  output logic        header_error
);

  localparam logic [10:0] LINE_LAST = V_TOTAL[10:0];
  localparam logic [10:0] LINE_FIRST_ACTIVE = V_FIRST[10:0];
  localparam logic [10:0] LINE_LAST_ACTIVE = V_LAST[10:0];
  localparam logic [10:0] LINE_HEADER = HEADER_LINE[10:0];

  // sdi line crc, x^18 + x^5 + x^4 + 1, least significant bit first
  function automatic logic [17:0] crc18(input logic [17:0] crc, input logic [9:0] data);
    logic [17:0] next;
    next = crc;
    for (int i = 0; i < 10; i++)
      next = {1'b0, next[17:1]} ^ ((next[0] ^ data[i]) ? 18'h23000 : 18'h00000);
    return next;
  endfunction

  // crc-16/ccitt, most significant bit first
  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  function automatic logic crc_word_good(input logic [9:0] field, input logic [8:0] part);
    return field == {~part[8], part};
  endfunction

  function automatic logic xyz_good(input logic [9:0] xyz);
    logic f, v, h;
    f = xyz[8];
    v = xyz[7];
    h = xyz[6];
    return xyz[9] && h && xyz[5:2] == {v ^ h, f ^ h, f ^ v, f ^ v ^ h} && xyz[1:0] == 2'b00;
  endfunction

  // ancillary byte with even parity in bit 8 and its inverse in bit 9
  function automatic logic byte_good(input logic [9:0] field);
    return field[8] == ^field[7:0] && field[9] == !field[8];
  endfunction

  function automatic logic [10:0] next_line(input logic [10:0] line_number);
    return line_number == LINE_LAST ? 11'd1 : line_number + 11'd1;
  endfunction

  // position decode, one stage ahead of the checks
  logic [29:0] w;
  logic        marker;
  logic        at_active, at_odd, at_header, at_crc, at_training;
  logic        at_pixel, at_header_word;
  logic        at_eav0, at_eav1, at_eav2, at_xyz, at_ln0, at_ln1, at_cr1;
  logic        at_boundary, at_last;
  logic [3:0]  header_index;

  // positions 1920 to 1983 share their upper bits
  logic       zone;
  logic [5:0] low;

  assign zone = pos[11:6] == 6'd30;
  assign low = pos[5:0];

  always_ff @(posedge clk) begin
    w <= word[29:0];
    marker <= word[31];
    at_active <= pos < 12'd1920;
    at_odd <= pos[0];
    at_header <= pos < 12'd9;
    at_pixel <= pos < 12'd1920 && pos[0];
    at_header_word <= pos < 12'd8;
    header_index <= pos[3:0];
    at_crc <= pos < 12'd1920 || (zone && low < 6'd6);
    at_training <= zone && low >= 6'd8 && low < 6'd24;
    at_eav0 <= zone && low == 6'd0;
    at_eav1 <= zone && low == 6'd1;
    at_eav2 <= zone && low == 6'd2;
    at_xyz <= zone && low == 6'd3;
    at_ln0 <= zone && low == 6'd4;
    at_ln1 <= zone && low == 6'd5;
    at_cr1 <= zone && low == 6'd7;
    at_boundary <= zone && low == 6'd8;
    at_last <= pos_last;
  end

  // word checks, registered alongside the word
  logic parity_good, eav_first_word, eav_zero_word, trs_word, xyz_word, ln0_word, ln1_word;
  logic header_word_good, header_id_good, sign_good;

  always_ff @(posedge clk) begin
    parity_good <= ^word;
    eav_first_word <= word == 32'hBFFF_FFFF;
    eav_zero_word <= word == 32'h8000_0000;
    trs_word <= word[31] && word[9:0] == word[19:10] && word[9:0] == word[29:20];
    xyz_word <= xyz_good(word[9:0]);
    ln0_word <= word[9] == !word[8] && word[1:0] == 2'b00;
    ln1_word <= word[9:6] == 4'b1000 && word[1:0] == 2'b00;
    header_word_good <= word[31] && byte_good(word[9:0]) && byte_good(word[19:10]) && word[29:20] == 10'h200;
    header_id_good <= {word[17:10], word[7:0]} == dve_pkg::HEADER_ID;
    sign_good <= word[17:10] == {8{word[7]}};
  end

  logic [9:0]  y, c, k;
  logic [15:0] payload;

  assign y = w[9:0];
  assign c = w[19:10];
  assign k = w[29:20];
  assign payload = {c[7:0], y[7:0]};

  // line state
  logic [17:0] crc_y, crc_c, crc_k;
  logic        crc_good, crc_low_match, crc_high_match, parity_bad;
  logic        eav_good, trs_parity_good;
  logic [6:0]  ln_low;
  logic        ln_low_good;
  logic [10:0] ln_value;
  logic        ln_valid;
  logic [10:0] line;
  logic        line_active, line_header, line_open;
  logic [29:0] even;
  logic        tag_valid, tag_buffer;
  logic [15:0] header_crc;
  logic        header_bad, header_buffer, header_crc_match, header_crc_check;
  logic        hunting;
  logic [3:0]  hunt_count;
  logic [3:0]  misses;

  // per-line decisions, settled long before they are used because the line
  // number changes only at the line boundary or the line end
  logic        ln_match;
  logic [10:0] line_next;
  logic        next_active, next_header, next_first;
  logic        line_good, header_good, align_good, hunt_good;

  always_ff @(posedge clk) begin
    ln_match <= ln_valid && ln_value == line;
    line_next <= next_line(line);
    next_active <= line_next >= LINE_FIRST_ACTIVE && line_next <= LINE_LAST_ACTIVE;
    next_header <= line_next == LINE_HEADER;
    next_first <= line_next == 11'd1;
  end

  assign line_good = crc_good && crc_high_match && !parity_bad && ln_match;
  assign header_good = !header_bad;
  assign align_good = eav_good && ln_match;
  assign hunt_good = eav_good && trs_parity_good && ln_valid && (hunt_count == 4'd0 || ln_match);

  // fifo entries, never more than one per cycle
  logic send_start, send_pixel, send_header, send_end, next_sent;

  always_ff @(posedge clk) next_sent <= next_active || next_header;

  assign send_start = at_last && locked && next_sent;
  assign send_pixel = at_pixel && line_open && line_active;
  assign send_header = at_header_word && line_open && line_header;
  assign send_end = at_boundary && locked && line_open;

  // the sends are exclusive, so the payload is a plain or of the masked sources
  always_ff @(posedge clk) begin
    entry[65:64] <= ({2{send_pixel}} & dve_pkg::LK_PIXEL) | ({2{send_header}} & dve_pkg::LK_HEADER)
                  | ({2{send_end}} & dve_pkg::LK_END) | ({2{send_start}} & dve_pkg::LK_START);
    entry[63:60] <= '0;
    entry[59:20] <= send_pixel ? {w, even[29:20]} : '0;
    entry[19:0] <= ({20{send_pixel}} & even[19:0])
                 | ({20{send_header}} & {payload, header_index})
                 | ({20{send_end}} & {17'd0, line_header, header_good, line_good})
                 | ({20{send_start}} & {6'd0, next_header, tag_buffer && !next_first,
                                        tag_valid && !next_first, line_next});
  end

  // received crc words against the crc, one sample late, so CR0 is seen with
  // CR1 in the word stage and CR1 at the line boundary
  always_ff @(posedge clk) begin
    crc_low_match <= marker && crc_word_good(y, crc_y[8:0]) && crc_word_good(c, crc_c[8:0])
                     && crc_word_good(k, crc_k[8:0]);
    crc_high_match <= marker && crc_word_good(y, crc_y[17:9]) && crc_word_good(c, crc_c[17:9])
                      && crc_word_good(k, crc_k[17:9]);
  end

  // line crc over samples 0 to 1925 and header crc over words 0 to 7, both
  // preset at the boundary after the crc words
  always_ff @(posedge clk) begin
    if (at_boundary) begin
      crc_y <= '0;
      crc_c <= '0;
      crc_k <= '0;
    end else if (at_crc) begin
      crc_y <= crc18(crc_y, y);
      crc_c <= crc18(crc_c, c);
      crc_k <= crc18(crc_k, k);
    end
    if (at_boundary) header_crc <= '1;
    else if (line_header && at_header_word) header_crc <= crc16(header_crc, payload);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_good <= 1'b0;
      parity_bad <= 1'b0;
      eav_good <= 1'b0;
      trs_parity_good <= 1'b0;
      ln_low <= '0;
      ln_low_good <= 1'b0;
      ln_value <= '0;
      ln_valid <= 1'b0;
      line <= 11'd1;
      line_active <= 1'b0;
      line_header <= 1'b0;
      line_open <= 1'b0;
      even <= '0;
      tag_valid <= 1'b0;
      tag_buffer <= 1'b0;
      header_bad <= 1'b1;
      header_buffer <= 1'b0;
      header_crc_match <= 1'b0;
      header_crc_check <= 1'b0;
      hunting <= 1'b0;
      hunt_count <= '0;
      misses <= '0;
      locked <= 1'b0;
      lock_done <= 1'b0;
      lock_ok <= 1'b0;
      entry_valid <= 1'b0;
      line_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      lock_done <= 1'b0;
      entry_valid <= send_start || send_pixel || send_header || send_end;
      line_error <= 1'b0;
      header_error <= 1'b0;

      // parity on every word but the training burst
      if (at_boundary) parity_bad <= 1'b0;
      else if (!at_training && !parity_good) parity_bad <= 1'b1;

      // timing reference and line number
      if (at_eav0) begin
        eav_good <= eav_first_word;
        trs_parity_good <= parity_good;
      end
      if (at_eav1 || at_eav2) begin
        eav_good <= eav_good && eav_zero_word;
        trs_parity_good <= trs_parity_good && parity_good;
      end
      if (at_xyz) begin
        eav_good <= eav_good && trs_word && xyz_word;
        trs_parity_good <= trs_parity_good && parity_good;
      end
      if (at_ln0) begin
        ln_low <= y[8:2];
        ln_low_good <= trs_word && ln0_word;
        trs_parity_good <= trs_parity_good && parity_good;
      end
      if (at_ln1) begin
        ln_value <= {y[5:2], ln_low};
        ln_valid <= ln_low_good && trs_word && ln1_word;
        trs_parity_good <= trs_parity_good && parity_good;
      end

      // received crc
      if (at_cr1) crc_good <= crc_low_match;

      // header packet, with the received crc compared one sample late
      header_crc_match <= payload == header_crc;
      header_crc_check <= line_header && at_header && header_index == 4'd8;
      if (line_header && at_header) begin
        if (header_index == 4'd0) begin
          header_bad <= !header_word_good || !header_id_good;
        end else if (header_index < 4'd8) begin
          header_bad <= header_bad || !header_word_good
                        || ((header_index == 4'd3 || header_index == 4'd5) && !sign_good);
        end else begin
          header_bad <= header_bad || !header_word_good;
        end
        if (header_index == 4'd1) header_buffer <= payload[0];
      end
      if (header_crc_check && !header_crc_match) header_bad <= 1'b1;

      if (at_active && !at_odd) even <= w[29:0];

      // line end and alignment, judged in lock only on whole lines
      if (at_boundary) begin
        if (locked) begin
          line_open <= 1'b0;
          line_error <= !line_good;
          if (line_header) begin
            header_error <= !header_good;
            if (header_good) begin
              tag_valid <= 1'b1;
              tag_buffer <= header_buffer;
            end
          end
          if (align_good) begin
            misses <= '0;
          end else if (misses == LOSS_LINES[3:0] - 4'd1) begin
            locked <= 1'b0;
            tag_valid <= 1'b0;
            tag_buffer <= 1'b0;
          end else begin
            misses <= misses + 4'd1;
          end
        end
        if (hunting) begin
          if (hunt_good) begin
            line <= ln_value;
            hunt_count <= hunt_count + 4'd1;
            if (hunt_count == LOCK_LINES[3:0] - 4'd1) begin
              hunting <= 1'b0;
              locked <= 1'b1;
              misses <= '0;
              lock_done <= 1'b1;
              lock_ok <= 1'b1;
            end
          end else begin
            hunting <= 1'b0;
            lock_done <= 1'b1;
            lock_ok <= 1'b0;
          end
        end
      end

      // line start, sent one sample ahead of the line
      if (at_last) begin
        line <= line_next;
        line_active <= next_active;
        line_header <= next_header;
        if (next_first) begin
          tag_valid <= 1'b0;
          tag_buffer <= 1'b0;
        end
        if (send_start) line_open <= 1'b1;
      end

      if (lock_start) begin
        hunting <= 1'b1;
        hunt_count <= '0;
      end
    end
  end

endmodule
