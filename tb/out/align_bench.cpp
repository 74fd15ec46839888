#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vout_timing.h"
#include "Vout_timing___024root.h"
#include "dve_model.h"
#include "verilated.h"

namespace {

constexpr int kBlockLog2 = BLOCK_LOG2;
constexpr int kResetCycles = 20;
constexpr int kCompareAt = 16;
constexpr int kHistory = 8;

struct Pin {
  int line = 0;
  int sample = 0;
};

struct PendingH {
  int64_t edge = 0;
  int d = 0;
  int line = 0;
  bool frame_start = false;
  int64_t line_base = 0;
};

class Bench {
 public:
  Bench(bool fmt5994, uint64_t seed)
      : raster_(dve::Raster::short_frame(fmt5994)), model_(raster_, kBlockLog2),
        top_(std::make_unique<Vout_timing>()), rng_(seed) {
    top_->core_fmt = fmt5994;
    top_->ref_phase = phase_;
  }

  int run(int frames) {
    const int64_t frame = int64_t(raster_.h_total) * raster_.v_total;
    next_line_start_ = kResetCycles + uniform(0, frame - 1);
    plan_frame();
    int64_t end = next_line_start_ + frames * frame;
    for (cycle_ = 0; cycle_ < end && errors_ < 20; ++cycle_) step();
    if (changed_lines_ > steps_) error("more lines of another length than steps");
    if (steps_ != full_loads_) error("a full load without its step");
    std::printf("%d frames, %d Hs, %d blocks, %d loads (%d full, %d of them for a one-sample slip, %d line), %d clears, "
                "%d discards by a move, %d steps (%d at the SAV before line 1), %d lines of another length, %d errors\n",
                frames, hs_, blocks_, loads_, full_loads_, one_sample_, line_loads_, clears_, moves_, steps_,
                early_steps_, changed_lines_, errors_);
    return errors_;
  }

