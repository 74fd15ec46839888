#include "dve_model.h"

#include <algorithm>

namespace dve {

namespace {

constexpr int kOffset[3] = {64, 512, 512};

int64_t shift_right(int64_t v, int n) { return v >> n; }

int32_t fill18(int64_t f) { return static_cast<int32_t>(shift_right(f + 8, 4)); }

}  // namespace

// keys

int key_expand(int k) { return k + (k >> 9); }

int ring_expand(int q) { return (q << 1) | (q >> 8); }

int key_gain(int k, int clip, int gain) {
  int64_t v = shift_right(static_cast<int64_t>(k - clip) * gain + 128, 8);
  return static_cast<int>(std::clamp<int64_t>(v, 0, 1023));
}

int border_key(int max9) { return ring_expand(max9); }

int shadow_key(uint64_t box_sum, uint32_t m) {
  uint64_t bt = box_sum >> 3;
  uint64_t ks = (bt * m + (1u << 20)) >> 21;
  return static_cast<int>(std::min<uint64_t>(ks, 1023));
}

uint32_t shadow_scale(int density, int softness) {
  static constexpr uint64_t kQ[5] = {6830750, 2276917, 1366150, 975821, 758972};
  int s = std::clamp(softness, 0, 4);
  return static_cast<uint32_t>((static_cast<uint64_t>(density) * kQ[s] + (1u << 15)) >> 16);
}

// planes

int32_t sign_extend24(int32_t v) {
  uint32_t u = static_cast<uint32_t>(v) & 0xFFFFFFu;
  return static_cast<int32_t>(u ^ 0x800000u) - 0x800000;
}

uint32_t plane_w32(const Plane& p, int x, int y) {
  uint32_t a = static_cast<uint32_t>(sign_extend24(p.a));
  uint32_t b = static_cast<uint32_t>(sign_extend24(p.b));
  return a * static_cast<uint32_t>(x) + b * static_cast<uint32_t>(y) + static_cast<uint32_t>(p.c);
}

uint32_t item_depth(int key, uint32_t w32) {
  if (key == 0) return 0;
  int32_t w = static_cast<int32_t>(w32) >> 8;
  return static_cast<uint32_t>(std::clamp<int32_t>(w, 1, (1 << 23) - 1));
}

// items

Item layer_item(int nch, int kg, int kb, const std::array<int, 3>& video,
                const std::array<int, 3>& border, uint32_t w32) {
  Item item;
  int ek = key_expand(kg);
  item.key = std::max(ek, key_expand(kb));
  for (int ch = 0; ch < nch; ++ch) {
    int64_t f = static_cast<int64_t>(ek) * (video[ch] - kOffset[ch]) +
                static_cast<int64_t>(item.key - ek) * (border[ch] - kOffset[ch]);
    item.f18[ch] = fill18(f);
  }
  item.d = item_depth(item.key, w32);
  return item;
}

Item shadow_item(int nch, int ks, const std::array<int, 3>& colour, uint32_t w32) {
  Item item;
  item.key = key_expand(ks);
  for (int ch = 0; ch < nch; ++ch)
    item.f18[ch] = fill18(static_cast<int64_t>(item.key) * (colour[ch] - kOffset[ch]));
  item.d = item_depth(item.key, w32);
  return item;
}

// gradient table entry

uint32_t isqrt64(uint64_t v) {
  uint64_t root = 0;
  uint64_t bit = 1ull << 62;
  while (bit > v) bit >>= 2;
  while (bit != 0) {
    if (v >= root + bit) {
      v -= root + bit;
      root = (root >> 1) + bit;
    } else {
      root >>= 1;
    }
    bit >>= 2;
  }
  return static_cast<uint32_t>(root);
}

GradEntry grad_entry(int32_t ap, int32_t bp, int32_t aq, int32_t bq) {
  int64_t da = static_cast<int64_t>(sign_extend24(ap)) - sign_extend24(aq);
  int64_t db = static_cast<int64_t>(sign_extend24(bp)) - sign_extend24(bq);
  uint64_t g2 = static_cast<uint64_t>(da * da) + static_cast<uint64_t>(db * db);
  uint32_t g = isqrt64(g2);

  GradEntry entry;
  if (g == 0) return entry;

  // g is below 2^25, so ge never passes 28 and the shift stays inside 64 bits
  for (int ge = 0; ge <= 50; ++ge) {
    uint64_t gm = (1ull << (13 + ge)) / g;
    if (gm >= (1u << 16)) {
      entry.never = false;
      entry.gm = static_cast<uint32_t>(gm);
      entry.ge = ge;
      break;
    }
  }
  return entry;
}

// shadow placement

bool in_reach(uint32_t d_p, uint32_t d_q, const GradEntry& g) {
  if (g.never || d_p == 0 || d_q == 0) return false;
  uint64_t difference = d_p > d_q ? d_p - d_q : d_q - d_p;
  // the difference is below 2^23, so a ge of 35 or more takes every pair
  return g.ge >= 35 || (difference << 12) < (1ull << g.ge);
}

int share_class(uint32_t magnitude, const GradEntry& g) {
  if (g.never || (uint64_t{magnitude} << 12) >= (1ull << g.ge)) return 0;
  // bits ge - 13 to ge - 15 of the low 16 bits
  int w = static_cast<int>(((uint64_t{magnitude & 0xFFFFu} << 15) >> g.ge) & 7);
  int u = w * (2 + static_cast<int>((g.gm >> 15) & 1));
  return (16 - std::min(16, u)) >> 2;
}

Placement place_shadows(const std::array<uint32_t, kItems>& d, const std::array<int, kItems>& key,
                        const FrameSetup& setup) {
  Placement out;
  out.d = d;

  std::array<std::array<bool, kLayers>, kLayers> reach{};
  std::array<bool, kLayers> layer_in_reach{};
  for (int i = 0; i < kLayers; ++i)
    for (int j = i + 1; j < kLayers; ++j) {
      reach[i][j] = reach[j][i] = in_reach(d[i], d[j], setup.grad[i][j]);
      layer_in_reach[i] = layer_in_reach[i] || reach[i][j];
      layer_in_reach[j] = layer_in_reach[j] || reach[i][j];
    }

  uint32_t floor = 0;
  bool any = false;
  for (int i = 0; i < kLayers; ++i) {
    if (!layer_in_reach[i]) continue;
    floor = any ? std::min(floor, d[i]) : d[i];
    any = true;
  }
  if (!any) return out;

  for (int s = kLayers; s < kItems; ++s) {
    // front and rear layer by the sort key {d, 7 - index}
    int f = -1;
    int r = -1;
    auto sort_key = [&](int i) { return (uint64_t{d[i]} << 3) | static_cast<uint64_t>(7 - i); };
    for (int i = 0; i < kLayers; ++i) {
      if (d[i] >= d[s]) {
        if (f < 0 || sort_key(i) < sort_key(f)) f = i;
      } else if (r < 0 || sort_key(i) > sort_key(r)) {
        r = i;
      }
    }
    if (f < 0 || r < 0 || !reach[f][r]) continue;

    int qf = key[f] >> 7;
    int qr = key[r] >> 7;
    int qs = key[s] >> 7;
    int af = (1024 - key[f]) >> 7;
    int pair = share_class(d[f] - d[r], setup.grad[f][r]);
    int edge = share_class(d[f] - d[s], setup.grad[f][s]);
    if (qr * qf * pair <= qs * (8 * af + qf * edge)) continue;
    out.d[s] = floor;
    out.placed[s] = true;
  }
  return out;
}

// sort

std::array<int, kItems> depth_sort(const std::array<uint32_t, kItems>& d) {
  static constexpr int kNetwork[19][2] = {
      {0, 1}, {2, 3}, {4, 5}, {6, 7},
      {0, 2}, {1, 3}, {4, 6}, {5, 7},
      {1, 2}, {5, 6},
      {0, 4}, {1, 5}, {2, 6}, {3, 7},
      {2, 4}, {3, 5},
      {1, 2}, {3, 4}, {5, 6}};

  std::array<int, kItems> slot;
  std::array<uint64_t, kItems> key;
  for (int i = 0; i < kItems; ++i) {
    slot[i] = i;
    key[i] = (static_cast<uint64_t>(d[i]) << 3) | static_cast<uint64_t>(7 - i);
  }

  for (const auto& ce : kNetwork) {
    int a = ce[0];
    int b = ce[1];
    if (key[a] < key[b]) {
      std::swap(key[a], key[b]);
      std::swap(slot[a], slot[b]);
    }
  }
  return slot;
}

// antialiasing

int aa_share(uint32_t d_front, uint32_t d_back, int k_front, int k_back, const GradEntry& g) {
  if (g.never || k_front == 0 || k_back == 0) return 0;
  int64_t dd = std::clamp<int64_t>(static_cast<int64_t>(d_front) - d_back, 0, (1 << 17) - 1);
  uint64_t t = (static_cast<uint64_t>(dd) * g.gm) >> g.ge;
  return 16 - static_cast<int>(std::min<uint64_t>(16, t));
}

// blend

LaneResult blend_pixel(int nch, const std::array<int, kItems>& key,
                       const std::array<std::array<int32_t, 3>, kItems>& f18,
                       const std::array<uint32_t, kItems>& d, const FrameSetup& setup,
                       const std::array<int, 3>& bg, const std::array<bool, kItems>& placed) {
  std::array<int, kItems> order = depth_sort(d);

  std::array<int64_t, kItems> k;
  for (int j = 0; j < kItems; ++j) k[j] = key[order[j]];

  std::array<int64_t, kItems> e{};
  for (int j = 0; j + 1 < kItems; ++j) {
    int p = order[j];
    int q = order[j + 1];
    if (placed[p] || placed[q]) continue;
    e[j] = aa_share(d[p], d[q], key[p], key[q], setup.grad[p][q]);
  }

  std::array<int64_t, kItems + 1> t;
  t[0] = 65536;
  for (int j = 0; j < kItems; ++j) t[j + 1] = (t[j] * (1024 - k[j]) + 512) >> 10;

  std::array<int64_t, kItems> weight;
  int64_t z_prev = 0;
  for (int j = 0; j < kItems; ++j) {
    int64_t v = 0;
    if (j + 1 < kItems) v = (t[j] * (e[j] * k[j + 1]) + (1 << 14)) >> 15;
    int64_t z = (e[j] * (t[j] - t[j + 1]) + 16) >> 5;
    weight[j] = std::clamp<int64_t>(t[j] - v + z_prev, 0, 65536);
    z_prev = z;
  }

  LaneResult result;
  for (int ch = 0; ch < nch; ++ch) {
    int64_t sum = t[kItems] * (static_cast<int64_t>(bg[ch] - kOffset[ch]) * 64);
    for (int j = 0; j < kItems; ++j) sum += weight[j] * f18[order[j]][ch];
    result.fill[ch] =
        static_cast<int>(std::clamp<int64_t>(kOffset[ch] + shift_right(sum + (1 << 21), 22), 4, 1019));
  }

  int64_t key_out = 65536 - t[kItems];
  result.key = static_cast<int>(64 + ((876 * key_out + 32768) >> 16));
  return result;
}

}  // namespace dve
