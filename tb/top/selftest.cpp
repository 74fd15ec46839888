#include <cmath>
#include <cstdio>
#include <deque>
#include <functional>
#include <limits>
#include <string>

#include <unistd.h>

#include "bench.h"

namespace tb {

namespace {

const uint32_t kEav0 = dve::link_word(0x3FF, 0x3FF, 0x3FF, true);

bool odd_parity(uint32_t w) {
  uint32_t covered = w & ~(1u << 30);
  return ((__builtin_popcount(covered) + ((w >> 30) & 1)) & 1) == 1;
}

// a stand-in for the top level: a plain link receiver sampling at the forwarded clock edges,
// the model as its core, and an output raster taken from the reference pins
class FakeDut : public Dut {
 public:
  explicit FakeDut(const Timing& timing) : timing_(timing) {
    for (Rx& rx : rx_) rx.line.assign(size_t(timing.raster.h_total), 0);
  }

  std::array<std::array<int, kPairs>, kLinks> taps{};
  int64_t corrupt_index = -1;
  uint32_t corrupt_mask = 0x400;
  int extra_delay = 0;
  // from output index `first` on, the output is this many samples later
  std::pair<int64_t, int> step{std::numeric_limits<int64_t>::max(), 0};
  // a full load whose line 1 starts at raster index `frame_start`, `shift` samples later than
  // the running raster would show it, with the step of the specification's table
  struct Load {
    int64_t frame_start = std::numeric_limits<int64_t>::max();
    int shift = 0;
  };
  Load load;
  // output frame shown with every layer absent
  int64_t blank_frame = -1;
  double miso_launch_ps = 100000;

  // An output reset over output indices [from, to). The raster then restarts `lead` samples
  // before line `first_line` and runs unloaded until the load, whose line 1 starts at output
  // index `load_at`. The output steps onto the loaded raster at its SAV before line 1 or 2.
  struct OutputReset {
    int64_t from = -1, to = -1;
    int lead = 304;
    int first_line = 1;
    int64_t load_at = -1;
    int load_shift = 0;
    // the load cuts the line in progress and starts line 1 at once
    bool cut = false;
    bool layers = false;
    int64_t noise = -1;
  };
  OutputReset reset;

  struct Rx {
    uint8_t clk = 0;
    std::array<uint32_t, kPairs> shift{};
    int64_t edges = 0;
    int phase = -1;
    int sample = -1;
    bool whole = false;
    int line_number = 0;
    std::vector<uint32_t> line;
    int64_t frame = -1;
    std::map<int64_t, dve::LayerFrame> frames;
    std::map<std::pair<int64_t, int>, std::vector<uint32_t>> captured;
    int parity_errors = 0, crc_errors = 0, header_errors = 0, resyncs = 0;
  };
  std::array<Rx, kLinks> rx_;

  int tap(int link, int pair) const override { return taps[size_t(link)][size_t(pair)]; }

  const uint8_t* probe(const std::string& name) override {
    return name == "out.rst" && reset.from >= 0 ? &rst_out_ : nullptr;
  }

  void eval(Pins& p, double t) override {
    for (int l = 0; l < kLinks; ++l)
      if (p.link_clk[size_t(l)] != rx_[size_t(l)].clk) link_edge(l, p);
    spi(p, t);
    if (p.genlock_clk && !genlock_) output(p);
    genlock_ = p.genlock_clk;
    p.fill_clk = p.key_clk = p.genlock_clk;
  }

 private:
  void link_edge(int l, const Pins& p) {
    Rx& rx = rx_[size_t(l)];
    rx.clk = p.link_clk[size_t(l)];
    ++rx.edges;
    uint32_t word = 0;
    for (int pair = 0; pair < kPairs; ++pair) {
      uint32_t bit = (p.link_d[size_t(l)] >> pair) & 1;
      rx.shift[size_t(pair)] = (rx.shift[size_t(pair)] >> 1) | bit << 3;
      word |= rx.shift[size_t(pair)] << (4 * pair);
    }
    if (rx.phase < 0) {
      if (word != kEav0) return;
      rx.phase = int(rx.edges % 4);
      rx.sample = 1919;
    }
    if (rx.edges % 4 != rx.phase) return;

    const int h = timing_.raster.h_total;
    rx.sample = (rx.sample + 1) % h;
    if (word == kEav0 && rx.sample != 1920 && rx.sample != h - 4) {
      ++rx.resyncs;
      rx.sample = 1920;
      rx.whole = false;
    }
    rx.line[size_t(rx.sample)] = word;
    if (rx.sample == 1927 && rx.whole) finish_line(l);
    if (rx.sample == h - 1) {
      if (rx.whole && rx.captured.size() < 400) rx.captured[{rx.frame, rx.line_number}] = rx.line;
      rx.whole = true;
    }
  }