 private:
  int64_t uniform(int64_t low, int64_t high) { return low + int64_t(rng_() % uint64_t(high - low + 1)); }
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng_) < p; }

  void error(const std::string& what) {
    if (errors_ < 20) std::printf("cycle %lld: %s\n", static_cast<long long>(cycle_), what.c_str());
    ++errors_;
  }

  void expect(int64_t got, int64_t want, const char* what) {
    if (got != want)
      error(std::string(what) + ": rtl " + std::to_string(got) + ", model " + std::to_string(want));
  }

  // the reference of the next frame: jitter, moves, phase writes and losses
  void plan_frame() {
    jitter_ = chance(0.3) ? 0.0 : chance(0.5) ? 0.5 : std::uniform_real_distribution<double>(0, 1)(rng_);
    move_line_ = chance(0.3) ? int(uniform(1, raster_.v_total)) : -1;
    move_by_ = chance(0.15) ? int(uniform(-raster_.h_total, raster_.h_total)) : int(uniform(-4, 4));
    loss_line_ = chance(0.05) ? int(uniform(1, raster_.v_total)) : -1;
    loss_lines_ = int(uniform(1, 12));
    phase_line_ = chance(0.1) ? int(uniform(1, raster_.v_total)) : -1;
    skip_line_ = chance(0.03) ? int(uniform(2, raster_.v_total)) : -1;
  }

  // one reference line: its H, or none while the reference is lost
  void start_line() {
    if (ref_line_ == 1) plan_frame();
    if (ref_line_ == move_line_) offset_ += move_by_;
    if (ref_line_ == loss_line_) loss_left_ = loss_lines_;
    if (ref_line_ == phase_line_) phase_write_ = next_line_start_ + raster_.h_total / 2;

    if (loss_left_ > 0) {
      --loss_left_;
    } else {
      int64_t half = 2 * (next_line_start_ + dve::zero_h(raster_)) + offset_ + (chance(jitter_) ? 1 : 0);
      int64_t rise = (half + 1) / 2;
      h_edges_.push_back({rise + 2, half % 2 != 0, ref_line_});
    }

    next_line_start_ += raster_.h_total;
    ref_line_ = ref_line_ == raster_.v_total ? 1 : ref_line_ + 1;
    if (ref_line_ == skip_line_) ref_line_ = ref_line_ == raster_.v_total ? 1 : ref_line_ + 1;
  }

  bool v_blank(int line) const { return line > raster_.v_last || line < raster_.v_first; }

  void step() {
    auto& root = *top_->rootp;
    while (next_line_start_ <= cycle_ + 4 * raster_.h_total) start_line();

    // inputs of this cycle
    top_->rst = cycle_ < kResetCycles;
    top_->rst_counters = cycle_ < kResetCycles;
    top_->core_toggle = (cycle_ / 2) & 1;
    top_->h_edge = 0;
    top_->h_half = 0;
    if (cycle_ == phase_write_) {
      phase_ = int(uniform(0, 15));
      top_->ref_phase = phase_;
    }
    bool edge = !h_edges_.empty() && h_edges_.front().at == cycle_;
    if (edge) {
      Edge e = h_edges_.front();
      h_edges_.pop_front();
      top_->h_edge = 1;
      top_->h_half = e.half;
      // the H 192 samples before the end of reference line n is 0H of line n + 1, whose V it
      // brings. A frame starts at the first H with ref_v high, which need not be 0H of line
      // v_last + 1 after a loss or a skipped line
      bool v = v_blank(e.line == raster_.v_total ? 1 : e.line + 1);
      top_->v_level = v;
      bool frame_start = v && !v_last_h_;
      v_last_h_ = v;
      const Pin& seen = pins_[size_t((cycle_ - 2) % kHistory)];
      int d = e.half ? (seen.sample == 0 ? 2 * raster_.h_total - 1 : 2 * seen.sample - 1) : 2 * seen.sample;
      pending_.push_back({cycle_, d, seen.line, frame_start, cycle_ - 2 - seen.sample});
    }

    pins_[size_t(cycle_ % kHistory)] = {int(top_->rootp->out_timing__DOT__pin_line), int(top_->pin_sample)};

    if (cycle_ >= kResetCycles) {
      check_pin_raster();
      if (root.out_timing__DOT__lost) model_.lost();
      if (root.out_timing__DOT__step_go) model_.pin_step();
      if (root.out_timing__DOT__load_now) load();
      if (!pending_.empty() && cycle_ == pending_.front().edge + 2)
        expect(root.out_timing__DOT__d_pos, pending_.front().d, "D");
      if (!pending_.empty() && cycle_ == pending_.front().edge + kCompareAt) {
        compare(pending_.front());
        pending_.pop_front();
      }
    }

    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
  }

  void load() {
    auto& root = *top_->rootp;
    bool full = root.out_timing__DOT__load_full;
    expect(full, model_.pending() == dve::Decision::full, "full load");
    if (model_.pending() == dve::Decision::none) error("load without a decision");
    // the pin raster leads the output by kFmtPipe, so it starts the frame that much before the wait
    if (full && decided_at_ >= 0)
      expect(cycle_ + 1, decided_at_ + dve::load_wait(raster_) - dve::kFmtPipe, "first sample of the new raster");
    if (full) new_frame_at_ = cycle_ + 1;
    line_load_ = !full;
    ++loads_;
    (full ? full_loads_ : line_loads_)++;
    model_.load();
    decided_at_ = -1;
  }

  // the pin raster counts on, wraps, goes back to its first blanking sample while a step is
  // pending, or steps to the SAV of the new raster from blanking; every line keeps its EAV, line
  // number, CRC and SAV words, and only a stepped line changes length
  void check_pin_raster() {
    const int h = raster_.h_total;
    const Pin& now = pins_[size_t(cycle_ % kHistory)];
    const Pin& before = pins_[size_t((cycle_ - 1) % kHistory)];
    if (cycle_ <= kResetCycles + 1) return;

    bool next = now.line == before.line && now.sample == before.sample + 1;
    bool wrap = before.sample == h - 1 && now.sample == 0 &&
                now.line == (before.line == raster_.v_total ? 1 : before.line + 1);
    bool blank = before.sample >= dve::kActive + 7 && before.sample <= h - 5;
    bool back = before.sample == h - 5 && now.line == before.line && now.sample == dve::kActive + 8;
    bool step = !next && blank && now.sample == h - 4 && (now.line == raster_.v_total || now.line == 1);
    bool line_load = line_load_ && now.line == 1 && now.sample == before.sample + 1;
    line_load_ = false;
    if (!(next || wrap || back || step || line_load))
      error("pin raster jumps from line " + std::to_string(before.line) + " sample " + std::to_string(before.sample) +
            " to line " + std::to_string(now.line) + " sample " + std::to_string(now.sample));

    ++line_length_;
    // the new raster begins its SAV before line 1 two samples after step_first
    if (top_->rootp->out_timing__DOT__step_first) {
      predicted_ = dve::full_load_step(h, (now.sample + 2) % h);
      step_due_ = true;
    }
    if (top_->rootp->out_timing__DOT__step_go) ++steps_;
    if (stepped_ == 1) {
      if (!step_due_) error("a step without a full load");
      expect(now.line == raster_.v_total, predicted_.before_line1, "step at the SAV before line 1");
      step_due_ = false;
    }
    if (now.sample == 0) {
      if (counting_ && line_length_ != h) ++changed_lines_;
      if (stepped_ > 0) expect(line_length_, predicted_.length, "length of the stepped line");
      counting_ = true;
      line_length_ = 0;
      stepped_ = 0;
    }
    if (stepped_ > 0) ++stepped_;
    if (top_->rootp->out_timing__DOT__step_go) stepped_ = 1;

    // the new raster starts line 1 at the load, or line 2 a line later when the step waits
    if (cycle_ == new_frame_at_ && !(now.line == 1 && now.sample == 0)) second_at_ = cycle_ + h;
    if (cycle_ == new_frame_at_ && now.line == 1 && now.sample == 0) ++early_steps_;
    if (cycle_ == second_at_ && !(now.line == 2 && now.sample == 0)) error("the new raster is not in place a line after the load");
  }

  void compare(const PendingH& h) {
    auto& root = *top_->rootp;
    bool valid = model_.meas_valid();
    dve::Decision decision = model_.h(h.d, h.line, h.frame_start, phase_);
    ++hs_;
    if (valid && !model_.meas_valid()) ++moves_;
    if (model_.meas_valid() && model_.block_count() == 0) ++blocks_;
    if (decision == dve::Decision::clear) ++clears_;
    if (decision == dve::Decision::full) decided_at_ = h.line_base + model_.last().r;
    if (decision == dve::Decision::full && model_.one_sample()) ++one_sample_;

    expect(root.out_timing__DOT__block_open, model_.block_running(), "block running");
    expect(root.out_timing__DOT__meas_valid, model_.meas_valid(), "block result valid");
    expect(root.out_timing__DOT__block_count, model_.block_count(), "lines in the block");
    expect(int8_t(root.out_timing__DOT__block_sum << (5 - kBlockLog2)) >> (5 - kBlockLog2), model_.block_sum(),
           "block sum");
    if (model_.block_running()) expect(root.out_timing__DOT__d_zero, model_.d_zero(), "first D");
    expect(root.out_timing__DOT__misaligned, model_.misaligned(), "misaligned");
    if (trace_)
      std::printf("%lld: line %d, D %d, frame start %d, decision %d, misaligned %d, block line %d, result %d, R %d, fraction %d\n",
                  static_cast<long long>(cycle_), h.line, h.d, h.frame_start, int(decision), model_.misaligned(),
                  model_.block_count(), int(model_.meas_valid()), model_.last().r, model_.last().fraction);
    expect(root.out_timing__DOT__loaded, model_.loaded(), "loaded");
    bool pending = root.out_timing__DOT__armed || root.out_timing__DOT__waiting;
    expect(pending, model_.pending() != dve::Decision::none, "load pending");
    if (pending) expect(root.out_timing__DOT__load_full, model_.pending() == dve::Decision::full, "pending load full");
    expect(root.out_timing__DOT__realign_count, model_.loads() & 0xFF, "load count");
    if (blocks_ > 0) {
      constexpr int kFineWidth = 13 + kBlockLog2 + 2;
      int fine = int32_t(root.out_timing__DOT__meas_fine << (32 - kFineWidth)) >> (32 - kFineWidth);
      expect(fine, model_.last().fine, "block mean");
      expect(root.out_timing__DOT__ref_pos, model_.last().r, "R");
      expect(int16_t(root.out_timing__DOT__ref_dist << 2) >> 2, model_.last().dist, "R less its expected position");
      expect(root.out_timing__DOT__block_up, model_.last().up, "block a sample later");
      expect(root.out_timing__DOT__block_down, model_.last().down, "block a sample earlier");
      expect(root.out_timing__DOT__block_far, model_.last().far, "block two samples away");
    }
    expect(root.out_timing__DOT__frame_any, model_.frame_any(), "blocks in the frame");
    expect(root.out_timing__DOT__frame_up, model_.frame_up(), "every block of the frame later");
    expect(root.out_timing__DOT__frame_down, model_.frame_down(), "every block of the frame earlier");
    expect(root.out_timing__DOT__last_far, model_.last_far(), "last block two samples away");
  }

  struct Edge {
    int64_t at;
    bool half;
    int line;
  };

  dve::Raster raster_;
  dve::RefAlign model_;
  std::unique_ptr<Vout_timing> top_;
  std::mt19937_64 rng_;
  int64_t cycle_ = 0;
  int phase_ = 12;
  int64_t phase_write_ = -1;

  int64_t next_line_start_ = 0;
  int ref_line_ = 1;
  int offset_ = 0;
  double jitter_ = 0;
  int move_line_ = -1, move_by_ = 0, loss_line_ = -1, loss_lines_ = 0, loss_left_ = 0, phase_line_ = -1, skip_line_ = -1;
  std::deque<Edge> h_edges_;
  std::deque<PendingH> pending_;
  Pin pins_[kHistory];
  int64_t decided_at_ = -1;
  int64_t new_frame_at_ = -1, second_at_ = -1;
  bool line_load_ = false, counting_ = false;
  int line_length_ = 0, steps_ = 0, early_steps_ = 0, changed_lines_ = 0, stepped_ = 0;
  bool step_due_ = false;
  dve::PinStep predicted_;
  bool v_last_h_ = false;
  bool trace_ = std::getenv("ALIGN_TRACE") != nullptr;

  int one_sample_ = 0;
  int hs_ = 0, blocks_ = 0, loads_ = 0, full_loads_ = 0, line_loads_ = 0, clears_ = 0, moves_ = 0, errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int frames = argc > 1 ? std::atoi(argv[1]) : 200;
  uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 10) : 1;
  int errors = 0;
  for (bool fmt5994 : {false, true}) {
    std::printf("%s, blocks of %d lines, seed %llu: ", fmt5994 ? "1080p59.94" : "1080p50", 1 << kBlockLog2,
                static_cast<unsigned long long>(seed));
    Bench bench(fmt5994, seed);
    errors += bench.run(frames);
  }
  std::printf("%s\n", errors == 0 ? "align bench: PASS" : "align bench: FAIL");
  return errors == 0 ? 0 : 1;
}
