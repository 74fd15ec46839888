#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <numeric>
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

// independent frame setup, shared with the composite tests
namespace reference {

int64_t signed24(int64_t v) {
  v &= 0xFFFFFF;
  return v >= 0x800000 ? v - 0x1000000 : v;
}

uint64_t floor_sqrt(uint64_t v) {
  uint64_t low = 0;
  uint64_t high = 1ull << 32;
  while (high - low > 1) {
    uint64_t middle = (low + high) / 2;
    if (middle * middle <= v)
      low = middle;
    else
      high = middle;
  }
  return low;
}

uint64_t gradient(int64_t da, int64_t db) {
  return floor_sqrt(static_cast<uint64_t>(da * da) + static_cast<uint64_t>(db * db));
}

dve::GradEntry grad_entry(int64_t da, int64_t db) {
  dve::GradEntry entry;
  uint64_t g = gradient(da, db);
  if (g == 0) return entry;
  for (int ge = 0; ge <= 63; ++ge) {
    unsigned __int128 gm = (static_cast<unsigned __int128>(1) << (13 + ge)) / g;
    if (gm >= 65536) {
      entry.never = false;
      entry.gm = static_cast<uint32_t>(gm);
      entry.ge = ge;
      return entry;
    }
  }
  return entry;
}

// register contents: masked to the field, then limited as the interface gives
dve::LayerCfg settings(const dve::LayerCfg& cfg) {
  dve::LayerCfg out = cfg;
  out.clip = cfg.clip & 0x3FF;
  out.gain = cfg.gain & 0xFFF;
  out.border_width = std::min(cfg.border_width & 7, 4);
  out.border_y = cfg.border_y & 0x3FF;
  out.border_cb = cfg.border_cb & 0x3FF;
  out.border_cr = cfg.border_cr & 0x3FF;
  out.softness = std::min(cfg.softness & 7, 4);
  int dx = cfg.dx & 0xFF;
  dx = dx >= 128 ? dx - 256 : dx;
  out.dx = std::clamp(dx, -64, 64);
  out.dy = std::min(cfg.dy & 0x1F, 16);
  out.density = cfg.density & 0x3FF;
  out.shadow_y = cfg.shadow_y & 0x3FF;
  out.shadow_cb = cfg.shadow_cb & 0x3FF;
  out.shadow_cr = cfg.shadow_cr & 0x3FF;
  out.bias = cfg.bias & 0xFFFF;
  return out;
}

dve::FrameSetup frame_setup(const dve::Config& cfg, const std::array<dve::LayerFrame, dve::kLayers>& layers) {
  static constexpr int64_t kQ[5] = {6830750, 2276917, 1366150, 975821, 758972};
  dve::FrameSetup setup;
  std::array<int64_t, dve::kLayers> a{}, b{};
  for (int i = 0; i < dve::kLayers; ++i) {
    setup.present[i] = cfg.layer[i].enable && layers[i].coeff_valid;
    a[i] = signed24(layers[i].plane.a);
    b[i] = signed24(layers[i].plane.b);
  }

  for (int i = 0; i < dve::kLayers; ++i) {
    if (!setup.present[i]) continue;
    dve::LayerCfg layer = settings(cfg.layer[i]);

    int64_t shift = a[i] * layer.dx + b[i] * layer.dy;
    int64_t delta = -int64_t{layer.bias} * 256 - std::max<int64_t>(0, shift);
    setup.delta[i] = std::clamp<int64_t>(delta, INT32_MIN, INT32_MAX);
    setup.m[i] = static_cast<uint32_t>((layer.density * kQ[layer.softness] + 32768) >> 16);
  }

  for (int p = 0; p < dve::kItems; ++p)
    for (int q = 0; q < dve::kItems; ++q) {
      int i = p % dve::kLayers;
      int j = q % dve::kLayers;
      if (i == j || !setup.present[i] || !setup.present[j]) continue;
      setup.grad[p][q] = grad_entry(a[i] - a[j], b[i] - b[j]);
    }
  return setup;
}

// share class of a line: the three bits of the gap below 2^(Ge - 12), read from its low 16 bits,
// times 2 or 3 by bit 15 of Gm, as a share of 16 in steps of 4, 0 from 2^(Ge - 12) on
int share_class(int64_t gap, const dve::GradEntry& entry) {
  if (entry.never) return 0;
  if ((static_cast<unsigned __int128>(gap) << 12) >= (static_cast<unsigned __int128>(1) << entry.ge)) return 0;
  int64_t low = gap % 65536;
  int64_t w = entry.ge >= 40 ? 0 : (low * 32768) / (int64_t{1} << entry.ge);
  int64_t u = w * (entry.gm >= 98304 ? 3 : 2);
  return static_cast<int>(u >= 16 ? 0 : (16 - u) / 4);
}

// placement by sort position: a shadow is placed when the layers sorted next to it on either
// side are within 2^(Ge - 12) w of each other and the rear layer's weight in front of the front
// layer, in eighths of key and quarters of the share, exceeds the shadow's through and in front of it
dve::Placement place_shadows(const std::array<uint32_t, dve::kItems>& d, const std::array<int, dve::kItems>& key,
                             const dve::FrameSetup& setup) {
  std::array<int, dve::kItems> order;
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int p, int q) { return d[p] > d[q]; });
  std::array<int, dve::kItems> position{};
  for (int slot = 0; slot < dve::kItems; ++slot) position[order[slot]] = slot;

  dve::Placement out;
  out.d = d;
  std::vector<std::pair<int, int>> pairs;
  int64_t floor = -1;
  for (int i = 0; i < dve::kLayers; ++i)
    for (int j = i + 1; j < dve::kLayers; ++j) {
      const dve::GradEntry& entry = setup.grad[i][j];
      if (entry.never || d[i] == 0 || d[j] == 0) continue;
      unsigned __int128 distance = d[i] > d[j] ? d[i] - d[j] : d[j] - d[i];
      if ((distance << 12) >= (static_cast<unsigned __int128>(1) << entry.ge)) continue;
      pairs.emplace_back(i, j);
      int64_t rear = std::min(d[i], d[j]);
      floor = floor < 0 ? rear : std::min(floor, rear);
    }

  for (int s = dve::kLayers; s < dve::kItems; ++s) {
    int front = -1;
    int rear = -1;
    for (int slot = position[s] - 1; slot >= 0 && front < 0; --slot)
      if (order[slot] < dve::kLayers) front = order[slot];
    for (int slot = position[s] + 1; slot < dve::kItems && rear < 0; ++slot)
      if (order[slot] < dve::kLayers) rear = order[slot];
    if (front < 0 || rear < 0) continue;
    if (std::find(pairs.begin(), pairs.end(), std::pair{std::min(front, rear), std::max(front, rear)}) == pairs.end())
      continue;
    int pair = share_class(int64_t{d[front]} - d[rear], setup.grad[front][rear]);
    int edge = share_class(int64_t{d[front]} - d[s], setup.grad[front][s]);
    int rear_weight = (key[rear] / 128) * (key[front] / 128) * pair;
    int shadow_weight = (key[s] / 128) * (8 * ((1024 - key[front]) / 128) + (key[front] / 128) * edge);
    if (rear_weight > shadow_weight) {
      out.d[s] = static_cast<uint32_t>(floor);
      out.placed[s] = true;
    }
  }
  return out;
}

}  // namespace reference

namespace {

std::string at(const char* what, int64_t a) { return std::string(what) + " " + std::to_string(a); }

std::string at(const char* what, int64_t a, int64_t b) {
  return std::string(what) + " " + std::to_string(a) + "/" + std::to_string(b);
}

uint32_t expected_w32(int64_t a, int64_t b, int64_t c, int x, int y) {
  int64_t exact = reference::signed24(a) * x + reference::signed24(b) * y + c;
  return static_cast<uint32_t>(exact);
}

uint32_t expected_depth(int key, uint32_t w32) {
  if (key == 0) return 0;
  int64_t signed_w32 = static_cast<int32_t>(w32);
  int64_t w = signed_w32 >= 0 ? signed_w32 / 256 : -((-signed_w32 + 255) / 256);
  return static_cast<uint32_t>(std::clamp<int64_t>(w, 1, (1 << 23) - 1));
}

std::array<int, dve::kItems> expected_order(const std::array<uint32_t, dve::kItems>& d) {
  std::array<int, dve::kItems> order;
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int p, int q) { return d[p] > d[q]; });
  return order;
}

