#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <set>

#include "bench.h"

namespace tb {

namespace {

constexpr int kRegisters = 0x200;
constexpr int kControl = 0x0001;
constexpr int kCommit = 0x0002;
constexpr int kResets = 0x0003;
constexpr double kResetPs = 1e6;
constexpr double kDropGuardSamples = 100;
// a commit whose transfer ends this long before ras_setup applies there (the specification's
// bound of 280 ns, and the two core cycles from ras_apply to ras_setup); one that ends within
// the guard after ras_setup may still be taken, because odd moves the raster by a sample
constexpr double kCommitNs = 280 + 2 * 13.47;
constexpr int64_t kSetupGuard = 4;
// a COMMIT that waits for an earlier snapshot is copied within this time after the ras_setup
// that takes the earlier one
constexpr double kCopyNs = 400;
constexpr int kLossLines = 4;

std::array<int, kRegisters> default_registers() {
  std::array<int, kRegisters> r{};
  r[0x08] = 0x040;
  r[0x09] = 0x200;
  r[0x0A] = 0x200;
  for (int l = 0; l < kLinks; ++l) {
    int base = 0x10 + 0x10 * l;
    r[base + 0x0] = 1;
    r[base + 0x2] = 256;
    r[base + 0x4] = 0x3AC;
    r[base + 0x5] = 0x200;
    r[base + 0x6] = 0x200;
    r[base + 0xA] = 512;
    r[base + 0xB] = 0x040;
    r[base + 0xC] = 0x200;
    r[base + 0xD] = 0x200;
    r[base + 0xE] = 256;
  }
  return r;
}

}  // namespace

bool Result::pass() const {
  return mismatches == 0 && lines == lines_expected && lines_expected > 0 && spi_errors == 0 && status_errors == 0 &&
         clock_errors == 0 && setup_errors == 0 && reset_errors == 0 && property_errors == 0 && stream_errors == 0 &&
         standard_errors == 0;
}

Timing scene_timing(const Scene& scene) {
  Timing timing(scene.fmt5994, scene.full);
  if (scene.format_change) timing.change_format(*scene.format_change);
  return timing;
}

const std::vector<std::string>& probe_names() {
  static const std::vector<std::string> names = [] {
    std::vector<std::string> list = {"cfg_req", "phase_req", "pll_lock", "word"};
    for (const char* domain : {"ctrl", "core", "out", "link0", "link1", "link2", "link3"})
      for (const char* what : {".rst", ".clk"}) list.push_back(std::string(domain) + what);
    return list;
  }();
  return names;
}

Bench::Bench(const Scene& scene, Dut& dut)
    : scene_(scene),
      dut_(dut),
      timing_(scene_timing(scene)),
      rng_(scene.seed),
      content_(scene, timing_),
      reference_(scene, timing_, rng_),
      checker_(timing_, scene),
      standard_(timing_, scene) {
  for (int l = 0; l < kLinks; ++l) links_.push_back(std::make_unique<LinkTx>(l, scene, timing_, content_, rng_));

  // oscillator phase and power-up release, drawn here so that the plan can count control cycles
  std::uniform_real_distribution<double> unit(0, 1);
  osc_half_ = 20000.0 / (1.0 + scene_.osc_ppm * 1e-6);
  osc_first_ = osc_half_ * unit(rng_);
  reset_first_ = kResetPs * (1.0 + 0.1 * unit(rng_));
  plan();
}

// the control domain leaves reset at the third rising edge of osc_25m after reset_n rises;
// the time returned is the middle of the given cycle after that edge
double Bench::control_cycle_after(size_t reset, int cycle) const {
  const double release = board_resets_[reset].second;
  const double period = 2 * osc_half_;
  double first = osc_first_ + period * std::max(0.0, std::floor((release - osc_first_) / period + 1));
  return first + 2 * period + (cycle - 1) * period + osc_half_;
}

void Bench::apply_write(std::array<int, kRegisters>& regs, int address, int data) {
  if (address >= 0 && address < kRegisters) regs[size_t(address)] = data & 0xFFFF;
}

dve::Config Bench::config_from(const std::array<int, kRegisters>& regs) const {
  dve::Config c;
  c.fmt5994 = regs[kControl] & 1;
  c.bg_y = regs[0x08] & 0x3FF;
  c.bg_cb = regs[0x09] & 0x3FF;
  c.bg_cr = regs[0x0A] & 0x3FF;
  for (int l = 0; l < kLinks; ++l) {
    const int* r = &regs[size_t(0x10 + 0x10 * l)];
    dve::LayerCfg& x = c.layer[size_t(l)];
    x.enable = r[0x0] & 1;
    x.border_en = (r[0x0] >> 1) & 1;
    x.shadow_en = (r[0x0] >> 2) & 1;
    x.clip = r[0x1] & 0x3FF;
    x.gain = r[0x2] & 0xFFF;
    x.border_width = r[0x3] & 0x7;
    x.border_y = r[0x4] & 0x3FF;
    x.border_cb = r[0x5] & 0x3FF;
    x.border_cr = r[0x6] & 0x3FF;
    x.softness = r[0x7] & 0x7;
    x.dx = int8_t(r[0x8] & 0xFF);
    x.dy = r[0x9] & 0x1F;
    x.density = r[0xA] & 0x3FF;
    x.shadow_y = r[0xB] & 0x3FF;
    x.shadow_cb = r[0xC] & 0x3FF;
    x.shadow_cr = r[0xD] & 0x3FF;
    x.bias = r[0xE] & 0xFFFF;
    x = dve::applied_settings(x);
  }
  return c;
}

bool Bench::checked(int64_t frame) const {
  if (frame < scene_.check_first || frame > scene_.check_last) return false;
  for (auto& n : scene_.nocheck)
    if (frame >= n.first && frame <= n.second) return false;
  for (auto& span : scene_.streams)
    if (frame >= span.first && frame <= span.last) return false;
  return true;
}

bool Bench::genlock_stopped(double t) const {
  for (auto& [from, to] : genlock_stops_)
    if (t >= from && t < to) return true;
  return false;
}

std::string Bench::where(double t) const {
  Position p = timing_.position(int64_t(std::floor(timing_.time_index(t))));
  char text[64];
  std::snprintf(text, sizeof text, "frame %lld line %d sample %d", (long long)p.frame, p.line, p.sample);
  return text;
}

// the timeline of host transfers, resets and drops is fixed before the run
void Bench::plan() {
  for (const ClockStop& s : scene_.stops) {
    LinkTx& link = *links_[size_t(s.link)];
    double from = link.sample_time(double(timing_.index(s.frame, s.line, s.sample)));
    double to = from + s.duration_us * 1e6;
    if (s.until) to = link.sample_time(double(timing_.index(s.until->frame, s.until->line, s.until->sample)));
    link.add_stop(from, to);
    downs_[size_t(s.link)].push_back({from, to});
  }
  for (const BoardReset& r : scene_.resets) {
    double from = timing_.index_time(double(timing_.index(r.frame, r.line, r.sample)));
    double to = from + r.duration_us * 1e6;
    // the links run on through a board reset
    board_resets_.push_back({from, to});
  }
  for (const GenlockStop& g : scene_.genlock_stops) {
    double from = timing_.index_time(double(timing_.index(g.frame, g.line, 0)));
    double to = timing_.index_time(double(timing_.index(g.frame, g.line, 0) + int64_t(g.lines) * timing_.h_total(g.frame)));
    genlock_stops_.push_back({from, to});
  }
  for (const PictureCheck& c : scene_.picture_checks)
    if (!checked(c.frame)) {
      std::printf("setup: the picture check of frame %lld needs the frame checked\n", (long long)c.frame);
      ++setup_errors_;
    }
  for (const ResetCount& c : scene_.reset_counts)
    if (std::find(probe_names().begin(), probe_names().end(), c.domain + ".rst") == probe_names().end()) {
      std::printf("setup: no reset domain %s\n", c.domain.c_str());
      ++setup_errors_;
    }
  for (const FirstCycle& c : scene_.first_cycles)
    if (std::find(probe_names().begin(), probe_names().end(), c.domain + ".rst") == probe_names().end() ||
        std::find(probe_names().begin(), probe_names().end(), c.signal) == probe_names().end() ||
        (c.signal == "word") != (c.domain.rfind("link", 0) == 0)) {
      std::printf("setup: no domain %s or signal %s for a first-cycle check\n", c.domain.c_str(), c.signal.c_str());
      ++setup_errors_;
    }
  plan_spi();

  // a handover case drops its link at line starts, and its expectations say what follows
  for (int l = scene_.handover ? 1 : 0; l < kLinks; ++l) {
    for (const Down& d : downs_[size_t(l)]) {
      double at = links_[size_t(l)]->time_sample(d.from);
      Position p = timing_.position(int64_t(std::floor(at)));
      bool in_line = p.sample >= kDropGuardSamples && p.sample <= 1900 - kDropGuardSamples;
      bool blank = p.line < timing_.raster.v_first || p.line > timing_.raster.v_last;
      if (!in_line && !blank && p.line != timing_.raster.header_line) {
        std::printf("setup: link %d drop at frame %lld line %d sample %d is too close to a line boundary\n", l,
                    (long long)p.frame, p.line, p.sample);
        ++setup_errors_;
      }
    }
  }

  // a link that steps leaves lock after LOSS_LINES misaligned lines with its clock running,
  // and its layer is absent from the step on
  for (const AlignStep& a : scene_.align_steps) {
    if (scene_.handover) break;
    LinkTx& link = *links_[size_t(a.link)];
    int64_t at = timing_.index(a.frame, a.line, 0);
    downs_[size_t(a.link)].push_back({link.sample_time(double(at)),
                                      link.sample_time(double(at + int64_t(kLossLines) * timing_.h_total(a.frame)))});
  }

  // the links lose lock when the transform boards change format with the house
  if (scene_.format_change)
    for (int l = 0; l < kLinks; ++l) {
      const int64_t f = *scene_.format_change;
      downs_[size_t(l)].push_back({links_[size_t(l)]->sample_time(double(timing_.index(f, 1, 0))),
                                   links_[size_t(l)]->sample_time(double(timing_.index(f, 3, 0)))});
    }

  for (const std::string& check : scene_.lock_checks) std::printf("status read: %s\n", check.c_str());
  for (int64_t f = 0; f < scene_.frames; ++f) checker_.want(f, checked(f));
  checker_.provider = [this](int64_t f) { return expected(f); };
  checker_.stream_line = [this](bool fmt, int) { return background(fmt); };
  standard_.picture = [this](int64_t f, int row) { return checker_.picture(f, row); };
  checker_.on_frame = [this](int64_t f) {
    int chosen = checker_.chosen(f);
    auto& list = uncertain_[f];
    for (size_t u = 0; u < list.size(); ++u) {
      bool set = ((chosen >> u) & 1) != 0;
      if (list[u].line >= 0) {
        std::printf("frame %lld: layer %d line %d %s\n", (long long)f, list[u].layer, list[u].line,
                    set ? "dropped outside the window" : "taken inside the window");
        continue;
      }
      std::printf("frame %lld: layer %d %s\n", (long long)f, list[u].layer, set ? "not yet back" : "is back");
      if (!set) returned_[size_t(list[u].layer)] = std::max(returned_[size_t(list[u].layer)], list[u].down + 1);
    }
    std::printf("frame %lld done: %lld lines checked, %lld mismatching samples so far\n", (long long)f,
                (long long)checker_.lines_checked(), (long long)checker_.mismatches());
  };
}

void Bench::plan_spi() {
  std::vector<std::pair<double, SpiOp>> ops;
  for (const SpiOp& op : scene_.spi) {
    double at = timing_.index_time(double(timing_.index(op.frame, op.line, op.sample)));
    if (op.after_reset) at = control_cycle_after(size_t(op.reset_index), *op.after_reset);
    ops.push_back({at, op});
  }
  std::stable_sort(ops.begin(), ops.end(), [](const auto& a, const auto& b) { return a.first < b.first; });

  auto regs = default_registers();
  configs_[std::numeric_limits<int64_t>::min()] = config_from(regs);
  std::array<double, kLinks> held{};
  held.fill(-1);
  size_t next_reset = 0;
  double free_at = 0;

  // A COMMIT written while the snapshot before it is on its way to the core waits. The
  // pending registers are copied for it once the core has taken the earlier snapshot at its
  // setup line, and later COMMITs merge with it until then.
  std::optional<int64_t> flight;
  bool waiting = false;
  auto idle_at = [&](int64_t frame) {
    int64_t setup = timing_.setup_index(frame);
    return setup + int64_t(std::ceil(kCopyNs * 1e3 / timing_.period(double(setup))));
  };
  auto copy_waiting = [&]() {
    configs_[*flight + 1] = config_from(regs);
    flight = *flight + 1;
    waiting = false;
  };

  // a board reset returns every register to its reset value and releases the links held by
  // RESETS; the core keeps the settings last applied until the next commit, and a COMMIT
  // still waiting for its copy is lost
  auto board_reset = [&](double until) {
    while (next_reset < board_resets_.size() && board_resets_[next_reset].first < until) {
      if (waiting && sample_at(board_resets_[next_reset].first) > idle_at(*flight)) copy_waiting();
      waiting = false;
      regs = default_registers();
      for (int l = 0; l < kLinks; ++l) {
        if (held[size_t(l)] < 0) continue;
        downs_[size_t(l)].push_back({held[size_t(l)], board_resets_[next_reset].first});
        held[size_t(l)] = -1;
      }
      ++next_reset;
    }
  };

  for (const auto& [at, op] : ops) {
    double start = std::max(at, free_at);
    double end = start + SpiHost::kHalfPs * 65;
    free_at = end + SpiHost::kGapPs;

    board_reset(start);

    SpiTransfer t;
    t.start = start;
    t.read = op.read;
    t.address = op.address;
    t.data = op.data;
    t.check = op.check;
    t.expect = op.expect;
    t.mask = op.mask;
    t.print = op.print;
    char where[96];
    if (op.after_reset) {
      std::snprintf(where, sizeof where, "control cycle %d after reset %d", *op.after_reset, op.reset_index);
      if (start > at) {
        std::printf("setup: the transfer in %s is held up by the one before\n", where);
        ++setup_errors_;
      }
      std::printf("spi: %s 0x%04x starts %.0f ps after reset_n rises\n", op.read ? "read" : "write", op.address,
                  start - board_resets_[size_t(op.reset_index)].second);
    } else {
      std::snprintf(where, sizeof where, "frame %lld line %d", (long long)op.frame, op.line);
    }
    t.where = op.label.empty() ? std::string(where) : where + (", " + op.label);
    spi_.queue(t);
    if (op.read) continue;

    const int64_t done = sample_at(end);
    if (waiting && done > idle_at(*flight)) copy_waiting();
    if (op.address == kCommit && (op.data & 1)) {
      if (waiting) continue;
      if (flight && done <= idle_at(*flight)) {
        waiting = true;
        continue;
      }
      const int64_t reach = int64_t(std::ceil(kCommitNs * 1e3 / timing_.period(double(done))));
      int64_t frame = timing_.position(done).frame - 1;
      while (timing_.setup_index(frame) - reach < done) ++frame;
      if (done <= timing_.setup_index(frame - 1) + kSetupGuard) {
        std::printf("setup: commit at %s ends where the order with the setup line is free\n", where);
        ++setup_errors_;
      }
      configs_[frame] = config_from(regs);
      flight = frame;
      continue;
    }
    if (waiting && op.address != kCommit && op.address != kResets &&
        done > timing_.setup_index(*flight) - kSetupGuard) {
      std::printf("setup: write at %s ends where its order with the copy for the waiting commit is free\n", where);
      ++setup_errors_;
    }
    if (op.address == kResets) {
      for (int l = 0; l < kLinks; ++l) {
        bool hold = (op.data >> l) & 1;
        if (hold && held[size_t(l)] < 0) held[size_t(l)] = end;
        if (!hold && held[size_t(l)] >= 0) {
          downs_[size_t(l)].push_back({held[size_t(l)], end});
          held[size_t(l)] = -1;
        }
      }
      continue;
    }
    if (op.address == kCommit) continue;
    apply_write(regs, op.address, op.data);
  }
  board_reset(std::numeric_limits<double>::infinity());
  if (waiting) copy_waiting();
  for (int l = 0; l < kLinks; ++l)
    if (held[size_t(l)] >= 0) downs_[size_t(l)].push_back({held[size_t(l)], std::numeric_limits<double>::infinity()});
}

// a line start whose alignment lies in this band at either end of the window may be taken
// or dropped, because the link latency varies by a few samples with training
constexpr double kWindowInside = 495;
constexpr double kWindowOutside = 545;

// expected composite of one output frame, one variant for each way the uncertain parts can go
ExpectedFrame Bench::expected(int64_t frame) {
  const dve::Raster& r = timing_.raster_of(frame);
  dve::Config cfg = std::prev(configs_.upper_bound(frame))->second;
  const double frame_ps = double(timing_.frame_samples(frame)) * timing_.period(double(timing_.frame_start(frame)));
  const double relock_ps = scene_.relock_frames * frame_ps;

  std::array<dve::LayerFrame, kLinks> layers;
  std::vector<Uncertain> uncertain;
  for (int l = 0; l < kLinks; ++l) {
    LinkTx& link = *links_[size_t(l)];
    dve::LayerFrame& layer = layers[size_t(l)];
    if (scene_.handover && l == 0) {
      layer = case_layer(frame);
      continue;
    }
    layer = content_.frame(frame, l);

    for (const LinkError& e : scene_.errors) {
      if (e.link != l || e.frame != frame) continue;
      if (e.line >= r.v_first && e.line <= r.v_last) {
        dve::LayerLine& line = layer.lines[size_t(e.line - r.v_first)];
        line.valid = false;
        line.started = true;
      }
      if (e.line == r.header_line) layer.coeff_valid = false;
    }

    // lines of a gliding link that start outside the alignment window
    if (link.glides())
      for (int y = r.v_first; y <= r.v_last; ++y) {
        double a = std::fabs(link.alignment(double(timing_.index(frame, y, 0))));
        if (a > kWindowOutside)
          layer.lines[size_t(y - r.v_first)].valid = false;
        else if (a > kWindowInside)
          uncertain.push_back({l, 0, y});
      }

    double header_from = link.sample_time(double(timing_.index(frame, r.header_line, 0)));
    double header_to = link.sample_time(double(timing_.index(frame, r.header_line, 1928)));
    double frame_to = link.sample_time(double(timing_.index(frame + 1, 1, 0)));
    std::optional<size_t> maybe;
    for (size_t d = 0; d < downs_[size_t(l)].size(); ++d) {
      const Down& down = downs_[size_t(l)][d];
      if (down.from < header_to && down.to > header_from) layer.coeff_valid = false;
      bool relocking = header_from >= down.to && header_from < down.to + relock_ps;
      if (relocking && returned_[size_t(l)] <= d) maybe = d;
      if (down.from >= header_to && down.from < frame_to) {
        int64_t at = int64_t(std::floor(link.time_sample(down.from)));
        Position p = timing_.position(at);
        int first = p.line >= r.v_first ? p.line - r.v_first : 0;
        if (p.line > r.v_last) first = r.active_lines();
        for (int y = first; y < r.active_lines(); ++y) {
          dve::LayerLine& line = layer.lines[size_t(y)];
          line.valid = false;
          if (y + r.v_first != p.line) line.started = false;
        }
      }
    }
    if (maybe && layer.coeff_valid) uncertain.push_back({l, *maybe, -1});
  }
  if (uncertain.size() > 6) {
    std::printf("setup: frame %lld has %zu uncertain parts, too many to check\n", (long long)frame, uncertain.size());
    ++setup_errors_;
    uncertain.resize(6);
  }

  ExpectedFrame e;
  for (int mask = 0; mask < (1 << uncertain.size()); ++mask) {
    auto variant = layers;
    std::string name;
    for (size_t u = 0; u < uncertain.size(); ++u) {
      if (!((mask >> u) & 1)) continue;
      const Uncertain& part = uncertain[u];
      if (part.line >= 0) {
        variant[size_t(part.layer)].lines[size_t(part.line - r.v_first)].valid = false;
        name += (name.empty() ? "" : ", ") + std::string("layer ") + std::to_string(part.layer) + " line " +
                std::to_string(part.line) + " dropped";
      } else {
        variant[size_t(part.layer)].coeff_valid = false;
        name += (name.empty() ? "" : ", ") + std::string("layer ") + std::to_string(part.layer) + " not yet back";
      }
    }
    e.names.push_back(name.empty() ? "all links as planned" : name);
    e.variants.push_back(std::make_shared<dve::OutputFrame>(dve::composite_frame(r, cfg, variant)));
    if (mask == 0) check_pictures(frame, cfg, variant, *e.variants.back());
  }
  uncertain_[frame] = uncertain;
  return e;
}

// properties of the expected picture itself, so that a model that loses a shadow fails
void Bench::check_pictures(int64_t frame, const dve::Config& cfg, const std::array<dve::LayerFrame, kLinks>& layers,
                           const dve::OutputFrame& out) {
  const dve::Raster& r = timing_.raster_of(frame);
  for (const PictureCheck& c : scene_.picture_checks) {
    if (c.frame != frame) continue;
    dve::Config without = cfg;
    if (c.border)
      without.layer[size_t(c.layer)].border_en = false;
    else
      without.layer[size_t(c.layer)].shadow_en = false;
    dve::OutputFrame alt = dve::composite_frame(r, without, layers);
    int changed = 0;
    const dve::OutputLine& a = out.lines[size_t(c.y)];
    const dve::OutputLine& b = alt.lines[size_t(c.y)];
    for (int x = c.x0; x <= c.x1; ++x)
      changed += a.y[size_t(x)] != b.y[size_t(x)] || a.c[size_t(x)] != b.c[size_t(x)] || a.k[size_t(x)] != b.k[size_t(x)];
    bool ok = c.visible ? changed > 0 : changed == 0;

    // mixed: every luma strictly between the shadow's own colour and the picture without it
    if (c.mixed) {
      int shadow_y = cfg.layer[size_t(c.layer)].shadow_y;
      int mixed = 0;
      for (int x = c.x0; x <= c.x1; ++x) {
        int low = std::min(shadow_y, int(b.y[size_t(x)]));
        int high = std::max(shadow_y, int(b.y[size_t(x)]));
        mixed += a.y[size_t(x)] > low && a.y[size_t(x)] < high;
      }
      ok = mixed == c.x1 - c.x0 + 1;
      std::printf("shadow: layer %d shadow mixes into %d of samples %d to %d on line %d of frame %lld, %s\n", c.layer,
                  mixed, c.x0, c.x1, c.y + r.v_first, (long long)frame,
                  ok ? "as required" : "but must mix into every one");
      if (!ok) ++property_errors_;
      continue;
    }
    const char* what = c.border ? "border" : "shadow";
    std::printf("%s: layer %d %s changes %d of samples %d to %d on line %d of frame %lld, %s\n", what, c.layer, what,
                changed, c.x0, c.x1, c.y + r.v_first, (long long)frame,
                ok ? "as required" : (c.visible ? "but must show there" : "but must not show there"));
    if (!ok) ++property_errors_;
  }
}

// every layer absent: the background in every active line
const dve::OutputLine* Bench::background(bool fmt5994) {
  auto it = backgrounds_.find(fmt5994);
  if (it != backgrounds_.end()) return &it->second;
  dve::Raster r = dve::Raster::short_frame(fmt5994);
  std::array<dve::LayerFrame, kLinks> layers;
  for (dve::LayerFrame& layer : layers) {
    layer.coeff_valid = false;
    layer.lines.assign(size_t(r.active_lines()), dve::LayerLine{});
  }
  dve::Config cfg = configs_.rbegin()->second;
  dve::OutputFrame out = dve::composite_frame(r, cfg, layers);
  return &(backgrounds_[fmt5994] = out.lines[0]);
}

// layer 0 of a handover case as its expectations give it, absent wherever they say so
dve::LayerFrame Bench::case_layer(int64_t frame) {
  const dve::Raster& r = timing_.raster_of(frame);
  dve::LayerFrame layer;
  layer.coeff_valid = false;
  layer.lines.assign(size_t(r.active_lines()), dve::LayerLine{});
  for (dve::LayerLine& line : layer.lines) line.valid = false;
  for (const LayerExpect& e : scene_.layer_expects) {
    if (e.frame != frame || !e.source) continue;
    const dve::LayerFrame& source = content_.frame(*e.source, 0);
    layer.coeff_valid = true;
    layer.plane = source.plane;
    for (int y = e.first; y <= e.last; ++y) layer.lines[size_t(y - r.v_first)] = source.lines[size_t(y - r.v_first)];
  }
  return layer;
}

// reset watches: each domain's reset and clock, and the signals its first-cycle checks read
void Bench::prepare_watches() {
  std::set<std::string> domains;
  for (const ResetCount& c : scene_.reset_counts) domains.insert(c.domain);
  for (const FirstCycle& c : scene_.first_cycles) domains.insert(c.domain);
  for (const std::string& domain : domains) {
    Watch w;
    w.domain = domain;
    w.rst = dut_.probe(domain + ".rst");
    w.clk = dut_.probe(domain + ".clk");
    if (!w.rst || !w.clk) {
      std::printf("resets: the model shows no reset or clock of domain %s\n", domain.c_str());
      ++reset_errors_;
      continue;
    }
    for (const FirstCycle& c : scene_.first_cycles) {
      if (c.domain != domain) continue;
      if (c.signal == "word") {
        w.firsts.push_back({&c, nullptr});
        continue;
      }
      const uint8_t* signal = dut_.probe(c.signal);
      if (!signal) {
        std::printf("resets: the model shows no signal %s\n", c.signal.c_str());
        ++reset_errors_;
        continue;
      }
      w.firsts.push_back({&c, signal});
    }
    w.before.assign(w.firsts.size(), 0);
    watches_.push_back(w);
  }
}

// The release is counted from the first checked frame. The first cycle out of reset begins
// at the clock edge that releases the reset and ends at the next rising edge, so a signal is
// judged by its value just before that edge.
void Bench::update_watches(double t) {
  const double from = timing_.index_time(double(timing_.index(scene_.check_first, 1, 0)));
  for (Watch& w : watches_) {
    uint8_t rst = *w.rst & 1, clk = *w.clk & 1;
    if (w.last_rst && !rst) {
      w.armed = t >= from;
      if (w.armed) w.releases.push_back(t);
    } else if (w.armed && clk && !w.last_clk) {
      w.armed = false;
      for (size_t i = 0; i < w.firsts.size(); ++i) {
        const FirstCycle& c = *w.firsts[i].first;
        bool ok = w.before[i] == c.value;
        std::printf("resets: %s is %d in the first %s cycle after the reset released at %s%s\n", c.signal.c_str(),
                    w.before[i], w.domain.c_str(), where(w.releases.back()).c_str(), ok ? "" : ", expected otherwise");
        if (!ok) ++reset_errors_;
      }
    }
    w.last_rst = rst;
    w.last_clk = clk;
    for (size_t i = 0; i < w.firsts.size(); ++i) {
      const uint8_t* signal = w.firsts[i].second;
      if (signal)
        w.before[i] = *signal & 1;
      else
        w.before[i] = links_[size_t(w.domain.back() - '0')]->running(t);
    }
  }
}

void Bench::judge_watches() {
  for (const Watch& w : watches_) {
    std::string times;
    for (double t : w.releases) times += (times.empty() ? " at " : ", ") + where(t);
    std::printf("resets: %s released %zu times from frame %lld%s\n", w.domain.c_str(), w.releases.size(),
                (long long)scene_.check_first, times.c_str());
  }
  for (const ResetCount& c : scene_.reset_counts)
    for (const Watch& w : watches_) {
      if (w.domain != c.domain) continue;
      int n = int(w.releases.size());
      if (n < c.low || n > c.high) {
        std::printf("resets: %s released %d times, expected %d to %d\n", c.domain.c_str(), n, c.low, c.high);
        ++reset_errors_;
      }
    }
  for (const FirstCycle& c : scene_.first_cycles)
    for (const Watch& w : watches_)
      if (w.domain == c.domain && w.releases.empty()) {
        std::printf("resets: no release of %s for the first-cycle check of %s\n", c.domain.c_str(), c.signal.c_str());
        ++reset_errors_;
      }
}

Result Bench::run() {
  const int64_t last = checker_.line_end(scene_.check_last, timing_.raster_of(scene_.check_last).v_total) + 2;
  const double end = timing_.edge_time(last) + 1;

  const double osc_half = osc_half_;
  double osc_next = osc_first_;
  double reset_next = reset_first_;
  size_t reset_index = 0;
  std::vector<double> reset_times = {reset_next};
  for (auto& b : board_resets_) {
    reset_times.push_back(b.first);
    reset_times.push_back(b.second);
  }

  int64_t k = 0;
  bool rising = true;
  double genlock_next = timing_.edge_time(0);
  int clock_level[2] = {-1, -1};
  int clock_errors = 0;
  int status_errors = 0;
  std::map<int64_t, std::vector<const StatusCheck*>> status_at;
  for (const StatusCheck& s : scene_.status_checks)
    status_at[timing_.index(s.frame, s.line, s.sample)].push_back(&s);

  // the forwarded clocks are watched over the checked frames, except while the genlock clock
  // is away and the PLL locks again
  std::vector<std::pair<int64_t, int64_t>> clock_gaps;
  for (auto& [from, to] : genlock_stops_)
    clock_gaps.push_back({int64_t(timing_.time_index(from)) - 2, int64_t(timing_.time_index(to)) + 256});
  const int64_t clock_from = timing_.index(scene_.check_first, 1, 0);
  const int64_t clock_to = timing_.index(scene_.check_last + 1, 1, 0);
  auto clock_watched = [&](int64_t at) {
    if (at < clock_from || at >= clock_to) return false;
    for (auto& [a, b] : clock_gaps)
      if (at >= a && at < b) return false;
    return true;
  };

  prepare_watches();
  // a reset span follows the output reset as the model shows it
  for (const StreamSpan& span : scene_.streams) {
    if (!span.reset || out_reset_) continue;
    out_reset_ = dut_.probe("out.rst");
    if (!out_reset_) {
      std::printf("resets: the model shows no output reset for the stream span of frames %lld to %lld\n",
                  (long long)span.first, (long long)span.last);
      ++reset_errors_;
    }
  }
  pins_.reset_n = 0;
  dut_.eval(pins_, 0);
  for (auto& link : links_) link->prepare(dut_);

  enum { kGenlock, kLink, kData = kLink + kLinks, kOsc = kData + kLinks, kSpi, kReset, kTimed };
  for (;;) {
    double t = genlock_next;
    int source = kGenlock;
    auto earlier = [&](double when, int which) {
      if (when < t) {
        t = when;
        source = which;
      }
    };
    for (int l = 0; l < kLinks; ++l) {
      earlier(links_[size_t(l)]->next_edge(), kLink + l);
      earlier(links_[size_t(l)]->data_deadline(), kData + l);
    }
    earlier(osc_next, kOsc);
    earlier(spi_.next_event(), kSpi);
    if (reset_index < reset_times.size()) earlier(reset_times[reset_index], kReset);
    earlier(dut_.next_timed_event(), kTimed);
    if (t > end) break;

    if (source == kSpi) {
      spi_.event(pins_, t);
      continue;
    }

    // a stopped genlock clock skips its edges, and the reference runs on in time
    if (source == kGenlock && genlock_stopped(t)) {
      if (!rising) ++k;
      while (genlock_stopped(timing_.edge_time(k))) ++k;
      genlock_next = timing_.edge_time(k);
      rising = true;
      continue;
    }
    for (auto& link : links_) link->carry_data(pins_, t);

    // the first rising edge at or after this event
    const int64_t next_rise = rising ? k : k + 1;
    if (source == kGenlock && rising) {
      checker_.sample(k, pins_.fill_d & 0xFFFFF, pins_.key_d & 0xFFFFF);
      standard_.sample(k, pins_.fill_d & 0xFFFFF, pins_.key_d & 0xFFFFF);
      auto st = status_at.find(k);
      if (st != status_at.end())
        for (const StatusCheck* s : st->second)
          if (((pins_.status >> s->bit) & 1) != s->value) {
            std::printf("status: bit %d is %d at frame %lld line %d sample %d, expected %d\n", s->bit,
                        (pins_.status >> s->bit) & 1, (long long)s->frame, s->line, s->sample, s->value);
            ++status_errors;
          }
      reference_.drive(t, pins_);
      pins_.genlock_clk = 1;
      dut_.eval(pins_, t);
      int level = pins_.fill_clk | pins_.key_clk << 1;
      if (clock_watched(k) && clock_level[0] >= 0 && (level != clock_level[0] || level == clock_level[1])) {
        if (clock_errors < 5) std::printf("clock: forwarded clocks not toggling at edge %lld\n", (long long)k);
        ++clock_errors;
      }
      clock_level[0] = level;
      genlock_next = t + timing_.period(double(k)) / 2;
      rising = false;
    } else if (source == kGenlock) {
      reference_.drive(t, pins_);
      pins_.genlock_clk = 0;
      dut_.eval(pins_, t);
      clock_level[1] = pins_.fill_clk | pins_.key_clk << 1;
      ++k;
      genlock_next = timing_.edge_time(k);
      rising = true;
    } else if (source >= kLink && source < kLink + kLinks) {
      LinkTx& link = *links_[size_t(source - kLink)];
      link.edge(pins_);
      dut_.eval(pins_, t);
      link.prepare(dut_);
    } else if (source >= kData && source < kData + kLinks) {
      links_[size_t(source - kData)]->carry_data(pins_, t);
      dut_.eval(pins_, t);
    } else if (source == kOsc) {
      pins_.osc_25m ^= 1;
      dut_.eval(pins_, t);
      osc_next = t + osc_half;
    } else if (source == kReset) {
      pins_.reset_n = reset_index % 2 == 0 ? 1 : 0;
      dut_.eval(pins_, t);
      ++reset_index;
    } else {
      dut_.eval(pins_, t);
    }
    if (!watches_.empty()) update_watches(t);
    if (out_reset_ && (*out_reset_ & 1) != out_reset_level_) {
      out_reset_level_ = *out_reset_ & 1;
      checker_.output_reset(out_reset_level_, next_rise);
    }
  }
  dut_.finish();
  checker_.close();
  standard_.close();
  judge_watches();

  Result result;
  result.mismatches = checker_.mismatches() + checker_.steps();
  result.lines = checker_.lines_checked();
  for (int64_t f = 0; f < scene_.frames; ++f)
    if (checked(f)) result.lines_expected += timing_.raster_of(f).v_total;
  result.lines_expected += checker_.resumed_lines();
  result.spi_errors = spi_.errors();
  result.status_errors = status_errors;
  result.clock_errors = clock_errors;
  result.setup_errors = setup_errors_;
  result.reset_errors = reset_errors_;
  result.property_errors = property_errors_;
  result.stream_errors = checker_.stream_errors();
  result.standard_errors = standard_.errors();
  for (int l = 0; l < kLinks; ++l) result.window_samples[size_t(l)] = links_[size_t(l)]->random_samples();
  return result;
}

}  // namespace tb