  void finish_line(int l) {
    Rx& rx = rx_[size_t(l)];
    const dve::Raster& r = timing_.raster;
    auto field = [&](int x, int f) { return int(rx.line[size_t(x)] >> (10 * f)) & 0x3FF; };
    rx.line_number = ((field(1924, 0) >> 2) & 0x7F) | ((field(1925, 0) >> 2) & 0xF) << 7;

    bool parity = true;
    for (int x = 0; x < 1928; ++x) parity &= odd_parity(rx.line[size_t(x)]);
    bool crc = true;
    for (int f = 0; f < 3; ++f) {
      uint32_t c = 0;
      for (int x = 0; x < 1926; ++x) c = dve::crc18_step(c, field(x, f));
      std::array<int, 2> words = dve::crc_words(c);
      crc &= field(1926, f) == words[0] && field(1927, f) == words[1];
    }
    rx.parity_errors += !parity;
    rx.crc_errors += parity && !crc;
    bool good = parity && crc;

    int ln = rx.line_number;
    if (ln == r.header_line) {
      uint16_t payload[9];
      bool ok = true;
      for (int i = 0; i < 9; ++i) {
        int y = field(i, 0), c = field(i, 1);
        for (int v : {y, c}) {
          int par = __builtin_popcount(v & 0xFF) & 1;
          ok &= ((v >> 8) & 1) == par && ((v >> 9) & 1) == (par ^ 1);
        }
        payload[i] = uint16_t((y & 0xFF) | (c & 0xFF) << 8);
      }
      ok &= payload[0] == 0xD5E1 && dve::crc16_ccitt(payload, 8) == payload[8];
      rx.header_errors += !ok;
      rx.frame = payload[1] >> 1;
      dve::LayerFrame& frame = rx.frames[rx.frame];
      frame.coeff_valid = ok && good;
      frame.plane.a = dve::sign_extend24(int32_t(payload[2] | uint32_t(payload[3]) << 16));
      frame.plane.b = dve::sign_extend24(int32_t(payload[4] | uint32_t(payload[5]) << 16));
      frame.plane.c = int32_t(payload[6] | uint32_t(payload[7]) << 16);
      frame.lines.assign(size_t(r.active_lines()), dve::LayerLine{});
      for (auto& line : frame.lines) line.valid = false;
    }
    if (ln >= r.v_first && ln <= r.v_last && rx.frames.count(rx.frame)) {
      dve::LayerLine& line = rx.frames[rx.frame].lines[size_t(ln - r.v_first)];
      for (int x = 0; x < dve::kActive; ++x) {
        line.y[size_t(x)] = uint16_t(field(x, 0));
        line.c[size_t(x)] = uint16_t(field(x, 1));
        line.k[size_t(x)] = uint16_t(field(x, 2));
      }
      line.valid = good;
    }
  }

  void spi(Pins& p, double t) {
    while (!launches_.empty() && launches_.front().first <= t) {
      p.spi_miso = uint8_t(launches_.front().second);
      launches_.pop_front();
    }
    if (p.spi_cs_n) {
      bits_ = 0;
      p.spi_miso = 0;
      launches_.clear();
    } else if (p.spi_sck && !sck_) {
      ++bits_;
      shift_ = shift_ << 1 | p.spi_mosi;
      bool read = bits_ >= 16 && ((shift_ >> (bits_ - 1)) & 1);
      int address = int((shift_ >> (bits_ - 16)) & 0x7FFF);
      if (read && bits_ >= 16 && bits_ < 32) {
        int value = address == 0 ? 0xD7E1 : 0;
        launches_.push_back({t + miso_launch_ps, (value >> (31 - bits_)) & 1});
      }
      if (bits_ == 32) launches_.push_back({t + miso_launch_ps, 0});
    }
    sck_ = p.spi_sck;
  }

  void output(Pins& p) {
    const dve::Raster& r = timing_.raster;
    const int h = r.h_total;
    bool h_rise = p.ref_h && !ref_h_;
    bool v_rise = p.ref_v && !ref_v_;
    ref_h_ = p.ref_h;
    ref_v_ = p.ref_v;
    if (h_rise && v_rise && ref_ < 0) {
      int64_t frame = rx_[0].frame;
      ref_ = timing_.index(frame, r.v_last, h - 192);
    } else if (ref_ >= 0) {
      ++ref_;
    }
    if (ref_ < 0) return;

    int64_t index = ref_ - int64_t(kDelayLines) * h - extra_delay;
    if (index >= step.first) index -= step.second;
    if (reset.from >= 0 && index >= reset.from && index < step_end()) {
      reset_output(p, index);
    } else if (load.frame_start != std::numeric_limits<int64_t>::max() && index >= load_step_start()) {
      loaded_output(p, index);
    } else {
      if (reset.from >= 0 && index >= reset.load_at) index -= reset.load_shift;
      Position at = timing_.position(index);
      const std::vector<uint32_t>* words = line_words(at.frame, at.line);
      p.fill_d = words[0][size_t(at.sample)];
      p.key_d = words[1][size_t(at.sample)];
    }
    if (index == corrupt_index) p.fill_d ^= corrupt_mask;
  }