int expected_share(uint32_t front, uint32_t back, int key_front, int key_back, const dve::GradEntry& g) {
  if (g.never || key_front == 0 || key_back == 0) return 0;
  uint64_t dd = std::min<uint64_t>(front - back, (1u << 17) - 1);
  uint64_t t = (dd * g.gm) >> g.ge;
  return 16 - static_cast<int>(std::min<uint64_t>(16, t));
}

bool same_entry(const dve::GradEntry& got, const dve::GradEntry& want, const std::string& what) {
  bool ok = expect_equal(got.never, want.never, what + " never");
  if (!want.never) {
    ok &= expect_equal(got.gm, want.gm, what + " Gm");
    ok &= expect_equal(got.ge, want.ge, what + " Ge");
  }
  return ok;
}

void same_setup(const dve::FrameSetup& got, const dve::FrameSetup& want, const std::string& what) {
  for (int i = 0; i < dve::kLayers; ++i) {
    expect_equal(got.present[i], want.present[i], what + at(", present", i));
    expect_equal(got.delta[i], want.delta[i], what + at(", DELTA", i));
    expect_equal(got.m[i], want.m[i], what + at(", M", i));
  }
  for (int p = 0; p < dve::kItems; ++p)
    for (int q = 0; q < dve::kItems; ++q)
      if (p != q) same_entry(got.grad[p][q], want.grad[p][q], what + at(", entry", p, q));
}

dve::Config single_layer_config() {
  dve::Config cfg;
  for (int i = 1; i < dve::kLayers; ++i) cfg.layer[i].enable = false;
  return cfg;
}

// planes and depth

void plane_and_depth() {
  expect_equal(dve::sign_extend24(0xFFFFFF), -1, "sign extend 0xFFFFFF");
  expect_equal(dve::sign_extend24(0x800000), -0x800000, "sign extend 0x800000");
  expect_equal(dve::sign_extend24(0x7FFFFF), 0x7FFFFF, "sign extend 0x7FFFFF");
  expect_equal(dve::sign_extend24(-5), -5, "sign extend -5");

  dve::Plane plane;
  plane.a = -256;
  plane.b = 512;
  plane.c = 1 << 24;
  expect_equal(dve::plane_w32(plane, 1919, 1079), 16838400, "tilted plane at the last pixel");
  plane.a = 1;
  plane.b = 0;
  plane.c = INT32_MAX;
  expect_equal(dve::plane_w32(plane, 1, 0), 0x80000000u, "plane wraps modulo 2^32");

  expect_equal(dve::item_depth(0, 0x40000000), 0, "zero key has depth 0");
  expect_equal(dve::item_depth(1, 0x80000000u), 1, "negative w clamps to 1");
  expect_equal(dve::item_depth(1024, 255), 1, "w of 0 clamps to 1");
  expect_equal(dve::item_depth(1024, 256), 1, "w of 1");
  expect_equal(dve::item_depth(1024, 767), 2, "w truncates");
  expect_equal(dve::item_depth(1024, 0x7FFFFFFF), 0x7FFFFF, "largest w");
  expect_equal(dve::item_depth(1024, 0xFFFFFF00u), 1, "w of -1 clamps to 1");

  uint64_t seed = 31;
  for (int n = 0; n < 100000; ++n) {
    int64_t a = runner::uniform(seed, -0x800000, 0x7FFFFF);
    int64_t b = runner::uniform(seed, -0x800000, 0x7FFFFF);
    int64_t c = runner::uniform(seed, INT32_MIN, INT32_MAX);
    int x = static_cast<int>(runner::uniform(seed, 0, 1919));
    int y = static_cast<int>(runner::uniform(seed, 0, 1079));
    plane.a = static_cast<int32_t>(a);
    plane.b = static_cast<int32_t>(b);
    plane.c = static_cast<int32_t>(c);
    uint32_t w32 = dve::plane_w32(plane, x, y);
    expect_equal(w32, expected_w32(a, b, c, x, y), at("W32, draw", n));
    int key = static_cast<int>(runner::uniform(seed, 0, 3)) == 0 ? 0 : static_cast<int>(runner::uniform(seed, 1, 1024));
    expect_equal(dve::item_depth(key, w32), expected_depth(key, w32), at("d, draw", n));
  }
}

// gradient table

void floor_square_root() {
  const uint64_t values[] = {0, 1, 2, 3, 4, 8, 9, 65535, 65536, (1ull << 48), (1ull << 49) - 1,
                             (16777217ull * 16777217ull) - 1, 16777217ull * 16777217ull};
  for (uint64_t v : values) expect_equal(dve::isqrt64(v), reference::floor_sqrt(v), at("isqrt", static_cast<int64_t>(v)));
  expect_equal(dve::isqrt64(65536), 256, "isqrt 65536");
  expect_equal(dve::isqrt64((1ull << 49) - 1), 23726566, "isqrt 2^49 - 1");

  uint64_t seed = 32;
  for (int n = 0; n < 200000; ++n) {
    int bits = static_cast<int>(runner::uniform(seed, 1, 49));
    uint64_t v = static_cast<uint64_t>(runner::uniform(seed, 0, (1ll << bits) - 1));
    expect_equal(dve::isqrt64(v), reference::floor_sqrt(v), at("isqrt", static_cast<int64_t>(v)));
  }
}

void gradient_entries() {
  dve::GradEntry entry = dve::grad_entry(1000, -70, 1000, -70);
  expect(entry.never, "parallel planes are never");
  entry = dve::grad_entry(0, 0, 0, 0);
  expect(entry.never, "flat planes are never");

  // slopes differing by (256, 0): g 256, Ge 11, Gm 2^16, so t = 32 dd
  entry = dve::grad_entry(300, 40, 44, 40);
  expect(!entry.never, "(256, 0) intersects");
  expect_equal(entry.gm, 65536, "(256, 0) Gm");
  expect_equal(entry.ge, 11, "(256, 0) Ge");

  // 64 w per sample: g 16384, Ge 17, Gm 2^16
  entry = dve::grad_entry(8192, 0, -8192, 0);
  expect_equal(entry.gm, 65536, "(16384, 0) Gm");
  expect_equal(entry.ge, 17, "(16384, 0) Ge");

  // (768, 1024): g 1280, 2^27 / 1280 = 104857.6
  entry = dve::grad_entry(768, -1024, 0, 0);
  expect_equal(entry.gm, 104857, "(768, 1024) Gm");
  expect_equal(entry.ge, 14, "(768, 1024) Ge");

  // g 1 and g 3
  entry = dve::grad_entry(0, 1, 0, 0);
  expect_equal(entry.gm, 65536, "g 1 Gm");
  expect_equal(entry.ge, 3, "g 1 Ge");
  entry = dve::grad_entry(3, 0, 0, 0);
  expect_equal(entry.gm, 87381, "g 3 Gm");
  expect_equal(entry.ge, 5, "g 3 Ge");

  // (1, 1): g2 2, g 1
  entry = dve::grad_entry(1, 1, 0, 0);
  expect_equal(entry.gm, 65536, "(1, 1) Gm");
  expect_equal(entry.ge, 3, "(1, 1) Ge");

  // opposite extremes: g = floor(sqrt(2 (2^24 - 1)^2)) = 23726564, 2^41 / g = 92681.9
  entry = dve::grad_entry(0x7FFFFF, 0x7FFFFF, -0x800000, -0x800000);
  expect_equal(entry.gm, 92681, "extreme slopes Gm");
  expect_equal(entry.ge, 28, "extreme slopes Ge");

  uint64_t seed = 33;
  for (int n = 0; n < 200000; ++n) {
    int range = static_cast<int>(runner::uniform(seed, 0, 3));
    int64_t limit = range == 0 ? 4 : range == 1 ? 4096 : range == 2 ? 0x10000 : 0x7FFFFF;
    int64_t ap = runner::uniform(seed, -limit, limit);
    int64_t bp = runner::uniform(seed, -limit, limit);
    int64_t aq = runner::uniform(seed, -limit, limit);
    int64_t bq = runner::uniform(seed, -limit, limit);
    dve::GradEntry got = dve::grad_entry(static_cast<int32_t>(ap), static_cast<int32_t>(bp), static_cast<int32_t>(aq),
                                         static_cast<int32_t>(bq));
    dve::GradEntry want = reference::grad_entry(ap - aq, bp - bq);
    if (!same_entry(got, want, at("entry, draw", n))) continue;
    if (!want.never) expect(got.gm >= 65536 && got.gm < 131072, at("Gm in 2^16 to 2^17 - 1, draw", n));
  }
}

