module out_timing
  import dve_pkg::*;
#(
  parameter int V_TOTAL      = V_TOTAL_FULL,
  parameter int V_FIRST      = V_FIRST_FULL,
  parameter int V_LAST       = V_LAST_FULL,
  parameter int MEASURE_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_counters,

  // reference, from ref_detect
  input  logic        h_edge,
  input  logic        h_half,
  input  logic        v_level,
  input  logic        f_level,
  input  logic [3:0]  ref_phase,

  // core domain, same PLL
  input  logic        core_toggle,
  input  logic        core_fmt,
  output logic [22:0] ras_hold,

  output logic        odd,
  output logic [11:0] pin_sample,
  output logic        pin_fmt,
  output logic        pin_picture,
  output logic [10:0] code_line,
  output logic        code_picture,
  output logic        pin_loaded,

  output logic [15:0] status
);

  // positions are those of the pin raster, which leads the output register
  // by FMT_PIPE clocks and counts a line from its first active sample. The H
  // of reference line n marks its 0H, 192 samples before the first active
  // sample of line n, and should be found in raster line n - 6 at sample
  // REF_SAMPLE of the format
  localparam int ZERO_H_BACK     = 192;
  localparam int REF_SAMPLE_50   = H_TOTAL_50 - ZERO_H_BACK + FMT_PIPE;
  localparam int REF_SAMPLE_5994 = H_TOTAL_5994 - ZERO_H_BACK + FMT_PIPE;
  localparam int REF_LINE        = V_LAST - 5;
  localparam int LOAD_AHEAD      = 32;
  localparam int LOST_CYCLES     = 4 * H_TOTAL_50;
  localparam int BAD_LINES       = 4;
  localparam int BAD_FRAMES      = 2;
  localparam int BLOCK_LINES     = 1 << MEASURE_LOG2;

  // a block mean has MEASURE_LOG2 + 1 fraction bits, and a one-sample slip
  // must lie 3/16 sample past the rounding threshold
  localparam int FRACTION_BITS = MEASURE_LOG2 + 1;
  localparam int FINE_WIDTH    = 13 + MEASURE_LOG2 + 2;
  localparam int SLIP_MARGIN   = 3 << (MEASURE_LOG2 - 3);

  // the master raster leads the pin raster by LEAD + odd samples, and the
  // core raster shows its position as a pair ten clocks later, so the core
  // raster leads the output register by P_RING + odd
  localparam int LEAD = P_RING + 10 - FMT_PIPE;

  // clocks from the frame-start match to the next output frame start
  localparam int WAIT_50   = (V_TOTAL - REF_LINE + 1) * H_TOTAL_50 - REF_SAMPLE_50 - LOAD_AHEAD;
  localparam int WAIT_5994 = (V_TOTAL - REF_LINE + 1) * H_TOTAL_5994 - REF_SAMPLE_5994 - LOAD_AHEAD;

  function automatic logic [11:0] h_total(input logic fmt);
    return fmt ? 12'(H_TOTAL_5994) : 12'(H_TOTAL_50);
  endfunction

  // sample == h_total - back, with the two constants chosen by the format
  function automatic logic from_end(input logic [11:0] sample, input logic fmt, input int back);
    return fmt ? sample == 12'(H_TOTAL_5994 - back) : sample == 12'(H_TOTAL_50 - back);
  endfunction

  // phase of the core clock
  logic toggle_sample, toggle_last;
  logic out_fmt;

  always_ff @(posedge clk) begin
    toggle_sample <= core_toggle;
    toggle_last   <= toggle_sample;
  end

  logic ph, ph_master_copy;

  // ph is high in the clock before each core clock edge and keeps running
  // while the core is held in reset. The master raster has a copy of its
  // own, on its own feedback, apart from the 24 enables of ras_hold
  always_ff @(posedge clk)
    if (rst_counters) begin
      ph             <= 1'b0;
      ph_master_copy <= 1'b0;
    end else begin
      ph             <= (toggle_sample ^ toggle_last) ? 1'b0 : !ph;
      ph_master_copy <= (toggle_sample ^ toggle_last) ? 1'b0 : !ph_master_copy;
    end

  // master raster
  logic [10:0] mst_line;
  logic [11:0] mst_sample;
  logic        mst_fmt;
  logic        mst_last, mst_second, mst_line_end;
  logic        slip;
  logic        mst_wrap;
  logic [11:0] mst_next, mst_step, mst_skip;

  logic        loaded;
  logic        load_now;
  logic        load_full;
  logic        load_master;
  logic        load_odd;

  assign slip     = ph_master_copy && !mst_sample[0];
  assign mst_wrap = mst_last || (slip && mst_second);
  assign mst_step = mst_sample + 12'd1;
  assign mst_skip = mst_sample + 12'd2;
  assign mst_next = mst_wrap ? 12'd0 : slip ? mst_skip : mst_step;
  assign load_odd = LEAD % 2 == 0 ? !ph_master_copy : ph_master_copy;

  // the master must sit on an even sample after every core clock edge. If it
  // does not, it steps by two or holds for one clock and odd follows, so
  // the pin raster is not disturbed. mst_last and mst_second mark the last
  // two samples of the line a clock ahead
  always_ff @(posedge clk)
    if (rst_counters) begin
      mst_line   <= 11'd1;
      mst_sample <= 12'd0;
      mst_fmt    <= out_fmt;
      mst_last   <= 1'b0;
      mst_second <= 1'b0;
      odd        <= 1'b0;
    end else if (load_master) begin
      mst_line   <= 11'd1;
      mst_sample <= 12'(LEAD) + 12'(load_odd);
      mst_last   <= 1'b0;
      mst_second <= 1'b0;
      odd        <= load_odd;
    end else if (slip && odd) begin
      odd <= 1'b0;
    end else begin
      if (slip)
        odd <= 1'b1;
      mst_sample <= mst_next;
      if (load_now)
        mst_line <= 11'd1;
      else if (mst_wrap)
        mst_line <= mst_line_end ? 11'd1 : mst_line + 11'd1;
      if (mst_wrap)
        mst_fmt <= out_fmt;

      if (mst_wrap) begin
        mst_last   <= 1'b0;
        mst_second <= 1'b0;
      end else if (slip) begin
        mst_last   <= from_end(mst_sample, mst_fmt, 3);
        mst_second <= from_end(mst_sample, mst_fmt, 4);
      end else begin
        mst_last   <= from_end(mst_sample, mst_fmt, 2);
        mst_second <= from_end(mst_sample, mst_fmt, 3);
      end
    end

  // the line flags are a clock late after each change of the line, which
  // is never within a clock of the next wrap
  always_ff @(posedge clk)
    mst_line_end <= mst_line == 11'(V_TOTAL);

  always_ff @(posedge clk)
    if (rst_counters)
      ras_hold <= '0;
    else if (ph)
      ras_hold <= {mst_line, mst_sample[11:1], mst_fmt};

  // the format is sampled on every clock during reset, so that the rasters
  // restart in the format that the core applies
  always_ff @(posedge clk)
    if (rst_counters || ph)
      out_fmt <= core_fmt;

  // pin raster
  logic [10:0] pin_line;
  logic pin_end, pin_near, pin_line_end, pin_next_picture;
  logic fmt_change;

  // step of a full load: the pin raster takes the new raster at its SAV
  // before line 1 if the running line has then sent its CRC words and not
  // begun its own SAV, and at the next one, a line later, if not. From the
  // first of the two, a line that reaches its own SAV goes back to its first
  // blanking sample instead, so only the stepped line changes length
  localparam int BLANK_FIRST = H_ACTIVE + 8;

  logic        step_pending, step_late, step_back, step_go, step_first_line;
  logic        step_first, step_second, step_region;
  logic        fmt_moving;
  logic [11:0] step_count;
  logic [11:0] new_total;

  assign pin_near    = pin_fmt ? pin_sample >= 12'(H_TOTAL_5994 - 2) : pin_sample >= 12'(H_TOTAL_50 - 2);
  assign new_total   = h_total(mst_fmt);
  assign step_second = step_late && step_count == 12'd1;

  // a format change that has left the core but not reached the pins. The
  // master can take it in the clock of step_first, so the captured format
  // is compared too
  assign fmt_moving  = mst_fmt != pin_fmt || out_fmt != pin_fmt;

  // step_region is registered with the pin raster and marks samples
  // BLANK_FIRST - 2 to H_TOTAL - 6, from which the next sample may step
  always_ff @(posedge clk) begin
    pin_line_end     <= pin_line == 11'(V_TOTAL);
    pin_next_picture <= pin_line >= 11'(V_FIRST - 1) && pin_line < 11'(V_LAST);
    code_line        <= pin_line == 11'(V_TOTAL) ? 11'd1 : pin_line + 11'd1;
    step_back        <= step_pending && !step_go && from_end(pin_sample, pin_fmt, 6);
    step_go          <= (step_first && step_region && !fmt_moving) || step_second;
    step_first_line  <= step_first;
    pin_loaded       <= loaded && !step_late && !(load_now && step_pending);
  end

  always_ff @(posedge clk)
    if (step_late)
      step_count <= step_count - 1'b1;
    else
      step_count <= new_total - 12'd5;

  always_ff @(posedge clk)
    if (rst_counters || step_go || pin_end)
      step_region <= 1'b0;
    else if (step_back || pin_sample == 12'(BLANK_FIRST - 3))
      step_region <= 1'b1;
    else if (from_end(pin_sample, pin_fmt, 6))
      step_region <= 1'b0;

  // the pin raster restarts LEAD behind the master, except at 1080p59.94, where that
  // position (sample 1896) would send line 1's EAV with a CRC over active samples that were
  // never sent. It starts at sample 1928 there, and the full load that follows puts it back
  always_ff @(posedge clk)
    if (rst_counters) begin
      pin_line    <= 11'(V_TOTAL);
      pin_sample  <= out_fmt ? 12'(BLANK_FIRST) : 12'(H_TOTAL_50 - LEAD);
      pin_fmt     <= out_fmt;
      pin_end     <= 1'b0;
      pin_picture <= 1'b0;
      fmt_change  <= 1'b0;
    end else if (step_go) begin
      pin_line    <= step_first_line ? 11'(V_TOTAL) : 11'd1;
      pin_sample  <= new_total - 12'd4;
      pin_fmt     <= mst_fmt;
      fmt_change  <= mst_fmt != pin_fmt;
      pin_end     <= 1'b0;
      pin_picture <= 1'b0;
    end else if (load_now && !load_full) begin
      pin_line    <= 11'd1;
      pin_sample  <= pin_sample + 12'd1;
      fmt_change  <= 1'b0;
      pin_end     <= pin_near;
      pin_picture <= 1'b0;
    end else if (pin_end) begin
      pin_line    <= pin_line_end ? 11'd1 : pin_line + 11'd1;
      pin_sample  <= 12'd0;
      pin_fmt     <= mst_fmt;
      pin_end     <= 1'b0;
      pin_picture <= pin_next_picture;
      fmt_change  <= mst_fmt != pin_fmt;
    end else if (step_back) begin
      fmt_change <= 1'b0;
      pin_sample <= 12'(BLANK_FIRST);
    end else begin
      fmt_change <= 1'b0;
      pin_sample <= pin_sample + 12'd1;
      pin_end    <= pin_near;
    end

  // the horizontal blanking of a raster line is that of the next line, so
  // its EAV, LN and SAV carry the next line's number and V
  assign code_picture = pin_next_picture;

  // position of the rising-edge sample that saw H
  logic [11:0] hist_sample [2];
  logic [10:0] hist_line [2];

  always_ff @(posedge clk) begin
    hist_sample[0] <= pin_sample;
    hist_sample[1] <= hist_sample[0];
    hist_line[0]   <= pin_line;
    hist_line[1]   <= hist_line[0];
  end

  // per-line steps after h_edge
  logic [13:0] step;
  logic [11:0] h_sample;
  logic [10:0] h_line;
  logic        h_first_half;
  logic [11:0] h_length;
  logic        h_fmt;
  logic [12:0] d_pos;
  logic [11:0] line_pos;
  logic        agree;

  always_ff @(posedge clk)
    if (rst)
      step <= '0;
    else
      step <= {step[12:0], h_edge};

  always_ff @(posedge clk) begin
    if (h_edge) begin
      h_sample     <= hist_sample[1];
      h_line       <= hist_line[1];
      h_first_half <= h_half;
      h_length     <= h_total(pin_fmt);
      h_fmt        <= pin_fmt;
    end

    // half-sample position, rounded like a whole block
    if (h_first_half)
      d_pos <= h_sample == 12'd0 ? {h_length, 1'b0} - 13'd1 : {h_sample, 1'b0} - 13'd1;
    else
      d_pos <= {h_sample, 1'b0};
    line_pos <= 12'(({1'b0, d_pos, 3'd0} + 17'd16 - {13'd0, ref_phase}) >> 4);
    if (h_fmt)
      agree <= line_pos >= 12'(REF_SAMPLE_5994 - 1) && line_pos <= 12'(REF_SAMPLE_5994 + 1);
    else
      agree <= line_pos >= 12'(REF_SAMPLE_50 - 1) && line_pos <= 12'(REF_SAMPLE_50 + 1);
  end

  // measurement in blocks of lines, half samples against the first H
  logic [12:0] d_zero;
  logic signed [14:0] zero_low, zero_high;
  logic        block_open, block_agrees;
  logic signed [14:0] diff_mid, diff_low, diff_high;
  logic signed [5:0]  diff;
  logic        diff_far;
  logic signed [MEASURE_LOG2+2:0] block_sum;
  logic [MEASURE_LOG2-1:0]        block_count;
  logic [12:0] meas_zero;
  logic signed [MEASURE_LOG2+2:0] meas_sum;
  logic        meas_valid;
  logic        present;
  logic        lost;
  logic [$clog2(LOST_CYCLES+1)-1:0] lost_timer;

  logic signed [14:0] pos_low, pos_high;

  // sign-extension tests instead of magnitude compares
  function automatic logic within_15(input logic [10:0] upper);
    return upper == '0 || upper == '1;
  endfunction

  function automatic logic within_3(input logic signed [14:0] value);
    return (value[14:2] == '0 || value[14:2] == '1) && value != -15'sd4;
  endfunction

  // the three candidates cover a first H near either end of the line
  logic        mid_near, low_near;
  logic        mid_close, low_close, high_close;
  logic signed [5:0] mid_diff, low_diff, high_diff;

  always_ff @(posedge clk) begin
    diff_mid  <= $signed({2'b0, d_pos}) - $signed({2'b0, d_zero});
    diff_low  <= $signed({2'b0, d_pos}) - zero_low;
    diff_high <= $signed({2'b0, d_pos}) - zero_high;

    pos_low   <= $signed({2'b0, d_pos}) - $signed({2'b0, h_length, 1'b0});
    pos_high  <= $signed({2'b0, d_pos}) + $signed({2'b0, h_length, 1'b0});

    mid_near   <= within_15(diff_mid[14:4]);
    low_near   <= within_15(diff_low[14:4]);
    mid_close  <= within_3(diff_mid);
    low_close  <= within_3(diff_low);
    high_close <= within_3(diff_high);
    mid_diff   <= 6'(diff_mid);
    low_diff   <= 6'(diff_low);
    high_diff  <= 6'(diff_high);
  end

  assign diff     = mid_near ? mid_diff : low_near ? low_diff : high_diff;
  assign diff_far = !mid_close && !low_close && !high_close;

  // no H for four line periods
  always_ff @(posedge clk)
    if (rst) begin
      lost_timer <= '0;
      lost       <= 1'b1;
      present    <= 1'b0;
    end else if (h_edge) begin
      lost_timer <= '0;
      lost       <= 1'b0;
      present    <= 1'b1;
    end else if (lost_timer == ($bits(lost_timer))'(LOST_CYCLES)) begin
      lost    <= 1'b1;
      present <= 1'b0;
    end else begin
      lost_timer <= lost_timer + 1'b1;
    end

  logic block_start, block_break, block_end;

  // a block breaks, and the last result is discarded, at a D more than three
  // half samples from the block's first D, and at the first line of the
  // block that does not agree with a loaded raster. block_agrees holds for
  // a block whose lines have agreed so far. The block is updated a clock
  // later, at step[4], because the break has too many loads for one clock
  always_ff @(posedge clk) begin
    block_break <= block_open && (diff_far || (block_agrees && !agree));
    block_start <= !block_open || (diff_far || (block_agrees && !agree));
    block_end   <= block_count == ($bits(block_count))'(BLOCK_LINES - 1);
  end

  always_ff @(posedge clk)
    if (rst || lost || fmt_change || load_now || step_go) begin
      block_open <= 1'b0;
      meas_valid <= 1'b0;
    end else if (step[4]) begin
      if (block_start) begin
        block_open <= 1'b1;
        if (block_break)
          meas_valid <= 1'b0;
      end else if (block_end) begin
        block_open <= 1'b0;
        meas_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (step[4]) begin
      if (block_start) begin
        d_zero       <= d_pos;
        zero_low     <= pos_low;
        zero_high    <= pos_high;
        block_agrees <= loaded && agree;
        block_count  <= ($bits(block_count))'(1);
        block_sum    <= '0;
      end else if (block_end) begin
        meas_zero   <= d_zero;
        meas_sum    <= block_sum + ($bits(block_sum))'(diff);
        block_count <= '0;
        block_sum   <= '0;
      end else begin
        block_count <= block_count + 1'b1;
        block_sum   <= block_sum + ($bits(block_sum))'(diff);
      end
    end

  // position of the reference instant, rounded with ref_phase
  logic signed [FINE_WIDTH-1:0] meas_fine;
  logic signed [FINE_WIDTH-1:0] zero_fine, sum_fine;
  logic signed [FINE_WIDTH-1:0] ref_sum;
  logic [4:0]  phase_step;
  logic [FINE_WIDTH-1:0] phase_fine;
  logic signed [13:0] ref_base, ref_rounded, ref_raw, ref_down;
  logic [FRACTION_BITS-1:0] ref_fraction [4];
  logic [11:0] ref_up;
  logic [11:0] ref_pos;
  logic [11:0] match_raw, match_down;
  logic [11:0] match_sample;
  logic signed [13:0] ref_dist;
  logic        block_up, block_down, block_far;
  logic [11:0] pin_total;
  logic signed [13:0] pin_total_s;
  logic [11:0] ref_sample;

  assign pin_total   = h_total(pin_fmt);
  assign pin_total_s = $signed({2'b0, pin_total});
  assign zero_fine   = $signed({2'd0, meas_zero, MEASURE_LOG2'(0)});
  assign sum_fine    = FINE_WIDTH'(meas_sum);
  assign phase_step  = 5'd16 - {1'b0, ref_phase};
  assign phase_fine  = FINE_WIDTH'(phase_step) << (MEASURE_LOG2 - 3);
  assign ref_sum     = meas_fine + $signed(phase_fine);
  assign ref_base    = 14'(ref_sum >>> FRACTION_BITS);

  // a chain of registers that settles seven clocks after a new block result
  always_ff @(posedge clk) begin
    meas_fine <= zero_fine + sum_fine;
    ref_rounded <= ref_base;
    ref_raw     <= ref_rounded;
    ref_up      <= 12'(ref_rounded + pin_total_s);
    ref_down    <= ref_rounded - pin_total_s;

    if (ref_raw < 0)
      ref_pos <= ref_up;
    else if (ref_down >= 0)
      ref_pos <= 12'(ref_down);
    else
      ref_pos <= 12'(ref_raw);

    match_raw  <= ref_pos + 12'(LOAD_AHEAD - 1);
    match_down <= ref_pos + 12'(LOAD_AHEAD - 1) - pin_total;
    match_sample <= match_raw >= pin_total ? match_down : match_raw;

    ref_sample <= pin_fmt ? 12'(REF_SAMPLE_5994) : 12'(REF_SAMPLE_50);
    ref_dist   <= $signed({2'b0, ref_pos}) - $signed({2'b0, ref_sample});

    // a block one sample away counts only past the margin, because an H edge
    // on the threshold rounds to either side from block to block
    ref_fraction[0] <= ref_sum[FRACTION_BITS-1:0];
    for (int i = 1; i < 4; i++)
      ref_fraction[i] <= ref_fraction[i - 1];
    block_up   <= ref_dist == 14'sd1 && ref_fraction[3] >= FRACTION_BITS'(SLIP_MARGIN);
    block_down <= ref_dist == -14'sd1 && ref_fraction[3] <= FRACTION_BITS'((1 << FRACTION_BITS) - SLIP_MARGIN);
    block_far  <= ref_dist > 14'sd1 || ref_dist < -14'sd1;
  end

  // ref_phase as the chain has applied it to the decision
  logic [3:0] phase_pipe [8];

  always_ff @(posedge clk) begin
    phase_pipe[0] <= ref_phase;
    for (int i = 1; i < 8; i++)
      phase_pipe[i] <= phase_pipe[i - 1];
  end

  // alignment state
  logic       misaligned;
  logic [2:0] bad_lines;
  logic [1:0] bad_frames;
  logic       v_line, frame_start, f_line;
  logic       line_ok;
  logic       decide_full;
  logic [3:0] arm_phase, loaded_phase;
  logic       phase_moved;
  logic       armed, waiting;
  logic [15:0] wait_count;
  logic [15:0] wait_length;
  logic        at_match;
  logic [7:0] realign_count;
  logic       frame_any, frame_up, frame_down, last_far, frame_spoil;
  logic       block_new, sample_slip;

  assign phase_moved = ref_phase != loaded_phase;

  always_ff @(posedge clk)
    if (rst) begin
      v_line      <= 1'b0;
      f_line      <= 1'b0;
      frame_start <= 1'b0;
    end else if (step[7]) begin
      v_line      <= v_level;
      f_line      <= f_level;
      frame_start <= v_level && !v_line;
    end

  // blocks since the last reference frame start. A one-sample slip needs
  // every one of them past the margin on the same side, so that an H edge
  // on the threshold does not step the raster and back, and a discard
  // leaves the rest of the frame without a slip
  always_ff @(posedge clk)
    frame_spoil <= rst || lost || fmt_change || load_now || step_go || (step[4] && block_break);

  always_ff @(posedge clk)
    if (frame_spoil) begin
      frame_any  <= 1'b1;
      frame_up   <= 1'b0;
      frame_down <= 1'b0;
      last_far   <= 1'b0;
    end else if (step[13] && frame_start) begin
      frame_any  <= 1'b0;
      frame_up   <= 1'b0;
      frame_down <= 1'b0;
    end else if (step[11] && block_new) begin
      frame_any  <= 1'b1;
      frame_up   <= (frame_up || !frame_any) && block_up;
      frame_down <= (frame_down || !frame_any) && block_down;
      last_far   <= block_far;
    end

  // the frame flags take a block at step[11], so both flags are ready at
  // step[13]
  assign sample_slip = last_far || (frame_any && (frame_up || frame_down));

  always_ff @(posedge clk) begin
    line_ok     <= h_line == 11'(REF_LINE);
    decide_full <= !loaded || sample_slip || phase_moved;
  end

  always_ff @(posedge clk)
    if (rst) begin
      loaded        <= 1'b0;
      misaligned    <= 1'b0;
      bad_lines     <= '0;
      bad_frames    <= '0;
      block_new     <= 1'b0;
      armed         <= 1'b0;
      waiting       <= 1'b0;
      load_now      <= 1'b0;
      load_master   <= 1'b0;
      load_full     <= 1'b0;
      step_first    <= 1'b0;
      step_pending  <= 1'b0;
      step_late     <= 1'b0;
      wait_count    <= '0;
      realign_count <= '0;
    end else begin
      // lines whose H is more than a sample away
      if (step[3] && loaded && present) begin
        if (agree)
          bad_lines <= '0;
        else if (bad_lines != 3'(BAD_LINES))
          bad_lines <= bad_lines + 1'b1;
        if (!agree && bad_lines == 3'(BAD_LINES - 1))
          misaligned <= 1'b1;
      end

      // blocks two samples or more away
      if (step[4] && !block_start && block_end)
        block_new <= 1'b1;
      if (step[11] && block_new) begin
        block_new <= 1'b0;
        if (loaded && block_far)
          misaligned <= 1'b1;
      end

      // frame starts on the wrong line
      if (step[8] && frame_start && loaded) begin
        if (line_ok)
          bad_frames <= '0;
        else if (bad_frames != 2'(BAD_FRAMES))
          bad_frames <= bad_frames + 1'b1;
        if (!line_ok && bad_frames == 2'(BAD_FRAMES - 1))
          misaligned <= 1'b1;
      end

      // decide at the reference frame start
      if (step[13] && frame_start && !armed && !waiting
          && (decide_full || misaligned) && meas_valid && present) begin
        arm_phase <= phase_pipe[7];
        if (decide_full) begin
          armed     <= 1'b1;
          load_full <= 1'b1;
        end else if (!line_ok) begin
          armed     <= 1'b1;
          load_full <= 1'b0;
        end else begin
          misaligned <= 1'b0;
          bad_lines  <= '0;
          bad_frames <= '0;
        end
      end

      // on the reference frame start line, wait for the next output frame;
      // the match is registered, so the wait is one clock shorter
      wait_length <= 16'(pin_fmt ? WAIT_5994 - 1 : WAIT_50 - 1)
                   + (load_full ? 16'd0 : 16'(pin_total >> 1));
      at_match    <= pin_sample == match_sample;
      if (armed && at_match) begin
        armed      <= 1'b0;
        waiting    <= 1'b1;
        wait_count <= wait_length;
      end else if (armed && h_edge) begin
        armed <= 1'b0;
      end

      if (waiting)
        wait_count <= wait_count - 1'b1;
      load_now    <= waiting && wait_count == 16'd2;
      load_master <= waiting && wait_count == 16'd2 && load_full;

      // a full load that meets a format change is dropped whole, before the
      // step. A change that clears waiting in the clock of the decode must
      // also hold off step_first, or the step would wait for a load that
      // never comes
      step_first  <= waiting && wait_count == 16'd7 && load_full && !fmt_change;
      if (step_first && fmt_moving)
        waiting <= 1'b0;
      else if (step_first)
        step_pending <= 1'b1;
      if (load_now && step_pending)
        step_late <= 1'b1;
      if (step_go) begin
        step_pending <= 1'b0;
        step_late    <= 1'b0;
      end

      if (load_now) begin
        waiting       <= 1'b0;
        block_new     <= 1'b0;
        loaded        <= 1'b1;
        loaded_phase  <= arm_phase;
        misaligned    <= 1'b0;
        bad_lines     <= '0;
        bad_frames    <= '0;
        realign_count <= realign_count + 1'b1;
      end

      // a new format drops the raster until it has loaded again
      if (fmt_change) begin
        loaded       <= 1'b0;
        misaligned   <= 1'b0;
        armed        <= 1'b0;
        waiting      <= 1'b0;
        step_pending <= 1'b0;
        step_late    <= 1'b0;
        bad_lines    <= '0;
        bad_frames   <= '0;
      end
    end

  assign status = {realign_count, f_line, loaded && present && !misaligned, present, meas_valid,
                   meas_fine[MEASURE_LOG2 -: 4]};

endmodule
