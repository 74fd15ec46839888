#include <algorithm>
#include <array>
#include <cstdint>
#include <numeric>
#include <string>

#include "dve_model.h"

namespace runner {
bool add(const char* name, void (*body)());
bool expect(bool ok, const std::string& what);
bool expect_equal(int64_t got, int64_t want, const std::string& what);
int64_t uniform(uint64_t& state, int64_t low, int64_t high);
}  // namespace runner

namespace reference {
dve::FrameSetup frame_setup(const dve::Config& cfg, const std::array<dve::LayerFrame, dve::kLayers>& layers);
dve::Placement place_shadows(const std::array<uint32_t, dve::kItems>& d, const std::array<int, dve::kItems>& key,
                             const dve::FrameSetup& setup);
}  // namespace reference

using runner::expect;
using runner::expect_equal;

// independent item formation and blend, shared with the composite tests
namespace reference {

constexpr int kOffset[3] = {64, 512, 512};

int64_t shift_down(int64_t v, int n) {
  int64_t d = int64_t{1} << n;
  return v >= 0 ? v / d : -((-v + d - 1) / d);
}

int expand(int k) { return k + (k >= 512 ? 1 : 0); }

uint32_t depth(int key, uint32_t w32) {
  if (key == 0) return 0;
  int64_t w = shift_down(static_cast<int32_t>(w32), 8);
  return static_cast<uint32_t>(std::clamp<int64_t>(w, 1, (1 << 23) - 1));
}

dve::Item layer_item(int nch, int kg, int kb, const std::array<int, 3>& video, const std::array<int, 3>& border,
                     uint32_t w32) {
  dve::Item item;
  int own = expand(kg);
  item.key = std::max(own, expand(kb));
  for (int ch = 0; ch < nch; ++ch) {
    int64_t fill = int64_t{own} * (video[ch] - kOffset[ch]) + int64_t{item.key - own} * (border[ch] - kOffset[ch]);
    item.f18[ch] = static_cast<int32_t>(shift_down(fill + 8, 4));
  }
  item.d = depth(item.key, w32);
  return item;
}

dve::Item shadow_item(int nch, int ks, const std::array<int, 3>& colour, uint32_t w32) {
  dve::Item item;
  item.key = expand(ks);
  for (int ch = 0; ch < nch; ++ch)
    item.f18[ch] = static_cast<int32_t>(shift_down(int64_t{item.key} * (colour[ch] - kOffset[ch]) + 8, 4));
  item.d = depth(item.key, w32);
  return item;
}

dve::LaneResult blend(int nch, const std::array<int, dve::kItems>& key,
                      const std::array<std::array<int32_t, 3>, dve::kItems>& f18,
                      const std::array<uint32_t, dve::kItems>& d, const dve::FrameSetup& setup,
                      const std::array<int, 3>& bg, const std::array<bool, dve::kItems>& placed) {
  std::array<int, dve::kItems> order;
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(), [&](int p, int q) { return d[p] > d[q]; });

  // shares of the seven adjacent pairs
  std::array<int64_t, dve::kItems> e{};
  for (int j = 0; j < 7; ++j) {
    int p = order[j];
    int q = order[j + 1];
    const dve::GradEntry& entry = setup.grad[p][q];
    if (entry.never || key[p] == 0 || key[q] == 0 || placed[p] || placed[q]) continue;
    int64_t dd = std::min<int64_t>(int64_t{d[p]} - d[q], (1 << 17) - 1);
    int64_t t = (dd * entry.gm) >> entry.ge;
    e[j] = 16 - std::min<int64_t>(16, t);
  }

  std::array<int64_t, 9> transmit;
  transmit[0] = 65536;
  for (int j = 0; j < 8; ++j) transmit[j + 1] = (transmit[j] * (1024 - key[order[j]]) + 512) >> 10;

  std::array<int64_t, 8> v{}, z{};
  for (int j = 0; j < 7; ++j) {
    int64_t u = e[j] * key[order[j + 1]];
    v[j] = (transmit[j] * u + (1 << 14)) >> 15;
    z[j] = (e[j] * (transmit[j] - transmit[j + 1]) + 16) >> 5;
  }