// sort

void sort_ties_and_zero_keys() {
  std::array<uint32_t, dve::kItems> d = {7, 7, 7, 7, 7, 7, 7, 7};
  std::array<int, dve::kItems> want = {0, 1, 2, 3, 4, 5, 6, 7};
  expect(dve::depth_sort(d) == want, "equal depths keep item order");

  d = {5, 5, 0, 7, 0, 5, 7, 1};
  want = {3, 6, 0, 1, 5, 7, 2, 4};
  expect(dve::depth_sort(d) == want, "ties by index, zero keys at the back");

  d = {0, 0, 0, 0, 1, 1, 1, 1};
  want = {4, 5, 6, 7, 0, 1, 2, 3};
  expect(dve::depth_sort(d) == want, "shadows at depth 1 ahead of absent layers");

  d = {0, 300, 0, 200, 0, 100, 0, 0};
  want = {1, 3, 5, 0, 2, 4, 6, 7};
  expect(dve::depth_sort(d) == want, "zero-key items go behind every visible item, in index order");

  // every 0-1 input, so the network sorts
  for (int bits = 0; bits < 256; ++bits) {
    for (int i = 0; i < dve::kItems; ++i) d[i] = (bits >> i) & 1;
    expect(dve::depth_sort(d) == expected_order(d), at("0-1 input", bits));
  }

  // every permutation of distinct depths
  std::array<uint32_t, dve::kItems> values = {1, 2, 3, 4, 5, 6, 7, 8};
  do {
    std::array<int, dve::kItems> order = dve::depth_sort(values);
    expect(order == expected_order(values), "permutation");
  } while (std::next_permutation(values.begin(), values.end()));

  uint64_t seed = 34;
  for (int n = 0; n < 100000; ++n) {
    int spread = static_cast<int>(runner::uniform(seed, 0, 1)) ? 3 : (1 << 23) - 1;
    for (uint32_t& depth : d) depth = static_cast<uint32_t>(runner::uniform(seed, 0, spread));
    expect(dve::depth_sort(d) == expected_order(d), at("random depths, draw", n));
  }
}

// antialiasing share

void aa_share_near_the_line() {
  // 64 w per sample, so a quarter sample is 16 w and half a sample 32 w
  dve::GradEntry steep = dve::grad_entry(8192, 0, -8192, 0);
  expect_equal(dve::aa_share(5000, 5000, 1024, 1024, steep), 16, "on the line, half");
  expect_equal(dve::aa_share(5016, 5000, 1024, 1024, steep), 8, "a quarter sample away");
  expect_equal(dve::aa_share(5032, 5000, 1024, 1024, steep), 0, "half a sample away");
  expect_equal(dve::aa_share(5008, 5000, 1024, 1024, steep), 12, "an eighth of a sample away");
  expect_equal(dve::aa_share(5031, 5000, 1024, 1024, steep), 1, "just inside half a sample");
  expect_equal(dve::aa_share(5000, 5000, 0, 1024, steep), 0, "front key zero");
  expect_equal(dve::aa_share(5000, 5000, 1024, 0, steep), 0, "back key zero");
  expect_equal(dve::aa_share(5000, 5000, 1024, 1024, dve::GradEntry{}), 0, "never");

  // 1 w per sample: each w unit is a whole sample
  dve::GradEntry shallow = dve::grad_entry(256, 0, 0, 0);
  expect_equal(dve::aa_share(77, 77, 512, 512, shallow), 16, "shallow pair on the line");
  expect_equal(dve::aa_share(78, 77, 512, 512, shallow), 0, "shallow pair one w away");

  // the depth difference is limited to 2^17 - 1 before the multiply
  dve::GradEntry flat = dve::grad_entry(1, 0, 0, 0);
  expect_equal(dve::aa_share((1 << 23) - 1, 1, 1024, 1024, flat), 0, "largest difference");

  uint64_t seed = 35;
  for (int n = 0; n < 200000; ++n) {
    int64_t da = runner::uniform(seed, -0x7FFFFF, 0x7FFFFF) >> runner::uniform(seed, 0, 22);
    int64_t db = runner::uniform(seed, -0x7FFFFF, 0x7FFFFF) >> runner::uniform(seed, 0, 22);
    dve::GradEntry entry = reference::grad_entry(da, db);
    uint32_t back = static_cast<uint32_t>(runner::uniform(seed, 1, (1 << 23) - 1));
    uint32_t front = back + static_cast<uint32_t>(runner::uniform(seed, 0, std::min<int64_t>((1 << 23) - 1 - back, 300)));
    if (runner::uniform(seed, 0, 9) == 0) front = static_cast<uint32_t>(runner::uniform(seed, back, (1 << 23) - 1));
    int key_front = static_cast<int>(runner::uniform(seed, 0, 8)) == 0 ? 0 : 1024;
    int key_back = static_cast<int>(runner::uniform(seed, 0, 8)) == 0 ? 0 : 513;
    expect_equal(dve::aa_share(front, back, key_front, key_back, entry),
                 expected_share(front, back, key_front, key_back, entry), at("share, draw", n));
  }
}

// frame setup

void delta_of_a_tilted_layer() {
  // a = -1 w per sample, bias 8, dx +64: SH = -16384 is not applied
  dve::Config cfg = single_layer_config();
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].bias = 8;
  cfg.layer[0].dx = 64;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {-256, 0, 1 << 24};

  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  expect_equal(setup.present[0], true, "layer present");
  expect_equal(setup.delta[0], -2048, "DELTA keeps only the bias");
  expect_equal(setup.m[0], 53365, "M of density 512, h 1");
  for (int i = 1; i < dve::kLayers; ++i) {
    expect_equal(setup.present[i], false, at("disabled layer absent", i));
    expect_equal(setup.delta[i], 0, at("DELTA of a disabled layer", i));
    expect_equal(setup.m[i], 0, at("M of a disabled layer", i));
  }

  // the opposite tilt pushes the shadow back by SH
  layers[0].plane.a = 256;
  expect_equal(dve::frame_setup(cfg, layers).delta[0], -2048 - 16384, "DELTA with SH = +16384");

  // dy adds B * dy
  layers[0].plane = {-256, 512, 1 << 24};
  cfg.layer[0].dy = 16;
  expect_equal(dve::frame_setup(cfg, layers).delta[0], -2048, "DELTA with SH = -8192");
  layers[0].plane.b = 2048;
  expect_equal(dve::frame_setup(cfg, layers).delta[0], -2048 - 16384, "DELTA with SH = +16384 from dy");

  // largest bias and offset stay inside 32 bits
  layers[0].plane = {0x7FFFFF, 0x7FFFFF, 0};
  cfg.layer[0].bias = 0xFFFF;
  cfg.layer[0].dx = 64;
  expect_equal(dve::frame_setup(cfg, layers).delta[0], -(0xFFFFLL << 8) - 0x7FFFFFLL * 80, "largest DELTA");
}

void shadow_offset_ignores_other_layers() {
  // two layers crossing at 64 w per sample, shadows dx 0 dy 8, bias 8
  dve::Config cfg;
  for (int i = 0; i < 3; ++i) {
    cfg.layer[i].shadow_en = true;
    cfg.layer[i].bias = 8;
    cfg.layer[i].dy = 8;
  }
  cfg.layer[2].enable = false;
  cfg.layer[3].enable = false;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {8192, 0, 1 << 22};
  layers[1].plane = {-8192, 0, (1 << 22) + 1634304};

  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  expect_equal(setup.delta[0], -(8 << 8), "DELTA of layer 0");
  expect_equal(setup.delta[1], -(8 << 8), "DELTA of layer 1");
  same_entry(setup.grad[0][1], reference::grad_entry(16384, 0), "layer pair entry");
  expect(setup.grad[0][4].never && setup.grad[1][5].never, "layer and own shadow never");
  same_entry(setup.grad[0][5], setup.grad[0][1], "layer 0 with shadow 1");
  same_entry(setup.grad[4][5], setup.grad[0][1], "shadow 0 with shadow 1");

  // a third layer turned to 4,000 w per sample against layer 0 leaves both offsets alone
  cfg.layer[2].enable = true;
  layers[2].plane = {8192 + 1024000, 0, 1 << 23};
  setup = dve::frame_setup(cfg, layers);
  expect_equal(setup.delta[0], -(8 << 8), "DELTA of layer 0 with a steep third layer");
  expect_equal(setup.delta[1], -(8 << 8), "DELTA of layer 1 with a steep third layer");
  expect_equal(setup.delta[2], -(8 << 8), "DELTA of the steep layer");

  // zero bias on parallel layers puts the shadow on its layer's plane
  cfg.layer[0].bias = 0;
  layers[0].plane.a = -8192;
  expect_equal(dve::frame_setup(cfg, layers).delta[0], 0, "zero bias");
}