  // black words in reset, then an unloaded raster from `lead` samples before its first line
  void reset_output(Pins& p, int64_t index) {
    const dve::Raster& r = timing_.raster;
    const uint32_t black = 0x040u << 10 | 0x200u;
    rst_out_ = index < reset.to;
    p.fill_d = p.key_d = black;
    if (index == reset.noise) p.fill_d = 0x3AC << 10 | 0x200;
    if (rst_out_) return;

    Position at = timing_.position(index + reset_base());
    if (!reset.cut && index >= step_start()) {
      // the stepped line keeps its own words up to its SAV, then blanking and the SAV of the
      // loaded raster
      const int64_t end = step_end();
      Position first = timing_.position(step_start() + reset_base());
      at.line = first.line;
      at.sample = int(index - step_start());
      if (index >= end - 4) {
        at.line = r.v_total;
        at.sample = int(r.h_total - (end - index));
      } else if (at.sample >= r.h_total - 4) {
        return;
      }
    }
    const std::vector<uint32_t>* words = line_words(reset.layers ? at.frame : -100, at.line);
    p.fill_d = words[0][size_t(at.sample)];
    p.key_d = words[1][size_t(at.sample)];
  }

  // the running raster up to the step of a full load, the stepped line, and the new raster
  int64_t load_step_start() const {
    const int h = timing_.raster.h_total;
    const int64_t sav = load.frame_start + load.shift - 4;
    int s = timing_.position(sav).sample;
    return sav - s + (s > h - 4 ? h : 0);
  }
  void loaded_output(Pins& p, int64_t index) {
    const dve::Raster& r = timing_.raster;
    const int h = r.h_total;
    const int64_t sav = load.frame_start + load.shift - 4;
    const int s = timing_.position(sav).sample;
    const int64_t end = load.frame_start + load.shift + (s >= 1928 && s <= h - 4 ? 0 : h);
    Position at = timing_.position(index >= end ? index - load.shift : load_step_start());
    if (index < end) {
      at.sample = int(index - load_step_start());
      if (index >= end - 4) {
        at.line = r.v_total;
        at.sample = int(h - (end - index));
      } else if (at.sample >= h - 4) {
        p.fill_d = p.key_d = 0x040u << 10 | 0x200u;
        return;
      }
    }
    const std::vector<uint32_t>* words = line_words(at.frame, at.line);
    p.fill_d = words[0][size_t(at.sample)];
    p.key_d = words[1][size_t(at.sample)];
  }

  int64_t reset_base() const { return timing_.index(1, reset.first_line, 0) - reset.lead - reset.to; }

  // sample of the unloaded raster when the loaded one begins its SAV before line 1
  int step_sample() const { return timing_.position(reset.load_at - 4 + reset_base()).sample; }

  // first sample of the stepped line, and the end of the step, where line 1 or line 2 of the
  // loaded raster begins
  int64_t step_start() const {
    const int h = timing_.raster.h_total;
    int s = step_sample();
    return reset.load_at - 4 - s + (s > h - 4 ? h : 0);
  }
  int64_t step_end() const {
    if (reset.cut) return reset.load_at;
    int s = step_sample();
    return reset.load_at + (s >= 1928 && s <= timing_.raster.h_total - 4 ? 0 : timing_.raster.h_total);
  }

  // both buses of one output line; a frame that no link delivered shows the background
  const std::vector<uint32_t>* line_words(int64_t frame, int ln) {
    const dve::Raster& r = timing_.raster;
    auto key = std::make_pair(frame, ln);
    auto it = words_.find(key);
    if (it != words_.end()) return it->second.data();
    if (words_.size() > 200) words_.clear();
    const dve::OutputLine* line = nullptr;
    dve::OutputFrame out;
    if (ln >= r.v_first && ln <= r.v_last) {
      std::array<dve::LayerFrame, kLinks> layers;
      for (int l = 0; l < kLinks; ++l) {
        auto found = rx_[size_t(l)].frames.find(frame);
        if (found != rx_[size_t(l)].frames.end() && frame != blank_frame)
          layers[size_t(l)] = found->second;
        else
          layers[size_t(l)].coeff_valid = false;
        layers[size_t(l)].lines.resize(size_t(r.active_lines()));
      }
      out = dve::composite_frame(r, dve::Config{}, layers);
      line = &out.lines[size_t(ln - r.v_first)];
    }
    auto& both = words_[key];
    both[0] = dve::format_line(r, ln, line, false);
    both[1] = dve::format_line(r, ln, line, true);
    return both.data();
  }