  std::array<int64_t, 8> weight;
  for (int j = 0; j < 8; ++j)
    weight[j] = std::clamp<int64_t>(transmit[j] - v[j] + (j > 0 ? z[j - 1] : 0), 0, 65536);

  dve::LaneResult result;
  for (int ch = 0; ch < nch; ++ch) {
    int64_t sum = transmit[8] * (int64_t{bg[ch] - kOffset[ch]} * 64);
    for (int j = 0; j < 8; ++j) sum += weight[j] * f18[order[j]][ch];
    result.fill[ch] = static_cast<int>(std::clamp<int64_t>(kOffset[ch] + shift_down(sum + (1 << 21), 22), 4, 1019));
  }
  result.key = static_cast<int>(64 + ((876 * (65536 - transmit[8]) + 32768) >> 16));
  return result;
}

}  // namespace reference

namespace {

using Keys = std::array<int, dve::kItems>;
using Fills = std::array<std::array<int32_t, 3>, dve::kItems>;
using Depths = std::array<uint32_t, dve::kItems>;

const std::array<int, 3> kBlack = {0x040, 0x200, 0x200};

std::string at(const char* what, int64_t a) { return std::string(what) + " " + std::to_string(a); }

bool same_result(const dve::LaneResult& got, const dve::LaneResult& want, int nch, const std::string& what) {
  bool ok = true;
  for (int ch = 0; ch < nch; ++ch) ok &= expect_equal(got.fill[ch], want.fill[ch], what + at(", fill", ch));
  ok &= expect_equal(got.key, want.key, what + ", key");
  return ok;
}

// fill of an opaque item of video code offsets y, cb, cr
std::array<int32_t, 3> opaque(int y, int cb, int cr) { return {64 * y, 64 * cb, 64 * cr}; }

dve::FrameSetup crossing_pair(int p, int q) {
  dve::FrameSetup setup;
  dve::GradEntry entry;
  entry.never = false;
  entry.gm = 65536;
  entry.ge = 17;
  setup.grad[p][q] = setup.grad[q][p] = entry;
  return setup;
}

// items

void item_formation() {
  // opaque layer, no border: F18 = 64 V'
  dve::Item item = dve::layer_item(3, 1023, 0, {0x2A0, 0x300, 0x100}, {0x3AC, 0x200, 0x200}, 0x01000000);
  expect_equal(item.key, 1024, "opaque key");
  expect_equal(item.f18[0], 64 * 608, "opaque Y");
  expect_equal(item.f18[1], 64 * 256, "opaque Cb");
  expect_equal(item.f18[2], -64 * 256, "opaque Cr");
  expect_equal(item.d, 0x10000, "opaque depth");

  // half key inside a full border: 511 * 100 + 513 * 800 = 461500, (461500 + 8) >> 4 = 28844
  item = dve::layer_item(1, 511, 1023, {164, 0, 0}, {864, 0, 0}, 0x01000000);
  expect_equal(item.key, 1024, "border key wins");
  expect_equal(item.f18[0], 28844, "video and border share the pixel");

  // the shift is arithmetic: (-9 + 8) >>> 4 = -1
  item = dve::layer_item(1, 1, 0, {55, 0, 0}, {0, 0, 0}, 0x01000000);
  expect_equal(item.f18[0], -1, "negative fill rounds down");

  // the fill range of the specification
  item = dve::layer_item(3, 1023, 0, {1023, 1023, 0}, {0, 0, 0}, 0x01000000);
  expect_equal(item.f18[0], 61376, "largest F18");
  expect_equal(item.f18[2], -32768, "smallest F18");

  // zero key has depth zero whatever its plane
  item = dve::layer_item(3, 0, 0, {500, 500, 500}, {0, 0, 0}, 0x01000000);
  expect_equal(item.key, 0, "clear key");
  expect_equal(item.d, 0, "clear depth");

  dve::Item shadow = dve::shadow_item(3, 1023, {0x100, 0x180, 0x280}, 0x00FFFF00);
  expect_equal(shadow.key, 1024, "shadow key");
  expect_equal(shadow.f18[0], 64 * 192, "shadow Y");
  expect_equal(shadow.f18[1], -64 * 128, "shadow Cb");
  expect_equal(shadow.f18[2], 64 * 128, "shadow Cr");
  expect_equal(shadow.d, 0xFFFF, "shadow depth");

  uint64_t seed = 41;
  for (int n = 0; n < 100000; ++n) {
    int nch = runner::uniform(seed, 0, 1) ? 3 : 1;
    int kg = static_cast<int>(runner::uniform(seed, 0, 1023));
    int kb = runner::uniform(seed, 0, 1) ? 0 : static_cast<int>(runner::uniform(seed, 0, 1023));
    std::array<int, 3> video, border;
    for (int ch = 0; ch < 3; ++ch) {
      video[ch] = static_cast<int>(runner::uniform(seed, 0, 1023));
      border[ch] = static_cast<int>(runner::uniform(seed, 0, 1023));
    }
    uint32_t w32 = static_cast<uint32_t>(runner::uniform(seed, 0, 0xFFFFFFFFll));
    dve::Item got = dve::layer_item(nch, kg, kb, video, border, w32);
    dve::Item want = reference::layer_item(nch, kg, kb, video, border, w32);
    expect_equal(got.key, want.key, at("layer key, draw", n));
    expect_equal(got.d, want.d, at("layer depth, draw", n));
    for (int ch = 0; ch < nch; ++ch) expect_equal(got.f18[ch], want.f18[ch], at("layer F18, draw", n));

    got = dve::shadow_item(nch, kb, border, w32);
    want = reference::shadow_item(nch, kb, border, w32);
    expect_equal(got.key, want.key, at("shadow key, draw", n));
    expect_equal(got.d, want.d, at("shadow depth, draw", n));
    for (int ch = 0; ch < nch; ++ch) expect_equal(got.f18[ch], want.f18[ch], at("shadow F18, draw", n));
  }
}

// blend

void blend_of_one_opaque_item() {
  Keys key{};
  Fills f18{};
  Depths d{};
  key[0] = 1024;
  f18[0] = opaque(400, 100, -100);
  d[0] = 1000;
  dve::LaneResult result = dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 464, "opaque Y");
  expect_equal(result.fill[1], 612, "opaque Cb");
  expect_equal(result.fill[2], 412, "opaque Cr");
  expect_equal(result.key, 940, "opaque key code");

