#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>

#include "Vcore_lane.h"
#include "Vcore_lane_dve_pkg.h"
#include "dve_model.h"
#include "verilated.h"

namespace {

constexpr int kLane = LANE;
constexpr int kChannels = kLane == 0 ? 3 : 1;
constexpr int kLatency = Vcore_lane_dve_pkg::LANE_LATENCY;
constexpr int kSettle = 60;
constexpr int kPixels = 3000;
constexpr int kCfgBits = 130;

void put(uint32_t* words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    int at = low + i;
    uint32_t bit = uint32_t(value >> i) & 1u;
    words[at / 32] = (words[at / 32] & ~(1u << (at % 32))) | (bit << (at % 32));
  }
}

// layer_cfg_t fields, counted from bit 0 of the packed struct
void put_settings(uint32_t* words, int layer, const dve::LayerCfg& c) {
  int base = kCfgBits * layer;
  put(words, base + 129, 1, c.enable);
  put(words, base + 128, 1, c.border_en);
  put(words, base + 127, 1, c.shadow_en);
  put(words, base + 92, 10, c.border_y);
  put(words, base + 82, 10, c.border_cb);
  put(words, base + 72, 10, c.border_cr);
  put(words, base + 36, 10, c.shadow_y);
  put(words, base + 26, 10, c.shadow_cb);
  put(words, base + 16, 10, c.shadow_cr);
}

struct Expected {
  bool checked = false;
  std::array<int, 3> fill{};
  int key = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : top_(std::make_unique<Vcore_lane>()), rng_(seed) {}

  int64_t uniform(int64_t low, int64_t high) { return low + int64_t(rng_() % uint64_t(high - low + 1)); }

  void run_frame() {
    new_frame();
    for (int cycle = 0; cycle < kSettle + kPixels + kLatency; ++cycle) {
      top_->grad_addr = address_;
      top_->grad_data = table_[size_t(address_)];
      address_ = address_ == 27 ? 0 : address_ + 1;

      bool active = cycle >= kSettle && cycle < kSettle + kPixels;
      pending_.push_back(active ? drive_pixel() : Expected{});

      top_->clk_core = 0;
      top_->eval();
      top_->clk_core = 1;
      top_->eval();

      if (int(pending_.size()) == kLatency) {
        check(pending_.front());
        pending_.pop_front();
      }
    }
  }

  long pixels = 0;
  long mismatches = 0;
  long placed = 0;
  long placed_faint = 0;
  long kept_no_share = 0;
  long kept_by_weight = 0;
  long kept_on_tie = 0;
  long kept_apart = 0;

 private:
  // planes, settings and the gradient table broadcast in pair index order
  void new_frame() {
    cfg_ = dve::Config{};
    for (int i = 0; i < dve::kLayers; ++i) {
      int64_t range = uniform(0, 2) == 0 ? 200000 : 20000;
      layers_[size_t(i)].plane.a = int32_t(uniform(-range, range));
      layers_[size_t(i)].plane.b = int32_t(uniform(-range, range));
      if (i > 0 && uniform(0, 5) == 0) layers_[size_t(i)].plane = layers_[0].plane;
      dve::LayerCfg& c = cfg_.layer[size_t(i)];
      c.enable = uniform(0, 7) != 0;
      c.border_en = uniform(0, 1);
      c.shadow_en = uniform(0, 5) != 0;
      c.border_y = int(uniform(4, 1019));
      c.border_cb = int(uniform(4, 1019));
      c.border_cr = int(uniform(4, 1019));
      c.shadow_y = int(uniform(4, 1019));
      c.shadow_cb = int(uniform(4, 1019));
      c.shadow_cr = int(uniform(4, 1019));
      put_settings(top_->cfg_layer.data(), i, c);
    }
    cfg_.bg_y = int(uniform(4, 1019));
    cfg_.bg_cb = int(uniform(4, 1019));
    cfg_.bg_cr = int(uniform(4, 1019));
    top_->cfg_global = uint32_t(cfg_.bg_y) << 20 | uint32_t(cfg_.bg_cb) << 10 | uint32_t(cfg_.bg_cr);

    setup_ = dve::frame_setup(cfg_, layers_);
    int index = 0;
    for (int p = 0; p < dve::kItems; ++p)
      for (int q = p + 1; q < dve::kItems; ++q) {
        const dve::GradEntry& g = setup_.grad[size_t(p)][size_t(q)];
        table_[size_t(index++)] = g.never ? 1u << 23 : (g.gm & 0x1FFFFu) << 6 | uint32_t(g.ge & 63);
      }
  }