void reach_covers_the_ramp() {
  // 64 w per sample: Gm 2^16 and Ge 17, so the reach is the half sample of the ramp
  dve::GradEntry steep = dve::grad_entry(8192, 0, -8192, 0);
  expect(dve::in_reach(5000, 5000, steep), "on the line");
  expect(dve::in_reach(5031, 5000, steep), "31 w apart");
  expect(dve::in_reach(5000, 5031, steep), "31 w apart, other order");
  expect(!dve::in_reach(5032, 5000, steep), "32 w apart");
  expect(!dve::in_reach(5000, 5032, steep), "32 w apart, other order");
  expect(!dve::in_reach(0, 0, steep), "zero depths");
  expect(!dve::in_reach(20, 0, steep), "one zero depth");
  expect(!dve::in_reach(5000, 5000, dve::GradEntry{}), "never");

  // 1 w per sample: Ge 11, only equal depths
  dve::GradEntry shallow = dve::grad_entry(256, 0, 0, 0);
  expect(dve::in_reach(77, 77, shallow), "shallow pair on the line");
  expect(!dve::in_reach(78, 77, shallow), "shallow pair one w away");

  // (768, 1024): Gm 104857, Ge 14, so a reach of 4 w against a ramp of 2.5 w
  dve::GradEntry oblique = dve::grad_entry(768, -1024, 0, 0);
  expect(dve::in_reach(103, 100, oblique), "oblique pair 3 w apart");
  expect(!dve::in_reach(104, 100, oblique), "oblique pair 4 w apart");
  expect_equal(dve::aa_share(103, 100, 1024, 1024, oblique), 0, "no share 3 w apart");

  // the largest gradient: Ge 28, reach 2^16
  dve::GradEntry extreme = dve::grad_entry(0x7FFFFF, 0x7FFFFF, -0x800000, -0x800000);
  expect(dve::in_reach(65535 + 1, 1, extreme), "extreme pair 65,535 w apart");
  expect(!dve::in_reach(65536 + 1, 1, extreme), "extreme pair 65,536 w apart");

  // an entry that the setup never makes still has a defined reach
  dve::GradEntry wide;
  wide.never = false;
  wide.gm = 65536;
  wide.ge = 40;
  expect(dve::in_reach((1 << 23) - 1, 1, wide), "Ge 40 takes every pair");

  // every share above zero is in reach, and every pair in reach is within a sample
  uint64_t seed = 37;
  for (int n = 0; n < 200000; ++n) {
    int64_t da = runner::uniform(seed, -0x7FFFFF, 0x7FFFFF) >> runner::uniform(seed, 0, 22);
    int64_t db = runner::uniform(seed, -0x7FFFFF, 0x7FFFFF) >> runner::uniform(seed, 0, 22);
    dve::GradEntry entry = reference::grad_entry(da, db);
    if (entry.never) continue;
    uint32_t back = static_cast<uint32_t>(runner::uniform(seed, 1, 1 << 22));
    uint32_t front = back + static_cast<uint32_t>(runner::uniform(seed, 0, int64_t{1} << runner::uniform(seed, 0, 17)));
    bool reach = dve::in_reach(front, back, entry);
    expect_equal(reach, dve::in_reach(back, front, entry), at("reach is symmetric, draw", n));
    if (dve::aa_share(front, back, 1024, 1024, entry) > 0) expect(reach, at("share in reach, draw", n));
    if (reach) {
      uint64_t t = (uint64_t{front - back} * entry.gm) >> entry.ge;
      expect(t < 32, at("reach within a sample, draw", n));
    }
  }
}

// the items of two crossing layers at one pixel, shadows from the frame setup
std::array<uint32_t, dve::kItems> pixel_depths(const std::array<dve::LayerFrame, dve::kLayers>& layers,
                                               const dve::FrameSetup& setup, const std::array<int, dve::kItems>& key,
                                               int x, int y) {
  std::array<uint32_t, dve::kItems> d{};
  for (int i = 0; i < dve::kLayers; ++i) {
    if (!setup.present[i]) continue;
    const dve::Plane& plane = layers[i].plane;
    uint32_t w32 = expected_w32(plane.a, plane.b, plane.c, x, y);
    d[i] = expected_depth(key[i], w32);
    d[4 + i] = expected_depth(key[4 + i], w32 + static_cast<uint32_t>(setup.delta[i]));
  }
  return d;
}

void own_shadow_placed_behind_the_pair() {
  // layers cross at x = 99.75 at 64 w per sample, bias 8
  dve::Config cfg;
  for (int i = 0; i < 2; ++i) {
    cfg.layer[i].shadow_en = true;
    cfg.layer[i].bias = 8;
  }
  cfg.layer[2].enable = false;
  cfg.layer[3].enable = false;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {8192, 0, 1 << 22};
  layers[1].plane = {-8192, 0, (1 << 22) + 1634304};
  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  std::array<int, dve::kItems> key = {1024, 1024, 0, 0, 513, 513, 0, 0};

  // a quarter sample right of the line: w 19584 and 19568, shadow 0 at 19576 between them
  std::array<uint32_t, dve::kItems> d = pixel_depths(layers, setup, key, 100, 10);
  expect_equal(d[0], 19584, "layer 0 depth");
  expect_equal(d[1], 19568, "layer 1 depth");
  expect_equal(d[4], 19576, "shadow 0 depth");
  expect_equal(d[5], 19560, "shadow 1 depth");
  dve::Placement placement = dve::place_shadows(d, key, setup);
  expect(placement.placed[4] && !placement.placed[5], "shadow 0 placed, shadow 1 not");
  expect_equal(placement.d[4], 19568, "shadow 0 takes the depth of layer 1");
  expect_equal(placement.d[5], 19560, "shadow 1 keeps its depth");
  std::array<int, dve::kItems> order = dve::depth_sort(placement.d);
  expect(order[0] == 0 && order[1] == 1 && order[2] == 4 && order[3] == 5, "order 0, 1, shadow 0, shadow 1");
  expect_equal(dve::aa_share(d[0], d[1], 1024, 1024, setup.grad[0][1]), 8, "share a quarter sample away");

  // a sample and a quarter right of the line the pair is out of reach and the shadow stays between
  d = pixel_depths(layers, setup, key, 101, 10);
  expect_equal(d[0] - d[1], 80, "layers 80 w apart");
  placement = dve::place_shadows(d, key, setup);
  expect(!placement.placed[4] && placement.d == d, "nothing placed out of reach");
  order = dve::depth_sort(placement.d);
  expect(order[0] == 0 && order[1] == 4 && order[2] == 1, "order 0, shadow 0, 1");

  // a clear layer 0 leaves no pair in reach
  key[0] = 0;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect(dve::place_shadows(d, key, setup).d == d, "clear layer, nothing placed");

  // the pair's class is 2, so 8 * 5 * 2 = 80 for layer 1 against 4 * 8 * 3 = 96 for shadow 0
  // shown through layer 0 at key 640, and 64 at 641
  key[0] = 640;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect_equal(dve::share_class(d[0] - d[1], setup.grad[0][1]), 2, "class of the pair");
  placement = dve::place_shadows(d, key, setup);
  expect(!placement.placed[4] && placement.d == d, "front key 640, shadow 0 stays");
  key[0] = 641;
  expect(dve::place_shadows(d, key, setup).placed[4], "front key 641, shadow 0 placed");
}

