#include <algorithm>
#include <cstdint>
#include <string>
#include <vector>

#include "dve_model.h"

namespace runner {
bool add(const char* name, void (*body)());
bool expect(bool ok, const std::string& what);
bool expect_equal(int64_t got, int64_t want, const std::string& what);
int64_t uniform(uint64_t& state, int64_t low, int64_t high);
}  // namespace runner

using runner::expect;
using runner::expect_equal;

namespace {

std::string raster_name(bool fmt5994, bool full) {
  return std::string(fmt5994 ? "1080p59.94" : "1080p50") + (full ? "" : " short");
}

void zero_h_and_wait() {
  expect_equal(dve::zero_h(dve::Raster::full(false)), 2448, "0H at 1080p50");
  expect_equal(dve::zero_h(dve::Raster::full(true)), 2008, "0H at 1080p59.94");
  expect_equal(dve::load_wait(dve::Raster::full(false)), 23952, "wait at 1080p50");
  expect_equal(dve::load_wait(dve::Raster::full(true)), 19992, "wait at 1080p59.94");
  expect_equal(dve::load_wait(dve::Raster::short_frame(false)), 21312, "wait at 1080p50, short frame");
  expect_equal(dve::load_wait(dve::Raster::short_frame(true)), 17792, "wait at 1080p59.94, short frame");
}

// R of the frame start is 0H of reference line v_last + 1, 192 samples before that line's first
// active sample, and the new raster's line 1 sample 0 must leave exactly five lines after sample
// 0 of reference line 1. Indices count lines from their first active sample
void delay_is_five_lines() {
  for (bool full : {true, false}) {
    for (bool fmt5994 : {false, true}) {
      dve::Raster r = full ? dve::Raster::full(fmt5994) : dve::Raster::short_frame(fmt5994);
      std::string name = raster_name(fmt5994, full);
      int64_t frame = int64_t(r.v_total) * r.h_total;
      int64_t ref_start = int64_t(r.v_last) * r.h_total - dve::kZeroHBack;
      int64_t out_start = ref_start + dve::load_wait(r);
      expect_equal(out_start - frame, int64_t(dve::kDelayLines) * r.h_total, name + ": delay of the new raster");

      // the same H seen on the output raster: raster line v_last - 5, sample h_total - 192
      int64_t on_output = ref_start - int64_t(dve::kDelayLines) * r.h_total;
      expect_equal(on_output / r.h_total + 1, r.v_last - 5, name + ": output line at R");
      expect_equal(on_output % r.h_total, r.h_total - 192, name + ": output sample at R");
    }
  }
}

// a reference against the pin raster. Every H is seen offset + (0 or 1) half samples after
// the raster's expected position, and a full load moves the raster to R after the H of
// reference line 6 of the next frame, which the output frame start follows
class Reference {
 public:
  Reference(const dve::Raster& r, int block_log2 = 5) : raster_(r), align_(r, block_log2), line_(1) {}

  // one line; high is the chance of the later half sample
  dve::Decision line(double high, uint64_t& state) {
    bool late = runner::uniform(state, 0, 999999) < int64_t(high * 1e6);
    return line_with(offset + (late ? 1 : 0));
  }

  dve::Decision line_with(int half_samples) {
    int d = 2 * align_.expected() + half_samples - 2 * moved_;
    int pin_line = (line_ - dve::kDelayLines - 2 + raster_.v_total) % raster_.v_total + 1;
    dve::Decision decision = align_.h(d, pin_line, line_ == raster_.v_last + 1, phase);
    if (decision == dve::Decision::full) {
      load_in_ = raster_.v_total - raster_.v_last + dve::kDelayLines + 1;
      load_r_ = align_.last().r;
    } else if (decision == dve::Decision::line) {
      load_in_ = raster_.v_total - raster_.v_last + dve::kDelayLines + 1;
      load_r_ = align_.expected();
    }
    if (align_.meas_valid() && align_.block_count() == 0 && (align_.last().up || align_.last().down)) ++past_margin;
    if (load_in_ > 0 && --load_in_ == 0) {
      if (align_.loaded()) steps.push_back(load_r_ - align_.expected());
      moved_ += load_r_ - align_.expected();
      align_.load();
    }
    line_ = line_ == raster_.v_total ? 1 : line_ + 1;
    return decision;
  }