  // the same item as a shadow slot
  Keys moved{};
  Fills moved_fill{};
  Depths moved_depth{};
  moved[6] = key[0];
  moved_fill[6] = f18[0];
  moved_depth[6] = d[0];
  same_result(dve::blend_pixel(3, moved, moved_fill, moved_depth, dve::FrameSetup{}, kBlack), result, 3,
              "opaque item in slot 6");

  // lane 1 carries luma alone
  result = dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 464, "lane 1 opaque Y");
  expect_equal(result.key, 940, "lane 1 key code");

  // codes beyond 4 to 1019 are limited
  f18[0] = opaque(1023 - 64, 1023 - 512, -512);
  result = dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 1019, "Y limited to 1019");
  expect_equal(result.fill[1], 1019, "Cb limited to 1019");
  expect_equal(result.fill[2], 4, "Cr limited to 4");
  f18[0] = opaque(-64, 0, 0);
  expect_equal(dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, kBlack).fill[0], 4, "Y limited to 4");
}

void output_key_extremes() {
  Keys key{};
  Fills f18{};
  Depths d{};
  const std::array<int, 3> background = {0x100, 0x180, 0x280};
  dve::LaneResult result = dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, background);
  expect_equal(result.fill[0], 0x100, "background Y");
  expect_equal(result.fill[1], 0x180, "background Cb");
  expect_equal(result.fill[2], 0x280, "background Cr");
  expect_equal(result.key, 64, "full transparency gives key code 64");

  key[3] = 1024;
  d[3] = 5;
  result = dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, background);
  expect_equal(result.key, 940, "full opacity gives key code 940");
  expect_equal(result.fill[0], 64, "opaque black over the background");

  // T8 = 16384: 64 + (876 * 49152 + 32768) >> 16 = 721
  key = Keys{};
  key[0] = key[1] = 512;
  d[0] = 10;
  d[1] = 9;
  expect_equal(dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, background).key, 721, "two half keys");
}