void third_shadow_placed_behind_the_pair() {
  // A and B cross at 64 w per sample at x = 99.875, C flat and clear, its shadow 32 behind it:
  // at x = 100 A is 19584 and B 16 behind A, and the entries of either layer with shadow C
  // have Ge 16 against the pair's 17
  dve::Config cfg;
  cfg.layer[2].shadow_en = true;
  cfg.layer[2].bias = 32;
  cfg.layer[3].enable = false;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {8192, 0, 1 << 22};
  layers[1].plane = {-8192, 0, (1 << 22) + 1634304};
  layers[2].plane = {0, 0, (19572 + 32) << 8};
  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  expect_equal(setup.delta[2], -(32 << 8), "DELTA of C is its bias");
  expect_equal(setup.grad[0][6].ge, 16, "Ge of A and shadow C");
  expect_equal(setup.grad[0][1].ge, 17, "Ge of A and B");
  std::array<int, dve::kItems> key = {1024, 1024, 0, 0, 0, 0, 1024, 0};

  // shadow C 4 in front of B: class 2 for the pair (w 4, u 8) and 0 with A (12 * 2^12 < 2^16,
  // w 6, u 12, class 1), so 8 * 8 * 2 = 128 against 8 * 8 * 1 = 64
  std::array<uint32_t, dve::kItems> d = pixel_depths(layers, setup, key, 100, 10);
  expect_equal(d[6], 19572, "shadow C between A and B");
  expect_equal(setup.grad[0][1].gm, 65536, "Gm of A and B");
  expect_equal(dve::share_class(d[0] - d[1], setup.grad[0][1]), 2, "class of A and B");
  expect_equal(dve::share_class(d[0] - d[6], setup.grad[0][6]), 1, "class of A and shadow C");
  expect_equal(dve::share_class(16, setup.grad[0][6]), 0, "class at 2^(Ge - 12)");
  expect_equal(dve::share_class(15, setup.grad[0][6]), 0, "class of w 7");
  expect_equal(dve::share_class(0, setup.grad[0][6]), 4, "class on the line");
  expect_equal(dve::share_class(1, setup.grad[0][6]), 4, "class of w 0");
  expect_equal(dve::share_class(2, setup.grad[0][6]), 3, "class of w 1");
  dve::Placement placement = dve::place_shadows(d, key, setup);
  expect(placement.placed[6], "shadow C placed");
  expect_equal(placement.d[6], 19568, "shadow C takes the depth of B");
  std::array<int, dve::kItems> order = dve::depth_sort(placement.d);
  expect(order[0] == 0 && order[1] == 1 && order[2] == 6, "order A, B, shadow C");

  // 4 behind A its class with A is 3, 8 * 8 * 3 = 192 against 128, and it stays between; at key
  // 700 the shadow weighs 5 * 8 * 3 = 120 and is placed
  layers[2].plane.c = (19580 + 32) << 8;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect_equal(dve::share_class(d[0] - d[6], setup.grad[0][6]), 3, "class of A and shadow C, 4 apart");
  placement = dve::place_shadows(d, key, setup);
  expect(!placement.placed[6] && placement.d == d, "shadow C 4 behind A stays");
  order = dve::depth_sort(placement.d);
  expect(order[0] == 0 && order[1] == 6 && order[2] == 1, "order A, shadow C, B");
  key[6] = 700;
  expect(dve::place_shadows(d, key, setup).placed[6], "shadow C at key 700 placed");
  key[6] = 1024;

  // in front of both layers the shadow stays, and so it does behind both
  layers[2].plane.c = (19584 + 40) << 8;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect(!dve::place_shadows(d, key, setup).placed[6], "shadow C in front of A");
  layers[2].plane.c = (19568 + 31) << 8;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect_equal(d[6], 19567, "shadow C just behind B");
  expect(!dve::place_shadows(d, key, setup).placed[6], "shadow C behind B");

  // a shadow at the depth of the rear layer sorts behind it and splits nothing, and one at the
  // depth of the front layer lies on its line with it, the nearest
  layers[2].plane.c = (19568 + 32) << 8;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect(!dve::place_shadows(d, key, setup).placed[6], "shadow C level with B");
  layers[2].plane.c = (19584 + 32) << 8;
  d = pixel_depths(layers, setup, key, 100, 10);
  expect(!dve::place_shadows(d, key, setup).placed[6], "shadow C level with A");
}

// luma of a pixel as the mean of 16 x 16 samples of the real planes over its square, each
// sample composited front to back with the pixel's keys
double supersampled_luma(const std::array<dve::Plane, dve::kItems>& plane, const std::array<int64_t, dve::kItems>& offset,
                         const std::array<int, dve::kItems>& key, const std::array<int, dve::kItems>& luma, int bg,
                         int x, int y) {
  double total = 0;
  for (int u = 0; u < 16; ++u)
    for (int v = 0; v < 16; ++v) {
      double sx = x - 0.5 + (u + 0.5) / 16;
      double sy = y - 0.5 + (v + 0.5) / 16;
      std::vector<std::pair<double, int>> items;
      for (int p = 0; p < dve::kItems; ++p)
        if (key[p] != 0)
          items.emplace_back(reference::signed24(plane[p].a) * sx + reference::signed24(plane[p].b) * sy +
                                 double(plane[p].c) + double(offset[p]),
                             p);
      std::sort(items.begin(), items.end(), [](auto a, auto b) { return a.first > b.first; });
      double transmittance = 1;
      double fill = 0;
      for (auto [w, p] : items) {
        fill += transmittance * key[p] / 1024.0 * (luma[p] - 64);
        transmittance *= 1 - key[p] / 1024.0;
      }
      total += fill + transmittance * (bg - 64);
    }
  return 64 + total / 256;
}

// luma of the model's pixel, with the given placement
int model_luma(const std::array<uint32_t, dve::kItems>& d, const std::array<int, dve::kItems>& key,
               const std::array<int, dve::kItems>& luma, int bg, const dve::FrameSetup& setup,
               const dve::Placement& placement) {
  std::array<std::array<int32_t, 3>, dve::kItems> f18{};
  for (int p = 0; p < dve::kItems; ++p) f18[p][0] = static_cast<int32_t>((int64_t{key[p]} * (luma[p] - 64) + 8) >> 4);
  (void)d;
  return dve::blend_pixel(1, key, f18, placement.d, setup, {bg, 512, 512}, placement.placed).fill[0];
}

// the placement that the review found wrong: every shadow that splits a pair in reach goes
// behind the rearmost layer in reach
dve::Placement placed_behind_every_pair(const std::array<uint32_t, dve::kItems>& d, const dve::FrameSetup& setup) {
  std::array<int, dve::kItems> full;
  full.fill(1024);
  dve::FrameSetup all_far = setup;
  for (int i = 0; i < dve::kLayers; ++i)
    for (int s = dve::kLayers; s < dve::kItems; ++s) all_far.grad[i][s] = all_far.grad[s][i] = dve::GradEntry{};
  return dve::place_shadows(d, full, all_far);
}

void review_shadow_parallel_to_the_rear_layer() {
  // A flat at 1,000,000 w, clear at the pixel, its black shadow 100 behind; white B at 4,000 w a
  // sample crossing A; grey backdrop D flat at 999,000. Shadow A splits B and D, which are in reach
  // while d_B - d_D < 2,048, and its own edge on B is the nearer line where d_B - d_D > 900.
  dve::Config cfg;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].bias = 100;
  cfg.layer[2].enable = false;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {0, 0, 1000000 << 8};
  layers[3].plane = {0, 0, 999000 << 8};
  std::array<int, dve::kItems> key = {0, 1024, 0, 1024, 1024, 0, 0, 0};
  std::array<int, dve::kItems> luma = {0, 940, 0, 512, 64, 0, 0, 0};

  double worst = 0;
  double worst_before = 0;
  for (int gap = 900; gap <= 2040; gap += 20) {
    layers[1].plane = {4000 * 256, 0, 0};
    layers[1].plane.c = static_cast<int32_t>(int64_t{999000 + gap} * 256 - int64_t{4000 * 256} * 1000);
    dve::FrameSetup setup = dve::frame_setup(cfg, layers);
    std::array<uint32_t, dve::kItems> d = pixel_depths(layers, setup, key, 1000, 10);
    expect_equal(int64_t{d[1]} - d[3], gap, at("d_B - d_D", gap));
    expect(dve::in_reach(d[1], d[3], setup.grad[1][3]), at("B and D in reach", gap));
    dve::Placement placement = dve::place_shadows(d, key, setup);
    expect(!placement.placed[4], at("shadow A stays between B and D", gap));

    std::array<dve::Plane, dve::kItems> plane{};
    std::array<int64_t, dve::kItems> offset{};
    for (int i = 0; i < dve::kLayers; ++i) {
      plane[i] = plane[4 + i] = layers[i].plane;
      offset[4 + i] = setup.delta[i];
    }
    double want = supersampled_luma(plane, offset, key, luma, 64, 1000, 10);
    int got = model_luma(d, key, luma, 64, setup, placement);
    int before = model_luma(d, key, luma, 64, setup, placed_behind_every_pair(d, setup));
    worst = std::max(worst, std::abs(got - want));
    worst_before = std::max(worst_before, std::abs(before - want));
  }
  std::printf("shadow parallel to D: worst %.1f codes from the supersampled picture, %.1f placed behind D\n", worst,
              worst_before);
  expect(worst <= 40, "shadow edge on B within 40 codes of the supersampled picture, worst " + std::to_string(worst));
  expect(worst_before >= 250, "the placement behind D loses the edge, worst " + std::to_string(worst_before));
}