  void frames(int count, double high, uint64_t& state) {
    for (int i = 0; i < count * raster_.v_total; ++i) line(high, state);
  }

  // lines up to the frame start, which is not run
  void to_frame_start(double high, uint64_t& state) {
    while (line_ != raster_.v_last + 1) line(high, state);
  }

  const dve::RefAlign& align() const { return align_; }
  int lines_to_frame_start() const { return (raster_.v_last + 1 - line_ + raster_.v_total) % raster_.v_total; }

  void lines(int count, double high, uint64_t& state) {
    for (int i = 0; i < count; ++i) line(high, state);
  }

  int offset = 0;
  int phase = 12;
  int past_margin = 0;
  std::vector<int> steps;  // moves of the loads after the first, in samples

 private:
  dve::Raster raster_;
  dve::RefAlign align_;
  int line_;
  int moved_ = 0;
  int load_in_ = 0;
  int load_r_ = 0;
};

void steady_reference_loads_once() {
  for (bool fmt5994 : {false, true}) {
    uint64_t state = 11;
    Reference ref(dve::Raster::full(fmt5994));
    ref.frames(6, 0.0, state);
    std::string name = raster_name(fmt5994, true);
    expect_equal(ref.align().loads(), 1, name + ": loads of a steady reference");
    expect(ref.align().loaded() && !ref.align().misaligned(), name + ": loaded and aligned");
    expect_equal(ref.align().last().dist, 0, name + ": R on the expected sample");
  }
}

void phase_write_realigns_once() {
  uint64_t state = 12;
  Reference ref(dve::Raster::full(true));
  ref.offset = 3;
  ref.frames(3, 0.0, state);
  int loads = ref.align().loads();
  ref.phase = 4;
  ref.frames(4, 0.0, state);
  expect_equal(ref.align().loads(), loads + 1, "loads after a REF_PHASE write");
  expect_equal(ref.align().last().dist, 0, "R on the expected sample after it");
}

// one block of 32 lines of which the last k are seen a half sample late
dve::BlockResult block(const dve::Raster& r, int first_d, int k) {
  dve::RefAlign align(r);
  for (int i = 0; i < 32; ++i) align.h(first_d + (i >= 32 - k ? 1 : 0), 1, false, 12);
  return align.last();
}

// REF_PHASE 12 and an H edge on a falling clock edge: x = M + 1 - 12/16 is 3/4 + K/64 past the
// sample before the first D, and the margin of 3/16 is 12/64
void margin_at_full_resolution() {
  dve::Raster r = dve::Raster::full(false);
  dve::RefAlign align(r);
  int at = 2 * align.expected();

  // raster one sample early: K >= 28 counts
  for (int k : {16, 27, 28, 32}) {
    dve::BlockResult b = block(r, at + 1, k);
    std::string name = "raster early, K = " + std::to_string(k);
    expect_equal(b.dist, 1, name + ": R");
    expect_equal(b.fraction, k - 16, name + ": fraction in 64ths");
    expect(b.up == (k >= 28) && !b.down && !b.far, name + ": counts only past the margin");
  }

  // raster one sample late: K <= 4 counts, and K = 7 (9/64 short of the threshold) does not
  for (int k : {0, 4, 5, 7, 15}) {
    dve::BlockResult b = block(r, at - 1, k);
    std::string name = "raster late, K = " + std::to_string(k);
    expect_equal(b.dist, -1, name + ": R");
    expect_equal(b.fraction, 48 + k, name + ": fraction in 64ths");
    expect(b.down == (k <= 4) && !b.up && !b.far, name + ": counts only past the margin");
  }

  dve::BlockResult b = block(r, at + 4, 0);
  expect(b.far && b.dist == 2, "two samples late: far");
}

void slip_needs_every_block_of_the_frame() {
  uint64_t state = 21;
  Reference ref(dve::Raster::full(true));
  ref.frames(3, 0.0, state);
  ref.to_frame_start(0.0, state);
  expect_equal(ref.align().loads(), 1, "steady start");

  // a sample later, but one frame holds two blocks at the old position
  ref.offset = 2;
  ref.lines(500, 0.0, state);
  ref.offset = 0;
  ref.lines(64, 0.0, state);
  ref.offset = 2;
  ref.to_frame_start(0.0, state);
  ref.lines(20, 0.0, state);
  expect_equal(ref.align().loads(), 1, "frame with blocks at the old position: no load");

  // the next frame is late throughout
  ref.to_frame_start(0.0, state);
  ref.lines(20, 0.0, state);
  expect_equal(ref.align().loads(), 2, "frame one sample late throughout: one load");
  ref.frames(2, 0.0, state);
  expect_equal(ref.align().loads(), 2, "no load after it");
  expect_equal(ref.align().last().dist, 0, "R on the expected sample");
}

// blocks of 8 lines, so that single blocks cross the margin often, and every line on either
// side of the rounding threshold at random
void threshold_board_holds() {
  for (bool fmt5994 : {false, true}) {
    uint64_t state = 31;
    Reference ref(dve::Raster::full(fmt5994), 3);
    ref.offset = -1;
    ref.frames(100, 0.5, state);
    std::string name = raster_name(fmt5994, true);
    expect_equal(ref.align().loads(), 1, name + ": loads in 100 frames");
    expect(ref.past_margin > 100, name + ": blocks past the margin, " + std::to_string(ref.past_margin));
  }
}

// a reference 3/4 sample past the raster's sample moves 1.5 samples later 16 lines before the
// last block of a frame ends: the block breaks at the move, and the raster steps once, by two
void move_within_a_block_steps_once() {
  for (bool full : {true, false}) {
    uint64_t state = 41;
    dve::Raster r = full ? dve::Raster::full(false) : dve::Raster::short_frame(false);
    Reference ref(r);
    ref.offset = 1;
    ref.frames(3, 0.0, state);
    while (!(ref.align().block_running() && ref.align().block_count() == 16 && ref.lines_to_frame_start() >= 16 &&
             ref.lines_to_frame_start() < 48))
      ref.line(0.0, state);
    ref.offset += 3;
    ref.line(0.0, state);
    std::string name = raster_name(false, full);
    expect(ref.align().block_count() == 1 && !ref.align().meas_valid(), name + ": block restarted at the move");
    ref.frames(4, 0.0, state);
    expect_equal(ref.align().loads(), 2, name + ": loads");
    expect(ref.steps == std::vector<int>{2}, name + ": one step of two samples");
    expect_equal(ref.align().last().dist, 0, name + ": R on the expected sample after it");
  }
}

// D rises by a half sample every 8 lines: each block stays within three half samples of its
// own first D, although the second lies four to seven from the first block's
void each_block_has_its_own_first_d() {
  dve::Raster r = dve::Raster::full(false);
  dve::RefAlign align(r);
  int at = 2 * align.expected();
  int completed = 0;
  for (int i = 0; i < 64; ++i) {
    align.h(at + i / 8, 1, false, 12);
    expect(align.block_running() ? align.block_count() == i % 32 + 1 : i % 32 == 31, "no break at line " + std::to_string(i));
    if (!align.block_running()) ++completed;
  }
  expect_equal(completed, 2, "blocks completed");
  expect_equal(align.d_zero(), at + 4, "first D of the second block");
  expect_equal(align.last().fine, 32 * (at + 4) + 8 * (0 + 1 + 2 + 3), "mean of the second block in 64ths");
}

void full_load_step_table() {
  struct Case {
    int h, s;
    bool before_line1;
    int length;
  };
  const Case cases[] = {
      {2640, 1928, true, 1932},  {2640, 2636, true, 2640}, {2640, 2637, false, 2641}, {2640, 2639, false, 2643},
      {2640, 0, false, 2644},    {2640, 1927, false, 4571}, {2200, 2196, true, 2200}, {2200, 2197, false, 2201},
      {2200, 100, false, 2304},  {2200, 1927, false, 4131},
  };
  for (const Case& c : cases) {
    dve::PinStep step = dve::full_load_step(c.h, c.s);
    std::string name = std::to_string(c.h) + ", s = " + std::to_string(c.s);
    expect(step.before_line1 == c.before_line1, name + ": SAV of the step");
    expect_equal(step.length, c.length, name + ": length");
  }
}

// the old raster sample by sample around a full load, time 0 being the first word of the new
// raster's SAV before line 1: every line sends its EAV, LN and CRC words once and ends with
// exactly one SAV, and the line that ends with the step is as full_load_step gives it
void full_load_step_keeps_timing_words() {
  int misses = 0;
  for (const int h_total : {2640, 2200}) {
    const int old_h = h_total, new_h = h_total;
    for (int s = 0; s < old_h; ++s) {
      int sample = s - 1;  // at time -1
      int line_start = -s;
      int words = std::min(std::max(s - dve::kActive, 0), 8);  // EAV, LN and CRC words so far
      int step_at = -1, length = -1;
      bool ok = true;
      for (int t = 0; t <= 2 * new_h && step_at < 0; ++t) {
        int next = sample + 1;
        bool blank = next >= dve::kActive + 8 && next <= old_h - 4;
        if ((t == 0 || t == new_h) && blank) {
          step_at = t;
          length = t - line_start + 4;
          ok = ok && words == 8;
          break;
        }
        if (t >= 1 && next == old_h - 4) next = dve::kActive + 8;  // own SAV held off
        if (next == old_h) {
          ok = ok && words == 8;
          next = 0;
          line_start = t;
          words = 0;
        }
        if (next >= dve::kActive && next < dve::kActive + 8) ++words;
        sample = next;
      }
      dve::PinStep want = dve::full_load_step(h_total, s);
      if (!ok || step_at < 0 || want.before_line1 != (step_at == 0) || want.length != length) {
        if (misses < 4)
          expect(false, std::to_string(h_total) + ", s = " + std::to_string(s) +
                            ": step at " + std::to_string(step_at) + ", length " + std::to_string(length));
        ++misses;
      }
    }
  }
  expect_equal(misses, 0, "positions whose step breaks a line or differs from full_load_step");
}

[[maybe_unused]] const bool registered[] = {
    runner::add("output timing: 0H and the load wait", zero_h_and_wait),
    runner::add("output timing: five lines to the sample in both formats", delay_is_five_lines),
    runner::add("alignment: a steady reference loads once", steady_reference_loads_once),
    runner::add("alignment: a REF_PHASE write realigns once", phase_write_realigns_once),
    runner::add("alignment: the margin at 1/64 sample", margin_at_full_resolution),
    runner::add("alignment: a one-sample slip needs every block of the frame", slip_needs_every_block_of_the_frame),
    runner::add("alignment: an H edge on the threshold does not step", threshold_board_holds),
    runner::add("alignment: a move of 1.5 samples within a block steps once", move_within_a_block_steps_once),
    runner::add("alignment: each block has its own first D", each_block_has_its_own_first_d),
    runner::add("full load step: table of the specification", full_load_step_table),
    runner::add("full load step: every line keeps its timing words", full_load_step_keeps_timing_words),
};

}  // namespace