  // Depths are drawn within 60 w of one another, so that many pixels have pairs in reach
  // and shadows to place. The other pixel of the pair gets noise.
  Expected drive_pixel() {
    std::array<int, dve::kItems> key{};
    std::array<std::array<int32_t, 3>, dve::kItems> f18{};
    std::array<uint32_t, dve::kItems> d{};
    int64_t centre = uniform(2000, 1 << 22);
    uint32_t present = 0;

    for (int i = 0; i < dve::kLayers; ++i) {
      bool on = setup_.present[size_t(i)] && uniform(0, 9) != 0;
      present |= uint32_t(on) << i;
      int kg = uniform(0, 3) == 0 ? 0 : uniform(0, 1) ? 1023 : int(uniform(0, 1023));
      int kb = uniform(0, 1) ? 0 : int(uniform(0, 1023));
      int ks = uniform(0, 3) == 0 ? 0 : int(uniform(0, 1023));
      uint32_t w32 = uint32_t(centre * 256 + uniform(-60 * 256, 60 * 256));
      if (uniform(0, 20) == 0) w32 = uint32_t(rng_());
      uint32_t w32s = w32 - uint32_t(uniform(0, 60 * 256 + 255));
      if (uniform(0, 20) == 0) w32s = uint32_t(rng_());
      std::array<int, 4> video = {int(uniform(0, 1023)), int(uniform(0, 1023)), int(uniform(0, 1023)),
                                  int(uniform(0, 1023))};

      for (int sample = 0; sample < 2; ++sample) {
        bool own = sample == kLane;
        put(top_->bsg_kv.data(), 20 * i + 10 * sample, 10, own ? kg : uint64_t(uniform(0, 1023)));
        put(top_->bsg_kb.data(), 20 * i + 10 * sample, 10, own ? kb : uint64_t(uniform(0, 1023)));
        put(top_->bsg_ks.data(), 20 * i + 10 * sample, 10, own ? ks : uint64_t(uniform(0, 1023)));
        put(top_->w_layer.data(), 64 * i + 32 * sample, 32, own ? w32 : uint32_t(rng_()));
        put(top_->w_shadow.data(), 64 * i + 32 * sample, 32, own ? w32s : uint32_t(rng_()));
      }
      for (int field = 0; field < 4; ++field) put(top_->bsg_video.data(), 40 * i + 10 * field, 10, video[size_t(field)]);
      if (!on) continue;

      // bsg_video is {Cr, Y1, Cb, Y0}
      const dve::LayerCfg& c = cfg_.layer[size_t(i)];
      std::array<int, 3> own_video = kLane == 0 ? std::array<int, 3>{video[0], video[1], video[3]}
                                                : std::array<int, 3>{video[2], 0, 0};
      dve::Item layer = dve::layer_item(kChannels, kg, c.border_en ? kb : 0, own_video,
                                        {c.border_y, c.border_cb, c.border_cr}, w32);
      dve::Item shadow =
          dve::shadow_item(kChannels, c.shadow_en ? ks : 0, {c.shadow_y, c.shadow_cb, c.shadow_cr}, w32s);
      key[size_t(i)] = layer.key;
      f18[size_t(i)] = layer.f18;
      d[size_t(i)] = layer.d;
      key[size_t(4 + i)] = shadow.key;
      f18[size_t(4 + i)] = shadow.f18;
      d[size_t(4 + i)] = shadow.d;
    }
    top_->bsg_present = uint8_t(present);

    dve::Placement placement = dve::place_shadows(d, key, setup_);
    for (bool moved : placement.placed) placed += moved;
    for (int s = dve::kLayers; s < dve::kItems; ++s) count_decision(d, key, s, placement.placed[size_t(s)]);
    dve::LaneResult result = dve::blend_pixel(kChannels, key, f18, placement.d, setup_,
                                              {cfg_.bg_y, cfg_.bg_cb, cfg_.bg_cr}, placement.placed);
    Expected want;
    want.checked = true;
    want.fill = result.fill;
    want.key = result.key;
    return want;
  }