void review_front_key_below_full() {
  // A and B cross at 64 w a sample, white, B opaque, A at key 512; C flat and clear, its black
  // shadow 12 behind A at x = 100, between A and B, with its line with A the farthest
  dve::Config cfg;
  cfg.layer[2].shadow_en = true;
  cfg.layer[2].bias = 32;
  cfg.layer[3].enable = false;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {8192, 0, 1 << 22};
  layers[1].plane = {-8192, 0, (1 << 22) + 1634304};
  layers[2].plane = {0, 0, (19572 + 32) << 8};
  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  std::array<int, dve::kItems> luma = {940, 940, 0, 0, 0, 0, 64, 0};
  std::array<dve::Plane, dve::kItems> plane{};
  std::array<int64_t, dve::kItems> offset{};
  for (int i = 0; i < dve::kLayers; ++i) {
    plane[i] = plane[4 + i] = layers[i].plane;
    offset[4 + i] = setup.delta[i];
  }

  std::array<int, dve::kItems> key = {512, 1024, 0, 0, 0, 0, 1024, 0};
  std::array<uint32_t, dve::kItems> d = pixel_depths(layers, setup, key, 100, 10);
  expect(d[0] > d[6] && d[6] > d[1], "shadow C between A and B");
  dve::Placement placement = dve::place_shadows(d, key, setup);
  expect(!placement.placed[6], "shadow C stays behind A at key 512");
  double want = supersampled_luma(plane, offset, key, luma, 64, 100, 10);
  int got = model_luma(d, key, luma, 64, setup, placement);
  int before = model_luma(d, key, luma, 64, setup, placed_behind_every_pair(d, setup));
  expect(std::abs(got - want) <= 60, at("luma against the supersampled picture", got, int64_t(want)));
  expect(std::abs(before - want) >= 200, at("placed behind B it vanished", before, int64_t(want)));
  std::printf("front key 512: Y %d, %d placed behind B, %.1f supersampled\n", got, before, want);

  // it shows through A up to key 896 (8 * 7 * 2 = 112 against 8 * (8 + 7 * 1) = 120), and from
  // 897 on the pair's class 2 outweighs its class 1 with A
  key[0] = 896;
  expect(!dve::place_shadows(d, key, setup).placed[6], "shadow C stays behind A at key 896");
  key[0] = 897;
  expect(dve::place_shadows(d, key, setup).placed[6], "shadow C placed behind A at key 897");
}

// A pixel of the placement review: layers given by their w at the pixel (x = 100, y = 10),
// their A coefficient in W32 a sample, key and luma; a shadow belongs to a clear layer whose plane
// it takes, 1,000 w in front of it.
struct ReviewLayer {
  double w;
  int32_t a;
  int key;
  int luma;
};

struct ReviewPixel {
  dve::Placement placement;
  int luma = 0;
  double want = 0;
};

ReviewPixel review_pixel(const std::vector<ReviewLayer>& spec, int shadow_layer, double shadow_w, int shadow_key) {
  dve::Config cfg;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  std::array<int, dve::kItems> key{};
  std::array<int, dve::kItems> luma{};
  for (int i = 0; i < dve::kLayers; ++i) {
    cfg.layer[i].enable = i < static_cast<int>(spec.size());
    if (!cfg.layer[i].enable) continue;
    double w = i == shadow_layer ? shadow_w + 1000 : spec[size_t(i)].w;
    int32_t a = spec[size_t(i)].a;
    layers[i].plane = {a, 0, static_cast<int32_t>(std::llround(w * 256) - int64_t{a} * 100)};
    key[i] = i == shadow_layer ? 0 : spec[size_t(i)].key;
    luma[i] = 64 + spec[size_t(i)].luma;
  }
  cfg.layer[shadow_layer].shadow_en = true;
  cfg.layer[shadow_layer].bias = 1000;
  key[4 + shadow_layer] = shadow_key;
  luma[4 + shadow_layer] = 64;
  dve::FrameSetup setup = dve::frame_setup(cfg, layers);

  ReviewPixel out;
  std::array<uint32_t, dve::kItems> d = pixel_depths(layers, setup, key, 100, 10);
  out.placement = dve::place_shadows(d, key, setup);
  out.luma = model_luma(d, key, luma, 64, setup, out.placement);
  std::array<dve::Plane, dve::kItems> plane{};
  std::array<int64_t, dve::kItems> offset{};
  for (int i = 0; i < dve::kLayers; ++i) {
    plane[i] = plane[4 + i] = layers[i].plane;
    offset[4 + i] = setup.delta[i];
  }
  out.want = supersampled_luma(plane, offset, key, luma, 64, 100, 10);
  return out;
}

void report_pixel(const char* name, const ReviewPixel& pixel) {
  std::printf("%s: Y %d, %.1f supersampled\n", name, pixel.luma, pixel.want);
}

constexpr double kBase = 1000000;

void review_faint_shadow_placed() {
  // white front layer, black rear layer 0.05 sample from their line, black shadow of key 8 with
  // its edge on the front layer 0.02 sample away: the shadow weighs nothing against the pair
  for (int front_key : {1024, 767}) {
    ReviewPixel pixel = review_pixel({{kBase, 0, front_key, 876}, {kBase - 64 * 0.05, 16384, 1024, 0}, {0, -8192, 0, 0}},
                                     2, kBase - 32 * 0.02, 8);
    expect(pixel.placement.placed[6], at("faint shadow placed, front key", front_key));
    expect_equal(pixel.luma, front_key == 1024 ? 557 : 433, at("luma, front key", front_key));
    expect(std::abs(pixel.luma - pixel.want) <= 20, at("within 20 of the supersampled picture, front key", front_key));
    report_pixel(front_key == 1024 ? "faint shadow" : "faint shadow, front key 767", pixel);
  }
}

void review_equal_octaves_stay() {
  // pair line 0.484 sample away (Ge 18, Gm 131,064), shadow edge on the front layer 0.125 sample
  // away with an octave equal to the pair's: class 1 for the pair, 3 for the edge
  ReviewPixel pixel =
      review_pixel({{kBase, 0, 1024, 876}, {kBase - 31, 16385, 1024, 0}, {0, -16384, 0, 0}}, 2, kBase - 8, 1024);
  expect(!pixel.placement.placed[6], "shadow with the nearer edge stays");
  expect_equal(pixel.luma, 612, "luma with the nearer edge");
  expect(std::abs(pixel.luma - pixel.want) <= 20, "within 20 of the supersampled picture");
  report_pixel("equal octaves", pixel);
}

void review_line_through_the_pixel_stays() {
  // the shadow's edge passes 0.02 sample from the pixel centre with d_f - d_s = 0, the pair's
  // line 0.484 sample away; the error left is the pair's line, which neither choice mixes with it
  ReviewPixel pixel =
      review_pixel({{kBase, 0, 1024, 876}, {kBase - 31, 16385, 1024, 0}, {0, -1100, 0, 0}}, 2, kBase - 0.1, 1024);
  expect(!pixel.placement.placed[6], "shadow on its edge stays");
  expect_equal(pixel.luma, 694, "luma on the edge");
  report_pixel("edge through the pixel", pixel);
}

void review_input_order() {
  // one picture with the front layer as layer 0 and as layer 1: pair difference 32 at Ge 18
  // (0.5 sample), shadow edge 0.13 sample away
  ReviewLayer front{kBase, 0, 1024, 876};
  ReviewLayer rear{kBase - 32, 16385, 1024, 0};
  ReviewPixel first = review_pixel({front, rear, {0, -16384, 0, 0}}, 2, kBase - 8.5, 1024);
  ReviewPixel second = review_pixel({rear, front, {0, -16384, 0, 0}}, 2, kBase - 8.5, 1024);
  expect(!first.placement.placed[6] && !second.placement.placed[6], "shadow stays in either order");
  expect_equal(first.luma, second.luma, "same luma in either order");
  expect_equal(first.luma, 612, "luma");
  report_pixel("front layer as layer 0", first);
  report_pixel("front layer as layer 1", second);
}

