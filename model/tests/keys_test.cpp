#include <algorithm>
#include <cstdint>
#include <cstdlib>
#include <string>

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

constexpr int kHeight[5] = {1, 3, 5, 7, 9};
constexpr int kNormal[5] = {315, 105, 63, 45, 35};
constexpr int64_t kQ[5] = {6830750, 2276917, 1366150, 975821, 758972};

std::string at(const char* what, int64_t a) { return std::string(what) + "(" + std::to_string(a) + ")"; }

std::string at(const char* what, int64_t a, int64_t b, int64_t c = -1) {
  std::string text = std::string(what) + "(" + std::to_string(a) + ", " + std::to_string(b);
  if (c >= 0) text += ", " + std::to_string(c);
  return text + ")";
}

int64_t floor_div(int64_t n, int64_t d) { return n >= 0 ? n / d : -((-n + d - 1) / d); }

int expected_gain(int k, int clip, int gain) {
  int64_t v = floor_div(static_cast<int64_t>(k - clip) * gain + 128, 256);
  return static_cast<int>(std::clamp<int64_t>(v, 0, 1023));
}

int64_t expected_scale(int density, int softness) { return (density * kQ[softness] + (1 << 15)) >> 16; }

int64_t expected_shadow(int64_t box_sum, int64_t m) {
  return std::min<int64_t>(1023, ((box_sum >> 3) * m + (1 << 20)) >> 21);
}

// keys

void key_expansion_endpoints() {
  expect_equal(dve::key_expand(0), 0, "e(0)");
  expect_equal(dve::key_expand(1), 1, "e(1)");
  expect_equal(dve::key_expand(511), 511, "e(511)");
  expect_equal(dve::key_expand(512), 513, "e(512)");
  expect_equal(dve::key_expand(1022), 1023, "e(1022)");
  expect_equal(dve::key_expand(1023), 1024, "e(1023)");

  for (int k = 1; k < 1024; ++k) {
    expect(dve::key_expand(k) > dve::key_expand(k - 1), at("e strictly increasing at", k));
    expect_equal(dve::key_expand(k), k + (k >= 512 ? 1 : 0), at("e", k));
  }
}

void ring_key_expansion() {
  expect_equal(dve::ring_expand(0), 0, "ring(0)");
  expect_equal(dve::ring_expand(1), 2, "ring(1)");
  expect_equal(dve::ring_expand(255), 510, "ring(255)");
  expect_equal(dve::ring_expand(256), 513, "ring(256)");
  expect_equal(dve::ring_expand(511), 1023, "ring(511)");
  expect_equal(dve::key_expand(dve::ring_expand(511)), 1024, "e(ring(511))");

  // the top nine bits give back q, the low bit copies its msb
  for (int q = 0; q < 512; ++q) {
    int code = dve::ring_expand(q);
    expect_equal(code >> 1, q, at("ring msbs", q));
    expect_equal(code & 1, q >> 8, at("ring lsb", q));
    expect_equal(dve::border_key(q), code, at("border key", q));
  }
}

void key_gain_clamps_and_rounding() {
  expect_equal(dve::key_gain(1023, 0, 256), 1023, "unity gain, opaque");
  expect_equal(dve::key_gain(0, 0, 256), 0, "unity gain, clear");
  expect_equal(dve::key_gain(417, 0, 256), 417, "unity gain passes the code");
  expect_equal(dve::key_gain(100, 200, 256), 0, "below the clip");
  expect_equal(dve::key_gain(0, 1023, 4095), 0, "largest clip, largest gain, clear key");
  expect_equal(dve::key_gain(1023, 0, 4095), 1023, "largest gain clamps");
  expect_equal(dve::key_gain(600, 100, 512), 1000, "gain of two");
  expect_equal(dve::key_gain(700, 100, 512), 1023, "gain of two clamps");
  expect_equal(dve::key_gain(512, 256, 512), 512, "clip then gain");
  expect_equal(dve::key_gain(1023, 0, 0), 0, "zero gain");

  // half a code rounds up
  expect_equal(dve::key_gain(1, 0, 128), 1, "0.5 rounds up");
  expect_equal(dve::key_gain(3, 0, 128), 2, "1.5 rounds up");
  expect_equal(dve::key_gain(1, 0, 127), 0, "just below 0.5");
  expect_equal(dve::key_gain(5, 0, 77), 2, "5 * 77 / 256 = 1.50");
  expect_equal(dve::key_gain(10, 0, 38), 1, "10 * 38 / 256 = 1.48");

  const int gains[] = {0, 1, 128, 255, 256, 257, 300, 1000, 2048, 4095};
  const int clips[] = {0, 1, 64, 511, 512, 1000, 1023};
  for (int gain : gains)
    for (int clip : clips)
      for (int k = 0; k < 1024; ++k)
        expect_equal(dve::key_gain(k, clip, gain), expected_gain(k, clip, gain), at("kg", k, clip, gain));

  uint64_t seed = 11;
  for (int n = 0; n < 200000; ++n) {
    int k = static_cast<int>(runner::uniform(seed, 0, 1023));
    int clip = static_cast<int>(runner::uniform(seed, 0, 1023));
    int gain = static_cast<int>(runner::uniform(seed, 0, 4095));
    expect_equal(dve::key_gain(k, clip, gain), expected_gain(k, clip, gain), at("kg", k, clip, gain));
  }
}