void blend_of_two_items_both_orders() {
  // item 0 at half key with video 400, item 1 opaque with video 800
  Keys key{};
  Fills f18{};
  Depths d{};
  key[0] = 512;
  key[1] = 1024;
  f18[0] = {12800, 0, 0};
  f18[1] = {51200, 0, 0};

  d[0] = 2000;
  d[1] = 1000;
  dve::LaneResult result = dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 64 + 600, "half over opaque");
  expect_equal(result.key, 940, "half over opaque, key");

  d[0] = 1000;
  d[1] = 2000;
  result = dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 64 + 800, "opaque over half");
  expect_equal(result.key, 940, "opaque over half, key");

  // equal depths put the lower index in front
  d[1] = 1000;
  expect_equal(dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack).fill[0], 64 + 600, "tie, item 0 in front");

  // two half keys: 400 + 800 / 2 in front order, 800 + 400 / 2 behind
  key[1] = 512;
  f18[1] = {25600, 0, 0};
  d[0] = 2000;
  d[1] = 1000;
  result = dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 64 + 400, "half over half");
  expect_equal(result.key, 721, "half over half, key");
  d[0] = 1000;
  d[1] = 2000;
  result = dve::blend_pixel(1, key, f18, d, dve::FrameSetup{}, kBlack);
  expect_equal(result.fill[0], 64 + 500, "half over half, other order");
  expect_equal(result.key, 721, "half over half, other order, key");
}

void blend_of_an_intersecting_pair() {
  Keys key{};
  Fills f18{};
  Depths d{};
  key[0] = key[1] = 1024;
  f18[0] = opaque(200, 40, -40);
  f18[1] = opaque(800, -200, 200);
  const dve::FrameSetup setup = crossing_pair(0, 1);

  // on the line, each order counts half: (200 + 800) / 2
  d[0] = d[1] = 5000;
  dve::LaneResult result = dve::blend_pixel(3, key, f18, d, setup, kBlack);
  expect_equal(result.fill[0], 64 + 500, "on the line, Y");
  expect_equal(result.fill[1], 512 - 80, "on the line, Cb");
  expect_equal(result.fill[2], 512 + 80, "on the line, Cr");
  expect_equal(result.key, 940, "on the line, key");

  // with the items exchanged the mix is the same
  Fills swapped = f18;
  std::swap(swapped[0], swapped[1]);
  same_result(dve::blend_pixel(3, key, swapped, d, setup, kBlack), result, 3, "on the line, other order");

  // a quarter sample away: front 3/4, back 1/4
  d[0] = 5016;
  result = dve::blend_pixel(3, key, f18, d, setup, kBlack);
  expect_equal(result.fill[0], 64 + 350, "item 0 a quarter sample in front");
  d[0] = 5000;
  d[1] = 5016;
  result = dve::blend_pixel(3, key, f18, d, setup, kBlack);
  expect_equal(result.fill[0], 64 + 650, "item 1 a quarter sample in front");

  // half a sample away: no mix
  d[1] = 5032;
  expect_equal(dve::blend_pixel(3, key, f18, d, setup, kBlack).fill[0], 64 + 800, "half a sample away");

  // a parallel pair at equal depth does not mix
  d[0] = d[1] = 5000;
  expect_equal(dve::blend_pixel(3, key, f18, d, dve::FrameSetup{}, kBlack).fill[0], 64 + 200, "never mixes");

  // half keys on the line: each item weighs 3/4 of its fill
  key[0] = key[1] = 512;
  f18[0] = {12800, 0, 0};
  f18[1] = {25600, 0, 0};
  result = dve::blend_pixel(1, key, f18, d, setup, kBlack);
  expect_equal(result.fill[0], 64 + 450, "half keys on the line");
  expect_equal(result.key, 721, "half keys on the line, key");
}