void review_no_share_stays() {
  // black front layer at key 768, white rear layer with their line 0.75 sample away (reach to
  // 1 sample at Gm 131,064), the front layer's flat shadow showing through it
  for (double away : {0.75, 0.95}) {
    ReviewPixel pixel = review_pixel(
        {{kBase, 0, 768, 0}, {kBase - 16385 / 256.0 * away, 16385, 1024, 876}, {0, 0, 0, 0}}, 2, kBase - 10, 1024);
    expect(!pixel.placement.placed[6], "shadow stays beyond the pair's share");
    expect_equal(pixel.luma, 64, "shadow shows through the front layer");
    expect(std::abs(pixel.luma - pixel.want) <= 1, "exact against the supersampled picture");
  }
}

void review_reach_limit_step() {
  // black front layer at key 768 against a white rear layer at Ge 17, on either side of the end
  // of the reach (difference 31 and 32): no step between the two
  int last = 0;
  for (int gap : {31, 32}) {
    ReviewPixel pixel = review_pixel({{kBase, 0, 768, 0}, {kBase - gap, 16384, 1024, 876}, {0, 0, 0, 0}}, 2, kBase - 10, 1024);
    expect(!pixel.placement.placed[6], at("shadow stays at difference", gap));
    expect(std::abs(pixel.luma - pixel.want) <= 10, at("within 10 of the supersampled picture at difference", gap));
    if (gap == 32) expect(std::abs(pixel.luma - last) <= 10, "no step at the end of the reach");
    last = pixel.luma;
    report_pixel(gap == 31 ? "reach, difference 31" : "reach, difference 32", pixel);
  }
}

void review_separated_pair_decides_nothing() {
  // A white and flat, B black with its line on A 0.1 sample away, C grey with its line on A 0.45
  // sample away, the shadow between A and C: it separates only A and C, whose class with its
  // edge keeps it, whether or not it is parallel to C
  for (int32_t slope : {-8192, 8192}) {
    ReviewPixel pixel = review_pixel(
        {{kBase, 0, 1024, 876}, {kBase - 25.6, 65536, 1024, 0}, {kBase - 14.4, 8192, 1024, 438}, {0, slope, 0, 0}}, 3,
        kBase - 6.4, 1024);
    expect(!pixel.placement.placed[7], at("shadow stays, slope", slope));
    expect_equal(pixel.luma, 694, at("luma, slope", slope));
  }
}

void two_pairs_share_one_floor() {
  // 0-1 in reach at 1000, 2-3 in reach at 500: a shadow between 0 and 1 goes behind 3
  dve::FrameSetup setup;
  for (int i = 0; i < dve::kLayers; ++i) setup.present[i] = true;
  dve::GradEntry entry = dve::grad_entry(8192, 0, -8192, 0);
  for (auto [p, q] : {std::pair{0, 1}, std::pair{2, 3}}) setup.grad[p][q] = setup.grad[q][p] = entry;
  std::array<uint32_t, dve::kItems> d = {1010, 1000, 510, 500, 1005, 700, 505, 0};
  std::array<int, dve::kItems> key = {1024, 1024, 1024, 1024, 512, 512, 512, 0};
  dve::Placement placement = dve::place_shadows(d, key, setup);
  expect(placement.placed[4] && placement.d[4] == 500, "shadow 4 behind the rear pair");
  expect(!placement.placed[5] && placement.d[5] == 700, "shadow 5 between the pairs stays");
  expect(placement.placed[6] && placement.d[6] == 500, "shadow 6 inside the rear pair");
  expect(!placement.placed[7] && placement.d[7] == 0, "clear shadow 7");
  std::array<int, dve::kItems> order = dve::depth_sort(placement.d);
  std::array<int, dve::kItems> want = {0, 1, 5, 2, 3, 4, 6, 7};
  expect(order == want, "order 0, 1, shadow 5, 2, 3, shadows 4 and 6");
}

void random_placements() {
  uint64_t seed = 38;
  long placed = 0;
  long kept = 0;
  for (int n = 0; n < 200000; ++n) {
    dve::FrameSetup setup;
    for (int p = 0; p < dve::kItems; ++p)
      for (int q = p + 1; q < dve::kItems; ++q) {
        if (q >= dve::kLayers && p >= dve::kLayers) continue;
        int64_t da = runner::uniform(seed, -40000, 40000);
        int64_t db = runner::uniform(seed, -40000, 40000) >> runner::uniform(seed, 0, 16);
        dve::GradEntry entry = runner::uniform(seed, 0, 5) == 0 ? dve::GradEntry{} : reference::grad_entry(da, db);
        setup.grad[p][q] = setup.grad[q][p] = entry;
      }
    std::array<uint32_t, dve::kItems> d{};
    std::array<int, dve::kItems> key{};
    uint32_t centre = static_cast<uint32_t>(runner::uniform(seed, 1000, 1 << 22));
    for (int p = 0; p < dve::kItems; ++p) {
      int choice = static_cast<int>(runner::uniform(seed, 0, 7));
      d[p] = choice == 0 ? 0 : choice == 1 ? 1 : centre + static_cast<uint32_t>(runner::uniform(seed, 0, 200)) - 100;
      int draw = static_cast<int>(runner::uniform(seed, 0, 3));
      key[p] = d[p] == 0 ? 0 : draw == 0 ? static_cast<int>(runner::uniform(seed, 1, 1024)) : draw == 1 ? 767 + static_cast<int>(runner::uniform(seed, 0, 1)) : 1024;
    }

    dve::Placement got = dve::place_shadows(d, key, setup);
    dve::Placement want = reference::place_shadows(d, key, setup);
    for (int p = 0; p < dve::kItems; ++p) {
      expect_equal(got.d[p], want.d[p], at("placed depth, draw", n) + at(", item", p));
      expect_equal(got.placed[p], want.placed[p], at("placed flag, draw", n) + at(", item", p));
      placed += got.placed[p];
    }

    // a placed shadow's pair lies less than 21/32 sample from its line, and a shadow below key
    // 128 directly between two layers in reach with a share is placed
    for (int s = dve::kLayers; s < dve::kItems; ++s) {
      int front = -1;
      int rear = -1;
      for (int i = 0; i < dve::kLayers; ++i) {
        if (d[i] >= d[s] && (front < 0 || d[i] <= d[front])) front = i;
        if (d[i] < d[s] && (rear < 0 || d[i] > d[rear])) rear = i;
      }
      if (got.placed[s]) {
        expect(front >= 0 && rear >= 0, at("placed shadow has layers on either side, draw", n));
        if (front < 0 || rear < 0) continue;
        const dve::GradEntry& entry = setup.grad[front][rear];
        uint64_t t = (uint64_t{d[front] - d[rear]} * entry.gm) >> entry.ge;
        expect(!entry.never && t < 21, at("placed shadow within 21/32 sample of the pair, draw", n));
      } else if (front >= 0 && rear >= 0 && d[s] != 0 && key[s] < 128 &&
                 dve::in_reach(d[front], d[rear], setup.grad[front][rear]) &&
                 dve::share_class(d[front] - d[rear], setup.grad[front][rear]) > 0 && key[front] >= 128 &&
                 key[rear] >= 128) {
        ++kept;
        expect(false, at("faint shadow kept between a pair with a share, draw", n));
      }
    }
  }
  expect(placed > 10000 && kept == 0, at("placed and faint kept shadows", placed, kept));
}

void absent_layers_in_the_setup() {
  dve::Config cfg;
  std::array<dve::LayerFrame, dve::kLayers> layers;
  layers[0].plane = {4096, 0, 1 << 24};
  layers[1].plane = {-4096, 0, 1 << 24};
  layers[2].plane = {0, 100000, 1 << 24};
  layers[3].plane = {0, -100000, 1 << 24};
  layers[2].coeff_valid = false;
  cfg.layer[3].enable = false;

  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  expect(setup.present[0] && setup.present[1] && !setup.present[2] && !setup.present[3], "presence");
  expect_equal(setup.delta[0], -(256 << 8), "DELTA of the default bias");
  for (int p = 0; p < dve::kItems; ++p) {
    for (int layer = 2; layer < 4; ++layer) {
      expect(setup.grad[p][layer].never && setup.grad[layer][p].never, at("absent layer entries never", p, layer));
      expect(setup.grad[p][layer + 4].never && setup.grad[layer + 4][p].never,
             at("absent shadow entries never", p, layer));
    }
  }
  same_setup(setup, reference::frame_setup(cfg, layers), "absent layers");
}