// shadow scale and key

void shadow_scale_table() {
  // Q(h) = round(2^40 / (160965 h)), in integers
  for (int s = 0; s < 5; ++s) {
    int64_t denominator = 160965LL * kHeight[s];
    int64_t q = ((1LL << 41) / denominator + 1) / 2;
    expect_equal(kQ[s], q, at("Q from its formula, h", kHeight[s]));
    expect_equal(kNormal[s] * kHeight[s], 315, at("R(h) * h, h", kHeight[s]));
  }

  expect_equal(dve::shadow_scale(512, 0), 53365, "M(512, h 1)");
  expect_equal(dve::shadow_scale(1023, 0), 106626, "M(1023, h 1)");
  expect_equal(dve::shadow_scale(1023, 4), 11847, "M(1023, h 9)");
  expect_equal(dve::shadow_scale(0, 2), 0, "M(0, h 5)");

  for (int s = 0; s < 5; ++s)
    for (int density = 0; density < 1024; ++density)
      expect_equal(dve::shadow_scale(density, s), expected_scale(density, s), at("M", density, s));
}

void shadow_key_from_box_sum() {
  // solid 511 over one sample: Bx 160965, Bt 20120, M 106626
  expect_equal(dve::shadow_key(160965, 106626), 1023, "solid key, density 1023");
  expect_equal(dve::shadow_key(160965, 53365), 512, "solid key, density 512");
  expect_equal(dve::shadow_key(0, 106626), 0, "empty box");
  expect_equal(dve::shadow_key(7, 106626), 0, "Bt drops three bits");
  expect_equal(dve::shadow_key(9 * 160965, 200000), 1023, "limited to 1023");

  // rounding at half a code: Bt * M = 2^20 gives 1 and one less gives 0
  expect_equal(dve::shadow_key(8, 1 << 20), 1, "Bt * M = 2^20");
  expect_equal(dve::shadow_key(8, (1 << 20) - 1), 0, "Bt * M = 2^20 - 1");

  uint64_t seed = 12;
  for (int n = 0; n < 200000; ++n) {
    int s = static_cast<int>(runner::uniform(seed, 0, 4));
    int64_t box = runner::uniform(seed, 0, 160965LL * kHeight[s]);
    int64_t m = expected_scale(static_cast<int>(runner::uniform(seed, 0, 1023)), s);
    expect_equal(dve::shadow_key(static_cast<uint64_t>(box), static_cast<uint32_t>(m)),
                 expected_shadow(box, m), at("ks", box, m));
  }
}

void solid_key_gives_density() {
  for (int s = 0; s < 5; ++s) {
    int h = kHeight[s];
    int64_t column = 511LL * h * kNormal[s];
    int64_t box = column * h;
    for (int density = 0; density < 1024; ++density) {
      int ks = dve::shadow_key(static_cast<uint64_t>(box), dve::shadow_scale(density, s));
      expect(std::abs(ks - density) <= 1, at("solid 511, ks within one of density", density, h, ks));
    }
  }
}

void column_normalization_is_exact() {
  // every column height scales a full column to 511 * 315, the largest N
  for (int s = 0; s < 5; ++s) {
    int h = kHeight[s];
    for (int q = 0; q < 512; ++q) {
      int64_t column = static_cast<int64_t>(q) * h;
      expect_equal(column * kNormal[s], 315LL * q, at("N of a uniform column", q, h));
    }
    expect(511LL * h < (1 << 13), at("S fits 13 bits, h", h));
  }
  expect_equal(511LL * 9 * 35, 160965, "largest N");
  expect(160965 < (1 << 18), "N fits 18 bits");
  expect((9LL * 160965 >> 3) < (1 << 18), "Bt fits 18 bits");
}

[[maybe_unused]] const bool registered[] = {
    runner::add("key expansion endpoints", key_expansion_endpoints),
    runner::add("ring key expansion and border key", ring_key_expansion),
    runner::add("key gain clamps and rounding", key_gain_clamps_and_rounding),
    runner::add("shadow scale M and the Q(h) table", shadow_scale_table),
    runner::add("shadow key from the box sum", shadow_key_from_box_sum),
    runner::add("solid key of 511 gives density", solid_key_gives_density),
    runner::add("column normalization exactness", column_normalization_is_exact),
};

}  // namespace
