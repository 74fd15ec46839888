#include "dve_model.h"

#include <cstdlib>

namespace dve {

namespace {

constexpr int kBadLines = 4;
constexpr int kBadFrames = 2;
// 3/16 sample
constexpr int kSlipMargin16 = 3;

int floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  if ((a % b != 0) && ((a < 0) != (b < 0))) --q;
  return static_cast<int>(q);
}

}  // namespace

int zero_h(const Raster& r) { return r.h_total - kZeroHBack; }

int64_t load_wait(const Raster& r) {
  return int64_t(r.v_total - r.v_last + 5) * r.h_total + kZeroHBack;
}

// a line steps once it has sent its CRC words and before it begins its own SAV, and from the
// first SAV on it does not begin its own. A load that meets a format change is cancelled, so
// both rasters have one line length
PinStep full_load_step(int h_total, int s) {
  constexpr int kBlankFirst = kActive + 8;
  if (s >= kBlankFirst && s <= h_total - 4) return {true, s + 4};
  if (s < kBlankFirst) return {false, s + h_total + 4};
  return {false, s + 4};
}

RefAlign::RefAlign(const Raster& r, int block_log2) : raster_(r), block_log2_(block_log2) {}

int RefAlign::expected() const { return zero_h(raster_) + kFmtPipe; }

int RefAlign::line_position(int d, int ref_phase) const { return floor_div(8 * d + 16 - ref_phase, 16); }

// the mean of a block of 2^block_log2 lines of D in half samples has block_log2 + 1 fraction
// bits of a sample, and is kept at that resolution
BlockResult RefAlign::round(int ref_phase) const {
  const int one = 2 << block_log2_;
  const int margin = kSlipMargin16 * one / 16;
  BlockResult b;
  b.fine = (meas_zero_ << block_log2_) + meas_sum_;
  int sum = b.fine + (16 - ref_phase) * one / 16;
  int r = floor_div(sum, one);
  b.fraction = sum - one * r;
  if (r < 0)
    r += raster_.h_total;
  else if (r >= raster_.h_total)
    r -= raster_.h_total;
  b.r = r;
  b.dist = r - expected();
  b.up = b.dist == 1 && b.fraction >= margin;
  b.down = b.dist == -1 && b.fraction <= one - margin;
  b.far = b.dist > 1 || b.dist < -1;
  return b;
}

// a discard leaves the rest of the frame without a one-sample slip
void RefAlign::discard() {
  block_running_ = false;
  meas_valid_ = false;
  frame_any_ = true;
  frame_up_ = false;
  frame_down_ = false;
  last_far_ = false;
}

Decision RefAlign::h(int d, int line, bool frame_start, int ref_phase) {
  const int span = 2 * raster_.h_total;
  bool agree = std::abs(line_position(d, ref_phase) - expected()) <= 1;

  // lines that do not agree
  if (loaded_) {
    if (agree) {
      bad_lines_ = 0;
    } else {
      if (bad_lines_ == kBadLines - 1) misaligned_ = true;
      if (bad_lines_ != kBadLines) ++bad_lines_;
    }
  }

  // block of lines, each D against the first of its block. A block breaks at a D more than
  // three half samples away and at its first line that does not agree with a loaded raster
  int diff = ((d - d_zero_) % span + span + span / 2) % span - span / 2;
  bool block_new = false;
  bool block_break = block_running_ && (std::abs(diff) > 3 || (block_agrees_ && !agree));
  if (block_break) discard();
  if (!block_running_) {
    block_running_ = true;
    block_agrees_ = loaded_ && agree;
    d_zero_ = d;
    block_count_ = 1;
    block_sum_ = 0;
  } else if (block_count_ == (1 << block_log2_) - 1) {
    block_running_ = false;
    meas_valid_ = true;
    meas_zero_ = d_zero_;
    meas_sum_ = block_sum_ + diff;
    block_count_ = 0;
    block_sum_ = 0;
    block_new = true;
  } else {
    ++block_count_;
    block_sum_ += diff;
  }

  // frame start on another line
  bool line_ok = line == raster_.v_last - 5;
  if (frame_start && loaded_) {
    if (line_ok) {
      bad_frames_ = 0;
    } else {
      if (bad_frames_ == kBadFrames - 1) misaligned_ = true;
      if (bad_frames_ != kBadFrames) ++bad_frames_;
    }
  }

  // block result, and the blocks of the frame
  last_ = round(ref_phase);
  if (block_new) {
    frame_up_ = (frame_up_ || !frame_any_) && last_.up;
    frame_down_ = (frame_down_ || !frame_any_) && last_.down;
    frame_any_ = true;
    last_far_ = last_.far;
    if (loaded_ && last_.far) misaligned_ = true;
  }
  if (!frame_start) return Decision::none;

  // decision at the reference frame start
  bool slip = last_far_ || (frame_any_ && (frame_up_ || frame_down_));
  bool full = !loaded_ || slip || ref_phase != loaded_phase_;
  bool far = last_far_;
  frame_any_ = false;
  frame_up_ = false;
  frame_down_ = false;
  if (pending_ != Decision::none || !(full || misaligned_) || !meas_valid_) return Decision::none;
  pending_phase_ = ref_phase;
  one_sample_ = slip && !far && loaded_ && ref_phase == loaded_phase_;
  if (full) {
    pending_ = Decision::full;
  } else if (!line_ok) {
    pending_ = Decision::line;
  } else {
    misaligned_ = false;
    bad_lines_ = 0;
    bad_frames_ = 0;
    return Decision::clear;
  }
  return pending_;
}

void RefAlign::load() {
  pending_ = Decision::none;
  discard();
  loaded_ = true;
  loaded_phase_ = pending_phase_;
  misaligned_ = false;
  bad_lines_ = 0;
  bad_frames_ = 0;
  ++loads_;
}

void RefAlign::format_change(const Raster& r) {
  raster_ = r;
  discard();
  pending_ = Decision::none;
  loaded_ = false;
  misaligned_ = false;
  bad_lines_ = 0;
  bad_frames_ = 0;
}

void RefAlign::pin_step() { discard(); }

void RefAlign::lost() { discard(); }

}  // namespace dve