void placed_shadow_is_not_mixed() {
  // layer 1 and shadow 4 level on a crossing: mixed when the shadow lies there, not when placed
  Keys key{};
  Fills f18{};
  Depths d{};
  key[1] = key[4] = 1024;
  f18[1] = opaque(200, 0, 0);
  f18[4] = opaque(800, 0, 0);
  d[1] = d[4] = 5000;
  const dve::FrameSetup setup = crossing_pair(1, 4);
  std::array<bool, dve::kItems> placed{};
  expect_equal(dve::blend_pixel(1, key, f18, d, setup, kBlack, placed).fill[0], 64 + 500, "shadow on the line");
  placed[4] = true;
  expect_equal(dve::blend_pixel(1, key, f18, d, setup, kBlack, placed).fill[0], 64 + 200, "placed shadow");

  // nor with the item behind it: half layer 1 over shadow 4 over item 6, 200 + 400 placed,
  // and 200 + (800 + 600) / 4 on the line of shadow 4 and item 6
  key[1] = 512;
  f18[1] = {12800, 0, 0};
  key[6] = 1024;
  f18[6] = opaque(600, 0, 0);
  d[6] = 5000;
  const dve::FrameSetup behind = crossing_pair(4, 6);
  expect_equal(dve::blend_pixel(1, key, f18, d, behind, kBlack, placed).fill[0], 64 + 600,
               "placed shadow over the next item");
  placed[4] = false;
  expect_equal(dve::blend_pixel(1, key, f18, d, behind, kBlack, placed).fill[0], 64 + 550,
               "shadow and the next item on their line");
}

void random_blends() {
  uint64_t seed = 42;
  for (int n = 0; n < 100000; ++n) {
    dve::Config cfg;
    std::array<dve::LayerFrame, dve::kLayers> layers;
    for (int i = 0; i < dve::kLayers; ++i) {
      cfg.layer[i].enable = runner::uniform(seed, 0, 7) != 0;
      layers[i].plane.a = static_cast<int32_t>(runner::uniform(seed, -20000, 20000));
      layers[i].plane.b = static_cast<int32_t>(runner::uniform(seed, -20000, 20000));
    }
    dve::FrameSetup setup = reference::frame_setup(cfg, layers);

    int nch = runner::uniform(seed, 0, 1) ? 3 : 1;
    Keys key{};
    Fills f18{};
    Depths d{};
    uint32_t centre = static_cast<uint32_t>(runner::uniform(seed, 100, 1 << 22));
    for (int p = 0; p < dve::kItems; ++p) {
      int choice = static_cast<int>(runner::uniform(seed, 0, 5));
      key[p] = choice == 0 ? 0 : choice == 1 ? 1024 : static_cast<int>(runner::uniform(seed, 1, 1024));
      for (int ch = 0; ch < 3; ++ch) f18[p][ch] = static_cast<int32_t>(runner::uniform(seed, -32768, 61376));
      d[p] = key[p] == 0 ? 0 : centre + static_cast<uint32_t>(runner::uniform(seed, 0, 40));
    }
    std::array<int, 3> bg;
    for (int ch = 0; ch < 3; ++ch) bg[ch] = static_cast<int>(runner::uniform(seed, 4, 1019));

    dve::Placement placement = reference::place_shadows(d, key, setup);
    same_result(dve::blend_pixel(nch, key, f18, placement.d, setup, bg, placement.placed),
                reference::blend(nch, key, f18, placement.d, setup, bg, placement.placed), nch, at("blend, draw", n));
  }
}

[[maybe_unused]] const bool registered[] = {
    runner::add("item key, fill and depth", item_formation),
    runner::add("blend of one opaque item", blend_of_one_opaque_item),
    runner::add("output key of full transparency and full opacity", output_key_extremes),
    runner::add("blend of two items in both orders", blend_of_two_items_both_orders),
    runner::add("blend of an intersecting pair at its line", blend_of_an_intersecting_pair),
    runner::add("blend leaves the pairs of a placed shadow unmixed", placed_shadow_is_not_mixed),
    runner::add("blend against an independent blend", random_blends),
};

}  // namespace