  // how each shadow between a pair of layers was decided, so that every branch is seen
  void count_decision(const std::array<uint32_t, dve::kItems>& d, const std::array<int, dve::kItems>& key, int s,
                      bool moved) {
    int front = -1;
    int rear = -1;
    bool split = false;
    for (int i = 0; i < dve::kLayers; ++i) {
      size_t u = size_t(i);
      if (d[u] >= d[size_t(s)] && (front < 0 || d[u] <= d[size_t(front)])) front = i;
      if (d[u] < d[size_t(s)] && (rear < 0 || d[u] > d[size_t(rear)])) rear = i;
      for (int j = i + 1; j < dve::kLayers; ++j)
        split = split || (dve::in_reach(d[u], d[size_t(j)], setup_.grad[u][size_t(j)]) &&
                          (d[u] >= d[size_t(s)]) != (d[size_t(j)] >= d[size_t(s)]));
    }
    if (!split) return;
    size_t f = size_t(front);
    size_t r = size_t(rear);
    if (!dve::in_reach(d[f], d[r], setup_.grad[f][r])) {
      kept_apart += !moved;
      return;
    }
    int pair = dve::share_class(d[f] - d[r], setup_.grad[f][r]);
    int edge = dve::share_class(d[f] - d[size_t(s)], setup_.grad[f][size_t(s)]);
    int rear_weight = (key[r] >> 7) * (key[f] >> 7) * pair;
    int shadow_weight = (key[size_t(s)] >> 7) * (8 * ((1024 - key[f]) >> 7) + (key[f] >> 7) * edge);
    placed_faint += moved && key[size_t(s)] < 128;
    kept_no_share += !moved && pair == 0;
    kept_by_weight += !moved && pair > 0 && rear_weight < shadow_weight;
    kept_on_tie += !moved && pair > 0 && rear_weight == shadow_weight;
  }

  void check(const Expected& want) {
    if (!want.checked) return;
    ++pixels;
    uint32_t fill = uint32_t(top_->fill);
    bool same = int(top_->key) == want.key;
    for (int ch = 0; ch < kChannels; ++ch) same = same && int(fill >> (10 * ch) & 0x3FF) == want.fill[size_t(ch)];
    if (same) return;
    if (mismatches++ < 10)
      std::printf("lane %d pixel %ld: fill %03x %03x %03x key %03x, expected %03x %03x %03x key %03x\n", kLane, pixels,
                  fill & 0x3FF, fill >> 10 & 0x3FF, fill >> 20 & 0x3FF, unsigned(top_->key), want.fill[0],
                  want.fill[1], want.fill[2], want.key);
  }

  std::unique_ptr<Vcore_lane> top_;
  std::mt19937_64 rng_;
  dve::Config cfg_;
  std::array<dve::LayerFrame, dve::kLayers> layers_;
  dve::FrameSetup setup_;
  std::array<uint32_t, 28> table_{};
  int address_ = 0;
  std::deque<Expected> pending_;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s SEED FRAMES\n", argv[0]);
    return 2;
  }
  Bench bench(std::strtoull(argv[1], nullptr, 0));
  long frames = std::strtol(argv[2], nullptr, 0);
  for (long n = 0; n < frames; ++n) bench.run_frame();

  std::printf("lane %d: %ld pixels, %ld mismatches, %ld placed shadows (%ld below key 128), kept between a pair %ld "
              "without a share, %ld by weight, %ld on a tie and %ld apart\n",
              kLane, bench.pixels, bench.mismatches, bench.placed, bench.placed_faint, bench.kept_no_share,
              bench.kept_by_weight, bench.kept_on_tie, bench.kept_apart);
  bool pass = bench.pixels > 0 && bench.placed > 0 && bench.placed_faint > 0 && bench.kept_no_share > 0 &&
              bench.kept_by_weight > 0 && bench.kept_on_tie > 0 && bench.kept_apart > 0 && bench.mismatches == 0;
  std::printf("lane %d: %s\n", kLane, pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