  const Timing& timing_;
  uint8_t genlock_ = 0, ref_h_ = 0, ref_v_ = 0;
  int64_t ref_ = -1;
  std::map<std::pair<int64_t, int>, std::array<std::vector<uint32_t>, 2>> words_;
  uint8_t rst_out_ = 0;
  uint8_t sck_ = 0;
  int bits_ = 0;
  uint64_t shift_ = 0;
  std::deque<std::pair<double, int>> launches_;
};

Scene base_scene() {
  Scene s;
  s.name = "selftest";
  s.frames = 3;
  s.check_first = 1;
  s.check_last = 1;
  s.seed = 11;
  for (int l = 0; l < kLinks; ++l) {
    LayerSpec& layer = s.layers[size_t(l)];
    layer.video.kind = l == 1 ? VideoSpec::Noise : VideoSpec::Ramp;
    layer.video.seed = uint32_t(l + 1);
    KeyShape rect;
    rect.kind = KeyShape::Rect;
    rect.x0 = 100 + 300 * l;
    rect.y0 = 2 + l;
    rect.x1 = 900 + 250 * l;
    rect.y1 = 18;
    rect.value = 700 + 100 * l;
    rect.soft = 20;
    layer.keys.push_back(rect);
    layer.plane = {int32_t(40 * (l - 2)), int32_t(-3000 + 1000 * l), int32_t(0x1000000 + 0x80000 * l)};
    s.links[size_t(l)].align = -300 + 200 * l;
  }
  return s;
}

struct Outcome {
  Result result;
  std::array<FakeDut::Rx, kLinks> rx;
  int64_t random_samples = 0;
};

Outcome run(const Scene& scene, const std::function<void(FakeDut&)>& setup) {
  Timing timing(scene.fmt5994, scene.full);
  FakeDut dut(timing);
  setup(dut);
  Bench bench(scene, dut);
  Outcome o;
  o.result = bench.run();
  o.rx = dut.rx_;
  return o;
}

// every captured link line against the model's own encoding of the same content
int64_t link_mismatches(const Scene& scene, const Outcome& o, int link, int64_t* lines) {
  Timing timing(scene.fmt5994, scene.full);
  Content content(scene, timing);
  const dve::Raster& r = timing.raster;
  int64_t bad = 0;
  for (auto& [id, words] : o.rx[size_t(link)].captured) {
    auto [frame, ln] = id;
    if (frame < 1 || ln < 1 || ln > r.v_total) continue;
    const dve::LayerLine* active = nullptr;
    dve::Header header = content.header(frame, link);
    if (ln >= r.v_first && ln <= r.v_last) active = &content.frame(frame, link).lines[size_t(ln - r.v_first)];
    std::vector<uint32_t> want = dve::link_line(r, ln, active, ln == r.header_line ? &header : nullptr);
    for (size_t x = 0; x < want.size(); ++x) bad += want[x] != words[x];
    ++*lines;
  }
  return bad;
}

}  // namespace

}  // namespace tb