void random_frame_setups() {
  uint64_t seed = 36;
  for (int n = 0; n < 5000; ++n) {
    dve::Config cfg;
    std::array<dve::LayerFrame, dve::kLayers> layers;
    for (int i = 0; i < dve::kLayers; ++i) {
      dve::LayerCfg& layer = cfg.layer[i];
      layer.enable = runner::uniform(seed, 0, 5) != 0;
      layer.shadow_en = runner::uniform(seed, 0, 1);
      layer.bias = static_cast<int>(runner::uniform(seed, 0, 3) == 0 ? runner::uniform(seed, 0, 0xFFFF)
                                                                     : runner::uniform(seed, 0, 300));
      layer.dx = static_cast<int>(runner::uniform(seed, -64, 64));
      layer.dy = static_cast<int>(runner::uniform(seed, 0, 16));
      layer.softness = static_cast<int>(runner::uniform(seed, 0, 4));
      layer.density = static_cast<int>(runner::uniform(seed, 0, 1023));
      layers[i].coeff_valid = runner::uniform(seed, 0, 5) != 0;
      int64_t limit = runner::uniform(seed, 0, 1) ? 0x7FFFFF : 40000;
      layers[i].plane.a = static_cast<int32_t>(runner::uniform(seed, -limit, limit));
      layers[i].plane.b = static_cast<int32_t>(runner::uniform(seed, -limit, limit));
      layers[i].plane.c = static_cast<int32_t>(runner::uniform(seed, INT32_MIN, INT32_MAX));
      if (runner::uniform(seed, 0, 4) == 0 && i > 0) {
        layers[i].plane.a = layers[0].plane.a;
        layers[i].plane.b = layers[0].plane.b;
      }
    }
    same_setup(dve::frame_setup(cfg, layers), reference::frame_setup(cfg, layers), at("setup, draw", n));
  }
}

void applied_register_settings() {
  // values inside the register ranges pass unchanged
  dve::LayerCfg cfg;
  cfg.clip = 1023;
  cfg.gain = 4095;
  cfg.border_width = 4;
  cfg.softness = 4;
  cfg.dx = -64;
  cfg.dy = 16;
  cfg.density = 1023;
  cfg.bias = 0xFFFF;
  dve::LayerCfg out = dve::applied_settings(cfg);
  expect_equal(out.clip, 1023, "clip");
  expect_equal(out.gain, 4095, "gain");
  expect_equal(out.border_width, 4, "border width");
  expect_equal(out.softness, 4, "softness");
  expect_equal(out.dx, -64, "dx");
  expect_equal(out.dy, 16, "dy");
  expect_equal(out.density, 1023, "density");
  expect_equal(out.bias, 0xFFFF, "bias");

  // larger values of a field act as the limit
  cfg.border_width = 7;
  cfg.softness = 5;
  cfg.dx = 100;
  cfg.dy = 31;
  out = dve::applied_settings(cfg);
  expect_equal(out.border_width, 4, "border width 7 acts as 4");
  expect_equal(out.softness, 4, "softness 5 acts as 4");
  expect_equal(out.dx, 64, "dx 100 clamps to 64");
  expect_equal(out.dy, 16, "dy 31 clamps to 16");

  // the register keeps only its own bits: BORDER_WIDTH [2:0], SHADOW_DX [7:0], SHADOW_DY [4:0]
  cfg.border_width = 9;
  cfg.softness = 10;
  cfg.dx = 200;
  cfg.dy = 40;
  cfg.clip = 0x4FF;
  cfg.gain = 0x1100;
  out = dve::applied_settings(cfg);
  expect_equal(out.border_width, 1, "border width 9 holds [2:0] = 1");
  expect_equal(out.softness, 2, "softness 10 holds [2:0] = 2");
  expect_equal(out.dx, -56, "dx 200 holds [7:0] = 0xC8, -56");
  expect_equal(out.dy, 8, "dy 40 holds [4:0] = 8");
  expect_equal(out.clip, 0xFF, "clip 0x4FF holds [9:0]");
  expect_equal(out.gain, 0x100, "gain 0x1100 holds [11:0]");
}

void register_reset_values() {
  dve::Config cfg;
  expect_equal(cfg.fmt5994, false, "format");
  expect_equal(cfg.bg_y, 0x040, "BG_Y");
  expect_equal(cfg.bg_cb, 0x200, "BG_CB");
  expect_equal(cfg.bg_cr, 0x200, "BG_CR");
  for (int i = 0; i < dve::kLayers; ++i) {
    const dve::LayerCfg& layer = cfg.layer[i];
    std::string name = "layer " + std::to_string(i);
    expect_equal(layer.enable, true, name + " enable");
    expect_equal(layer.border_en, false, name + " border enable");
    expect_equal(layer.shadow_en, false, name + " shadow enable");
    expect_equal(layer.clip, 0, name + " KEY_CLIP");
    expect_equal(layer.gain, 256, name + " KEY_GAIN");
    expect_equal(layer.border_width, 0, name + " BORDER_WIDTH");
    expect_equal(layer.border_y, 0x3AC, name + " BORDER_Y");
    expect_equal(layer.border_cb, 0x200, name + " BORDER_CB");
    expect_equal(layer.border_cr, 0x200, name + " BORDER_CR");
    expect_equal(layer.softness, 0, name + " SHADOW_SOFT");
    expect_equal(layer.dx, 0, name + " SHADOW_DX");
    expect_equal(layer.dy, 0, name + " SHADOW_DY");
    expect_equal(layer.density, 512, name + " SHADOW_DENSITY");
    expect_equal(layer.shadow_y, 0x040, name + " SHADOW_Y");
    expect_equal(layer.shadow_cb, 0x200, name + " SHADOW_CB");
    expect_equal(layer.shadow_cr, 0x200, name + " SHADOW_CR");
    expect_equal(layer.bias, 256, name + " SHADOW_BIAS");
  }
}

[[maybe_unused]] const bool registered[] = {
    runner::add("plane W32 and item depth", plane_and_depth),
    runner::add("floor square root", floor_square_root),
    runner::add("gradient entries", gradient_entries),
    runner::add("sort ties by index and zero keys to the back", sort_ties_and_zero_keys),
    runner::add("aa share at 0, 1/4 and 1/2 sample from the line", aa_share_near_the_line),
    runner::add("frame setup DELTA of a tilted layer", delta_of_a_tilted_layer),
    runner::add("frame setup shadow offset ignores the other layers", shadow_offset_ignores_other_layers),
    runner::add("reach covers the antialiasing ramp", reach_covers_the_ramp),
    runner::add("placement: own shadow behind an intersecting pair", own_shadow_placed_behind_the_pair),
    runner::add("placement: third layer's shadow behind an intersecting pair", third_shadow_placed_behind_the_pair),
    runner::add("placement: two pairs in reach share one floor", two_pairs_share_one_floor),
    runner::add("placement: review case of a shadow parallel to the rear layer", review_shadow_parallel_to_the_rear_layer),
    runner::add("placement: review case of a front key below full", review_front_key_below_full),
    runner::add("placement: review case 3a, a faint shadow is placed", review_faint_shadow_placed),
    runner::add("placement: review case 4, equal octaves keep the nearer edge", review_equal_octaves_stay),
    runner::add("placement: review case 4b, an edge through the pixel stays", review_line_through_the_pixel_stays),
    runner::add("placement: review cases 11c and 11d, input order", review_input_order),
    runner::add("placement: review case 5, no share beyond half a sample", review_no_share_stays),
    runner::add("placement: review case 14, no step at the reach limit", review_reach_limit_step),
    runner::add("placement: review cases 6 and 6b, a separated pair decides nothing", review_separated_pair_decides_nothing),
    runner::add("placement against an independent placement", random_placements),
    runner::add("frame setup of absent layers", absent_layers_in_the_setup),
    runner::add("frame setup against an independent setup", random_frame_setups),
    runner::add("applied settings keep the register bits", applied_register_settings),
    runner::add("settings default to the register reset values", register_reset_values),
};

}  // namespace