int main(int argc, char** argv) {
  using namespace tb;
  int passed = 0, failed = 0;
  auto verdict = [&](const std::string& name, bool ok, const std::string& detail) {
    std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
    (ok ? passed : failed)++;
  };

  // link words, lanes centred
  {
    Scene s = base_scene();
    for (auto& l : s.links) l.skew_ps = std::array<double, kPairs>{};
    Outcome o = run(s, [](FakeDut&) {});
    int64_t lines = 0, bad = 0;
    for (int l = 0; l < kLinks; ++l) bad += link_mismatches(s, o, l, &lines);
    verdict("link_words", bad == 0 && lines > 100,
            std::to_string(lines) + " link lines against link_line, " + std::to_string(bad) + " words differ");
    verdict("loopback", o.result.pass(),
            std::to_string(o.result.lines) + " output lines, " + std::to_string(o.result.mismatches) + " mismatches");
  }

  // skewed lanes, each delayed by its own tap count, and a whole bit of delay on every lane
  {
    Scene s = base_scene();
    const std::array<double, kPairs> skew = {-280, 150, 0, 260, -90, 30, -200, 110};
    for (auto& l : s.links) l.skew_ps = skew;
    Outcome o = run(s, [&](FakeDut& d) {
      for (auto& link : d.taps)
        for (int p = 0; p < kPairs; ++p) link[size_t(p)] = 20 + int(std::lround(-skew[size_t(p)] / kTapPs));
    });
    int64_t lines = 0, bad = 0;
    for (int l = 0; l < kLinks; ++l) bad += link_mismatches(s, o, l, &lines);
    verdict("link_skew_tap", bad == 0 && lines > 100,
            std::to_string(lines) + " lines with skew and per-lane taps, " + std::to_string(bad) + " words differ");

    Scene flat = base_scene();
    for (auto& l : flat.links) l.skew_ps = std::array<double, kPairs>{};
    Outcome slipped = run(flat, [](FakeDut& d) {
      for (auto& link : d.taps) link.fill(40);
    });
    lines = 0;
    bad = 0;
    for (int l = 0; l < kLinks; ++l) bad += link_mismatches(flat, slipped, l, &lines);
    verdict("link_bit_slip", bad == 0 && lines > 100,
            std::to_string(lines) + " lines one bit late after word alignment, " + std::to_string(bad) +
                " words differ");
  }

  // sampling on the transition must corrupt data, so the eye scan has something to find
  {
    Scene s = base_scene();
    for (auto& l : s.links) l.skew_ps = std::array<double, kPairs>{};
    Outcome o = run(s, [](FakeDut& d) { d.taps[0].fill(34); });
    int64_t lines = 0;
    int64_t bad = link_mismatches(s, o, 0, &lines);
    int64_t clean_lines = 0;
    int64_t clean = link_mismatches(s, o, 1, &clean_lines);
    int64_t window = o.result.window_samples[0];
    verdict("link_edge_window",
            window > 0 && o.result.window_samples[1] == 0 && (bad > 0 || lines == 0) && clean == 0 &&
                !o.result.pass(),
            "34 taps on link 0: " + std::to_string(window) + " samples in the window, " + std::to_string(bad) +
                " words differ over " + std::to_string(lines) + " lines, bench " +
                (o.result.pass() ? "passed" : "failed"));
  }

  // error injection reaches the receiver as the intended kind
  {
    Scene s = base_scene();
    s.errors.push_back({2, 1, 20, 700, "parity"});
    s.errors.push_back({2, 1, 22, 701, "crc"});
    s.errors.push_back({3, 1, s.full ? 10 : 2, 4, "header"});
    Outcome o = run(s, [](FakeDut&) {});
    const FakeDut::Rx& two = o.rx[2];
    const FakeDut::Rx& three = o.rx[3];
    bool ok = two.parity_errors == 1 && two.crc_errors == 1 && three.header_errors == 1 && three.crc_errors == 0 &&
              three.parity_errors == 0 && o.result.pass();
    verdict("link_errors", ok,
            "parity " + std::to_string(two.parity_errors) + ", crc " + std::to_string(two.crc_errors) +
                ", header " + std::to_string(three.header_errors) + ", bench " +
                (o.result.pass() ? "passed" : "failed"));
  }

  // the checker must see one bad sample, and a whole-sample shift
  {
    Scene s = base_scene();
    Timing timing(false, false);
    int64_t target = timing.index(1, 20, 333);
    Outcome o = run(s, [&](FakeDut& d) { d.corrupt_index = target; });
    verdict("checker_sample", !o.result.pass() && o.result.mismatches == 1,
            std::to_string(o.result.mismatches) + " mismatch from one corrupted sample");
    Outcome shifted = run(s, [](FakeDut& d) { d.extra_delay = 1; });
    verdict("checker_shift", !shifted.result.pass(),
            std::to_string(shifted.result.mismatches) + " mismatches with the output one sample late");
    Scene loose = s;
    loose.offsets = {0, 1};
    Outcome allowed = run(loose, [](FakeDut& d) { d.extra_delay = 1; });
    verdict("checker_offset", allowed.result.pass(), "one sample late passes when the scene allows it");
  }

  // a realignment by one sample at the start of frame 2: planned it passes, and it must
  // come within its window and step at an SAV
  {
    Scene s = base_scene();
    s.frames = 4;
    s.check_last = 2;
    Timing timing(false, false);
    const int64_t at = timing.index(2, 1, 0);
    Outcome unplanned = run(s, [&](FakeDut& d) { d.load = {at, 1}; });
    Scene planned = s;
    planned.delay = 0;
    planned.realigns.push_back({1, 2, 1});
    Outcome taken = run(planned, [&](FakeDut& d) { d.load = {at, 1}; });
    Outcome gap = run(planned, [&](FakeDut& d) { d.step = {at, 1}; });
    Scene early = planned;
    early.realigns = {{1, 1, 1}};
    Outcome late = run(early, [&](FakeDut& d) { d.load = {at, 1}; });
    verdict("checker_realign",
            !unplanned.result.pass() && taken.result.pass() && !gap.result.pass() && !late.result.pass(),
            std::string("unplanned ") + (unplanned.result.pass() ? "passed" : "failed") + ", planned " +
                (taken.result.pass() ? "passed" : "failed") + ", a word between the last line and line 1 " +
                (gap.result.pass() ? "passed" : "failed") + ", window ending a frame early " +
                (late.result.pass() ? "passed" : "failed"));
  }

  // a full load that steps onto a raster one sample earlier (the last line ends early), one
  // and eight samples later (line 1 ends with the SAV before line 2): each passes inside its
  // window, and a wrong word in the stepped line fails
  {
    Scene s = base_scene();
    s.frames = 4;
    s.check_last = 2;
    s.delay = 0;
    Timing timing(false, false);
    auto stepped = [&](int shift, int64_t corrupt) {
      Scene planned = s;
      planned.realigns.push_back({1, 2, shift});
      return run(planned, [&](FakeDut& d) {
        d.load = {timing.index(2, 1, 0), shift};
        d.corrupt_index = corrupt;
      });
    };
    const int h = timing.raster.h_total;
    Outcome earlier = stepped(-1, -1);
    Outcome later = stepped(1, -1);
    Outcome far = stepped(8, -1);
    Outcome bad = stepped(1, timing.index(2, 1, 1925));
    Outcome bad_blank = stepped(1, timing.index(2, 1, h - 2));
    auto said = [](const Outcome& o) { return std::string(o.result.pass() ? "passed" : "failed"); };
    verdict("checker_load_step",
            earlier.result.pass() && later.result.pass() && far.result.pass() && !bad.result.pass() &&
                !bad_blank.result.pass(),
            "a sample earlier " + said(earlier) + ", a sample later " + said(later) + ", eight samples later " +
                said(far) + ", a wrong line number in the stepped line " + said(bad) +
                ", a wrong word where the stepped line holds off its SAV " + said(bad_blank));
  }

  // frames checked from their own codes: the plain output passes, one bad TRS word or a
  // picture where the background must be fails; a timing-only frame takes a changed
  // picture sample and not a changed TRS word
  {
    Scene s = base_scene();
    s.frames = 4;
    s.check_last = 2;
    s.delay = 0;
    s.streams.push_back({1, 1, false, false});
    Timing timing(false, false);
    Outcome clean = run(s, [](FakeDut&) {});
    Outcome trs = run(s, [&](FakeDut& d) { d.corrupt_index = timing.index(1, 20, 1921); });
    Scene blank = s;
    blank.streams[0].blank = true;
    Outcome picture = run(blank, [](FakeDut&) {});
    Outcome background = run(blank, [](FakeDut& d) { d.blank_frame = 1; });
    Scene loose = base_scene();
    loose.timing_only.push_back({1, 1});
    Outcome other = run(loose, [](FakeDut& d) { d.blank_frame = 1; });
    Outcome code = run(loose, [&](FakeDut& d) { d.corrupt_index = timing.index(1, 20, 1922); });
    auto said = [](const Outcome& o) { return std::string(o.result.pass() ? "passed" : "failed"); };
    verdict("checker_stream",
            clean.result.pass() && !trs.result.pass() && !picture.result.pass() && background.result.pass() &&
                other.result.pass() && !code.result.pass(),
            "clean " + said(clean) + ", bad TRS " + said(trs) + ", layers in a blank span " + said(picture) +
                ", background in a blank span " + said(background) + ", another picture in a timing-only frame " +
                said(other) + ", bad TRS in a timing-only frame " + said(code));
  }

  // an output reset in a reset span: black words in reset, line 1 first after the release,
  // the background until the load, the step onto the loaded raster in each row of its table,
  // and the frame that begins at the load in full
  {
    Scene s = base_scene();
    s.frames = 4;
    s.check_last = 3;
    s.delay = 0;
    s.streams.push_back({1, 2, false, true});
    Timing timing(false, false);
    const int64_t from = timing.index(1, 20, 700);
    auto output_reset = [&](FakeDut& d) {
      d.reset.from = from;
      d.reset.to = from + 60;
      d.reset.load_at = timing.index(2, 1, 0);
    };
    auto with = [&](const std::function<void(FakeDut&)>& change) {
      return run(s, [&](FakeDut& d) {
        output_reset(d);
        change(d);
      });
    };
    auto said = [](const Outcome& o) { return std::string(o.result.pass() ? "passed" : "failed"); };
    const int h = timing.raster.h_total;
    Outcome clean = with([](FakeDut&) {});
    Outcome eav = with([](FakeDut& d) { d.reset.lead = 0; });
    Outcome cut = with([](FakeDut& d) { d.reset.cut = true; });
    Outcome before_first = with([&](FakeDut& d) {
      d.reset.from = from - 400;
      d.reset.to = from - 340;
    });
    Outcome after_own = with([&](FakeDut& d) {
      d.reset.from = from - 1066;
      d.reset.to = from - 1006;
    });
    Outcome noise = with([&](FakeDut& d) { d.reset.noise = from + 30; });
    Outcome second = with([](FakeDut& d) { d.reset.first_line = 2; });
    Outcome layers = with([](FakeDut& d) { d.reset.layers = true; });
    Outcome code = with([&](FakeDut& d) { d.corrupt_index = from + 60 + 304 + 3 * h + 1921; });
    Outcome late = with([](FakeDut& d) { d.reset.load_shift = 1; });
    Outcome picture = with([&](FakeDut& d) { d.corrupt_index = timing.index(2, 20, 333); });
    Outcome none = with([&](FakeDut& d) { d.reset.from = timing.index(9, 1, 0); });
    verdict("checker_reset_stream",
            clean.result.pass() && eav.result.pass() && !cut.result.pass() && before_first.result.pass() &&
                after_own.result.pass() && !noise.result.pass() &&
                !second.result.pass() && !layers.result.pass() && !code.result.pass() && !late.result.pass() &&
                !picture.result.pass() && picture.result.mismatches == 1 && !none.result.pass(),
            "clean " + said(clean) + ", EAV of line 2 first " + said(eav) + ", load cutting the line " +
                said(cut) + ", step before line 1 " + said(before_first) + ", step after the line's own SAV " +
                said(after_own) + ", a word in reset " + said(noise) + ", line 2 first " + said(second) +
                ", layers before the load " + said(layers) + ", bad TRS before the load " + said(code) +
                ", load a sample late " + said(late) + ", bad sample after the load " + said(picture) +
                ", no reset " + said(none));
  }

  // A standard span reads a stream laid out here by SMPTE ST 274 and ST 292, with the code
  // words and CRCs of the model, so the check's own coding is compared with the model's. The
  // stream passes, and each fault fails: each row sent one line early as the present design
  // does, a bad CRC word, F set, a skipped line number, a wrong picture sample, a word in a
  // blanking row and a stream cut short.
  {
    Scene s = base_scene();
    s.frames = 4;
    s.check_last = 3;
    s.standards.push_back({1, 2});
    Timing timing(false, false);
    const dve::Raster& r = timing.raster;
    const int h = r.h_total;
    enum Fault { None, Early, Crc, Field, Number, Picture, Blanking, Cut };
    std::map<std::pair<int64_t, int>, dve::OutputLine> rows;
    auto row_of = [&](int64_t frame, int row) -> const dve::OutputLine& {
      auto it = rows.find({frame, row});
      if (it != rows.end()) return it->second;
      dve::OutputLine& line = rows[{frame, row}];
      for (int x = 0; x < dve::kActive; ++x) {
        line.y[size_t(x)] = uint16_t(0x100 + (x * 3 + row * 11 + int(frame) * 5) % 700);
        line.c[size_t(x)] = uint16_t(0x080 + (x * 7 + row * 13) % 800);
        line.k[size_t(x)] = uint16_t(0x040 + (x + row) % 877);
      }
      return line;
    };
    auto run_standard = [&](Fault fault) {
      StandardCheck check(timing, s);
      check.picture = [&](int64_t frame, int row) { return &row_of(frame, row); };
      for (int64_t f = 0; f < s.frames; ++f)
        for (int ln = 1; ln <= r.v_total; ++ln) {
          // bench raster line ln carries the active samples of line ln and then the EAV, LN
          // and SAV of line ln + 1, which lie five lines after those of the reference
          std::vector<int> words[4];
          for (auto& w : words) w.assign(size_t(h), 0);
          for (int x = 0; x < h; ++x) {
            words[0][size_t(x)] = words[2][size_t(x)] = 0x040;
            words[1][size_t(x)] = words[3][size_t(x)] = 0x200;
          }
          const int next = ln == r.v_total ? 1 : ln + 1;
          int shown = fault == Early ? next : ln;
          if (shown >= r.v_first && shown <= r.v_last) {
            const dve::OutputLine& row = row_of(f, shown - r.v_first);
            for (int x = 0; x < dve::kActive; ++x) {
              words[0][size_t(x)] = row.y[size_t(x)];
              words[1][size_t(x)] = row.c[size_t(x)];
              words[2][size_t(x)] = row.k[size_t(x)];
            }
          }
          if (fault == Picture && f == 1 && ln == 21) words[0][500] += 1;
          if (fault == Blanking && f == 1 && ln == 5) words[0][700] = 0x041;
          bool v = next < r.v_first || next > r.v_last;
          bool field = fault == Field && f == 1 && ln == 20;
          int number = fault == Number && f == 1 && ln == 25 ? 27 : next;
          std::array<int, 2> ln_words = dve::line_number_words(number);
          const int eav[6] = {0x3FF, 0, 0, dve::trs_xyz(field, v, true), ln_words[0], ln_words[1]};
          const int sav[4] = {0x3FF, 0, 0, dve::trs_xyz(false, v, false)};
          for (auto& w : words) {
            for (int i = 0; i < 6; ++i) w[size_t(1920 + i)] = eav[i];
            for (int i = 0; i < 4; ++i) w[size_t(h - 4 + i)] = sav[i];
            uint32_t crc = 0;
            for (int x = 0; x < 1926; ++x) crc = dve::crc18_step(crc, w[size_t(x)]);
            std::array<int, 2> code = dve::crc_words(crc);
            w[1926] = code[0];
            w[1927] = code[1];
          }
          if (fault == Crc && f == 1 && ln == 30) words[3][1927] ^= 1;
          for (int x = 0; x < h; ++x) {
            int64_t k = timing.index(f, ln, x) + int64_t(kDelayLines) * h + kLaunch;
            bool cut = fault == Cut && k >= timing.index(2, 30, 0) + int64_t(kDelayLines) * h;
            auto bus = [&](int luma, int chroma) {
              if (cut) return 0x040u << 10 | 0x200u;
              return uint32_t(words[luma][size_t(x)]) << 10 | uint32_t(words[chroma][size_t(x)]);
            };
            check.sample(k, bus(0, 1), bus(2, 3));
          }
        }
      check.close();
      return std::make_pair(check.errors(), check.lines());
    };
    auto clean = run_standard(None);
    std::string detail = "clean stream " + std::to_string(clean.second) + " lines, " +
                         std::to_string(clean.first) + " errors";
    bool caught = true;
    const char* names[] = {"", "rows one line early", "CRC", "F", "line number", "picture", "blanking row", "cut"};
    for (Fault fault : {Early, Crc, Field, Number, Picture, Blanking, Cut}) {
      int errors = run_standard(fault).first;
      caught = caught && errors > 0;
      detail += std::string(", ") + names[fault] + " " + std::to_string(errors);
    }
    verdict("standard_span", clean.first == 0 && clean.second == 2 * r.v_total && caught, detail);
  }

  // a property of the expected picture that does not hold fails, and a reset check that
  // the model cannot answer fails
  {
    Scene s = base_scene();
    s.picture_checks.push_back({1, 0, true, 10, 20, 5});
    s.picture_checks.push_back({1, 0, true, 10, 20, 5, true});
    s.picture_checks.push_back({1, 0, true, 10, 20, 5, false, true});
    Outcome shadow = run(s, [](FakeDut&) {});
    Scene r = base_scene();
    r.reset_counts.push_back({"core", 0, 0});
    Outcome resets = run(r, [](FakeDut&) {});
    verdict("checker_properties", shadow.result.property_errors == 3 && resets.result.reset_errors > 0,
            std::to_string(shadow.result.property_errors) + " picture and " +
                std::to_string(resets.result.reset_errors) + " reset errors");
  }

  // host port: a read, then a slave that launches too soon
  {
    Scene s = base_scene();
    SpiOp id;
    id.frame = 0;
    id.line = 3;
    id.read = true;
    id.check = true;
    id.expect = 0xD7E1;
    s.spi.push_back(id);
    Outcome good = run(s, [](FakeDut&) {});
    verdict("spi_read", good.result.pass(), std::to_string(good.result.spi_errors) + " spi errors");
    Outcome early = run(s, [](FakeDut& d) { d.miso_launch_ps = 40000; });
    verdict("spi_launch", early.result.spi_errors > 0,
            std::to_string(early.result.spi_errors) + " spi errors with a 40 ns launch");
  }

  // reference timing, and the H edge on a sampling boundary
  {
    Scene s = base_scene();
    Timing timing(false, false);
    std::mt19937_64 rng(3);
    Reference ref(s, timing, rng);
    Pins pins;
    const dve::Raster& r = timing.raster;
    const int zero_h = r.h_total - 192;
    int wrong = 0;
    ref.drive(timing.edge_time(0), pins);
    uint8_t h = pins.ref_h, v = pins.ref_v;
    for (int64_t k = 1; k < timing.frame_samples() * 2; ++k) {
      ref.drive(timing.edge_time(k), pins);
      Position p = timing.position(k);
      if (pins.ref_h && !h && p.sample != zero_h) ++wrong;
      // V rises with 0H of line v_last + 1 and falls with 0H of line v_first, each 192 samples
      // before the end of the line above
      if (pins.ref_v && !v && !(p.line == r.v_last && p.sample == zero_h)) ++wrong;
      if (!pins.ref_v && v && !(p.line == r.v_first - 1 && p.sample == zero_h)) ++wrong;
      h = pins.ref_h;
      v = pins.ref_v;
    }
    verdict("reference", wrong == 0, std::to_string(wrong) + " edges out of place");

    s.ref_h_offset_ps = timing.sample_ps / 4;
    Reference boundary(s, timing, rng);
    int early = 0, late = 0, other = 0;
    h = 0;
    for (int64_t k = 0; k < timing.frame_samples(); ++k) {
      boundary.drive(timing.edge_time(k), pins);
      Position p = timing.position(k);
      if (pins.ref_h && !h) (p.sample == zero_h ? early : p.sample == zero_h + 1 ? late : other)++;
      h = pins.ref_h;
    }
    verdict("reference_boundary", early > 0 && late > 0 && other == 0,
            "H seen at 0H on " + std::to_string(early) + " lines and a sample later on " + std::to_string(late));
  }

  // every scene file loads and plans without a timing conflict
  for (int i = 1; i < argc; ++i) {
    std::string path = argv[i];
    try {
      bool case_file = path.size() > 4 && path.compare(path.size() - 4, 4, ".txt") == 0;
      Scene s = case_file ? Scene::load_case(path) : Scene::load(path);
      Timing timing(s.fmt5994, s.full);
      FakeDut dut(timing);
      Bench bench(s, dut);
      verdict("scene " + s.name, bench.setup_errors() == 0, std::to_string(bench.setup_errors()) + " planning errors");
    } catch (const std::exception& e) {
      verdict("scene " + path, false, e.what());
    }
  }

  // a case line that the reader does not know stops the case
  {
    char path[] = "/tmp/handover_case_XXXXXX";
    int fd = mkstemp(path);
    const std::string text = "raster short\n1 2 header good 0\n1 3 header late 0\nexpect 1 16 37 present 1\n";
    bool written = fd >= 0 && write(fd, text.data(), text.size()) == ssize_t(text.size());
    if (fd >= 0) close(fd);
    std::string message = "no error";
    bool refused = false;
    try {
      Scene::load_case(path);
    } catch (const std::exception& e) {
      message = e.what();
      refused = message.find(":3: not a case line") != std::string::npos;
    }
    unlink(path);
    verdict("case_unknown_line", written && refused, message);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
