#include <array>
#include <cstdint>
#include <string>

#include "dve_model.h"

namespace runner {
bool add(const char* name, void (*body)());
bool expect(bool ok, const std::string& what);
bool expect_equal(int64_t got, int64_t want, const std::string& what);
}  // namespace runner

using runner::expect;
using runner::expect_equal;

namespace {

using Depths = std::array<uint32_t, dve::kItems>;
using Keys = std::array<int, dve::kItems>;
using Order = std::array<int, dve::kItems>;

dve::GradEntry entry(uint32_t gm, int ge) {
  dve::GradEntry e;
  e.never = false;
  e.gm = gm;
  e.ge = ge;
  return e;
}

void link(dve::FrameSetup& setup, int p, int q, const dve::GradEntry& e) {
  setup.grad[p][q] = e;
  setup.grad[q][p] = e;
}

dve::FrameSetup all_present() {
  dve::FrameSetup setup;
  setup.present.fill(true);
  return setup;
}

// every item keeps its depth except the placed shadows, which take depth `floor`
void expect_placement(const dve::Placement& got, const Depths& d, std::initializer_list<int> placed, uint32_t floor,
                      const std::string& what) {
  for (int p = 0; p < dve::kItems; ++p) {
    bool moved = false;
    for (int s : placed) moved = moved || s == p;
    std::string at = what + ", item " + std::to_string(p);
    expect_equal(got.placed[p], moved, at + " placed");
    expect_equal(got.d[p], moved ? floor : d[p], at + " depth");
  }
}

void expect_front(const Depths& d, std::initializer_list<int> front, const std::string& what) {
  Order order = dve::depth_sort(d);
  int slot = 0;
  for (int item : front) {
    expect_equal(order[slot], item, what + ", slot " + std::to_string(slot));
    ++slot;
  }
}

// the worked example of the specification: A (item 0) and B (item 1) at +8,192 and -8,192
// cross at 64 w a sample, C (item 2) is flat and clear, its shadow is item 6
dve::FrameSetup example_setup() {
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  for (int layer : {0, 1}) {
    link(setup, layer, 2, entry(65536, 16));
    link(setup, layer, 6, entry(65536, 16));
  }
  return setup;
}

constexpr uint32_t kA = 19584;
constexpr uint32_t kB = kA - 24;

Depths example_depths(uint32_t shadow) { return {kA, kB, 0, 0, 0, 0, shadow, 0}; }

Keys example_keys(int front) { return {front, 1024, 0, 0, 0, 0, 700, 0}; }

void octave_of_a_line() {
  // L(x) is the leading one of x, or of -x - 1 below zero, at most 16, and 0 for 0 and 1
  dve::GradEntry g16 = entry(65536, 16);
  for (int64_t x : {0, 1, -1, -2}) expect_equal(dve::line_octave(x, g16), -16, "L(" + std::to_string(x) + ") is 0");
  expect_equal(dve::line_octave(2, g16), -15, "L(2) is 1");
  expect_equal(dve::line_octave(-3, g16), -15, "L(-3) is 1");
  expect_equal(dve::line_octave(15, g16), -13, "L(15) is 3");
  expect_equal(dve::line_octave(16, g16), -12, "L(16) is 4");
  expect_equal(dve::line_octave(-16, g16), -13, "L(-16) is the leading one of 15");
  expect_equal(dve::line_octave(-17, g16), -12, "L(-17) is the leading one of 16");
  expect_equal(dve::line_octave((1 << 16) - 1, g16), -1, "L(2^16 - 1) is 15");
  expect_equal(dve::line_octave(1 << 16, g16), 0, "L(2^16) is 16");
  expect_equal(dve::line_octave(1 << 17, g16), 0, "L(2^17) is limited to 16");
  expect_equal(dve::line_octave(-(1 << 16), g16), -1, "L(-2^16) is the leading one of 2^16 - 1");
  expect_equal(dve::line_octave(-(1 << 16) - 1, g16), 0, "L(-2^16 - 1) is the leading one of 2^16");
  expect_equal(dve::line_octave(-(1 << 17) - 1, g16), 0, "L(-2^17 - 1) is limited to 16");
  expect_equal(dve::line_octave((1 << 23) - 1, entry(65536, 23)), -7, "L(2^23 - 1) is limited to 16");
  expect_equal(dve::line_octave(-((1 << 23) - 1), entry(65536, 3)), 13, "L(1 - 2^23) is limited to 16");

  // the octaves of the specification's example
  expect_equal(dve::line_octave(24, entry(65536, 17)), -13, "o(A, B)");
  expect_equal(dve::line_octave(20, g16), -12, "o(A, s)");
  expect_equal(dve::line_octave(-4, g16), -15, "o(B, s)");
  expect_equal(dve::line_octave(4, g16), -14, "o(A, s) of the shadow 4 behind A");
}

void worked_example() {
  // the entries as the frame setup forms them
  dve::GradEntry ab = dve::grad_entry(8192, 0, -8192, 0);
  dve::GradEntry as = dve::grad_entry(8192, 0, 0, 0);
  expect(!ab.never && ab.gm == 65536 && ab.ge == 17, "A and B: Gm 65,536, Ge 17");
  expect(!as.never && as.gm == 65536 && as.ge == 16, "A and the flat shadow: Gm 65,536, Ge 16");
  dve::FrameSetup setup = example_setup();
  expect(dve::in_reach(kA, kB, setup.grad[0][1]), "A and B 24 apart are in reach");

  // shadow 20 behind A: the line with A is the farthest, so it goes behind B
  Depths d = example_depths(kA - 20);
  dve::Placement placement = dve::place_shadows(d, example_keys(1024), setup);
  expect_placement(placement, d, {6}, kB, "shadow 20 behind A");
  expect_front(placement.d, {0, 1, 6}, "order A, B, shadow C");

  // shadow 4 behind A: its own line with A is nearer than the pair's and stays mixed
  d = example_depths(kA - 4);
  placement = dve::place_shadows(d, example_keys(1024), setup);
  expect_placement(placement, d, {}, 0, "shadow 4 behind A");
  expect_front(placement.d, {0, 6, 1}, "order A, shadow C, B");
  expect_equal(dve::aa_share(kA, kA - 4, 1024, 700, setup.grad[0][6]), 12, "line with A at t = 4");

  // a key of A below 768 keeps the shadow between the layers in both cases
  for (uint32_t behind : {20u, 4u}) {
    d = example_depths(kA - behind);
    placement = dve::place_shadows(d, example_keys(767), setup);
    std::string what = "key 767, shadow " + std::to_string(behind) + " behind A";
    expect_placement(placement, d, {}, 0, what);
    expect_front(placement.d, {0, 6, 1}, what);
  }
}

void front_key_767_and_768() {
  dve::FrameSetup setup = example_setup();
  Depths d = example_depths(kA - 20);

  expect_placement(dve::place_shadows(d, example_keys(768), setup), d, {6}, kB, "front key 768");
  expect_placement(dve::place_shadows(d, example_keys(767), setup), d, {}, 0, "front key 767");
  expect_placement(dve::place_shadows(d, example_keys(513), setup), d, {}, 0, "front key 513 (code 512)");

  // only the front layer's key counts
  Keys keys = {768, 1, 0, 0, 0, 0, 1, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "rear key 1, shadow key 1");
  keys = {768, 767, 0, 0, 0, 0, 1024, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "rear key 767");

  // with B in front the front layer is B, although A has the lower index
  Depths mirrored = {kB, kA, 0, 0, 0, 0, kA - 20, 0};
  keys = {1, 768, 0, 0, 0, 0, 700, 0};
  expect_placement(dve::place_shadows(mirrored, keys, setup), mirrored, {6}, kB, "B in front with key 768, A key 1");
  keys = {1024, 767, 0, 0, 0, 0, 700, 0};
  expect_placement(dve::place_shadows(mirrored, keys, setup), mirrored, {}, 0, "B in front with key 767, A key 1024");
}

void octave_comparisons() {
  // the pair's octave decides: o(A, B) = -13 with B 24 behind A, and o(r, s) kept low by
  // Ge 19. At 8 behind A o(f, s) = L(8) - 16 = -13, at 7 behind it is -14
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  link(setup, 0, 6, entry(65536, 16));
  link(setup, 1, 6, entry(65536, 19));
  Keys keys = example_keys(1024);
  Depths d = example_depths(kA - 8);
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "o(A, B) -13 against o(f, s) -13");
  d = example_depths(kA - 7);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "o(A, B) -13 against o(f, s) -14");

  // the rear line decides: Ge 14 for (B, s). At 16 behind A o(f, s) = -12 and o(r, s) =
  // L(-8) - 14 = -12; at 15 behind A o(f, s) = -13 and o(r, s) = L(-9) - 14 = -11
  link(setup, 1, 6, entry(65536, 14));
  d = example_depths(kA - 16);
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "o(r, s) -12 against o(f, s) -12");
  d = example_depths(kA - 15);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "o(r, s) -11 against o(f, s) -13");

  // front layer B (item 1), so the differences of A come out negative: d_A - d_B = -16 gives
  // o(A, B) = L(15) - 17 = -14, o(f, s) = L(8) - 16 = -13 and o(r, s) = L(-8) - 15 = -13,
  // all within o(f, s)
  dve::FrameSetup negative = all_present();
  link(negative, 0, 1, entry(65536, 17));
  link(negative, 1, 6, entry(65536, 16));
  link(negative, 0, 6, entry(65536, 15));
  d = {1000, 1016, 0, 0, 0, 0, 1008, 0};
  keys = {1024, 1024, 0, 0, 0, 0, 700, 0};
  expect_placement(dve::place_shadows(d, keys, negative), d, {6}, 1000, "front B, o(r, s) of a negative difference");

  // the same with the shadow 4 behind B and Ge 17 for (A, s): o(f, s) = L(4) - 16 = -14,
  // o(r, s) = L(-12) - 17 = -14 and o(A, B) = L(-16) - 17 = -14
  link(negative, 0, 6, entry(65536, 17));
  d = {1000, 1016, 0, 0, 0, 0, 1012, 0};
  expect_placement(dve::place_shadows(d, keys, negative), d, {6}, 1000, "front B, o(A, B) of a negative difference");
  d = {1000, 1016, 0, 0, 0, 0, 1013, 0};
  expect_placement(dve::place_shadows(d, keys, negative), d, {}, 0, "front B, o(f, s) = L(3) - 16 = -15");
}

void never_entries() {
  // own shadow of the front layer: (f, s) is never, so it is placed whatever the other line
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  link(setup, 1, 4, entry(65536, 10));
  Depths d = {19584, 19568, 0, 0, 19576, 0, 0, 0};
  Keys keys = {1024, 1024, 0, 0, 900, 0, 0, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19568, "own shadow of the front layer");
  keys[0] = 767;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "own shadow under a front key of 767");

  // (f, s) never decides before (r, s), which no setup makes never as well
  keys[0] = 1024;
  setup.grad[1][4] = setup.grad[4][1] = dve::GradEntry{};
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19568, "(f, s) and (r, s) never");

  // flat shadow of A (1,000,000, bias 100, clear) and flat backdrop D (999,000) with white B
  // at 4,000 w a sample: Gm = floor(2^36 / 1,024,000) and Ge 23, so B and D are in reach
  // below 2,048 apart. (D, s) is never, so the shadow stays between B and D
  dve::GradEntry steep = entry(67108, 23);
  expect(dve::grad_entry(1024000, 0, 0, 0).gm == steep.gm && dve::grad_entry(1024000, 0, 0, 0).ge == 23,
         "4,000 w a sample: Gm 67,108, Ge 23");
  dve::FrameSetup cross = all_present();
  link(cross, 0, 1, steep);
  link(cross, 1, 2, steep);
  link(cross, 1, 4, steep);
  keys = {0, 1024, 1024, 0, 1024, 0, 0, 0};
  for (uint32_t apart : {900u, 1400u, 2047u}) {
    d = {0, 999000 + apart, 999000, 0, 999900, 0, 0, 0};
    std::string what = "B " + std::to_string(apart) + " in front of D";
    expect(dve::in_reach(d[1], d[2], steep), what + " in reach");
    dve::Placement placement = dve::place_shadows(d, keys, cross);
    expect_placement(placement, d, {}, 0, what);
    expect_front(placement.d, {1, 4, 2}, what);
  }
  d = {0, 999000 + 2048, 999000, 0, 999900, 0, 0, 0};
  expect(!dve::in_reach(d[1], d[2], steep), "B 2,048 in front of D out of reach");
  expect_placement(dve::place_shadows(d, keys, cross), d, {}, 0, "B 2,048 in front of D");

  // with a table that gives (D, s) an octave the never entry alone decides: B 1,400 in
  // front has o(B, D) = L(1,400) - 23 = -13, o(B, s) = L(500) - 21 = -13 and o(D, s) =
  // L(-900) - 23 = -14
  link(cross, 1, 4, entry(65536, 21));
  d = {0, 999000 + 1400, 999000, 0, 999900, 0, 0, 0};
  expect_placement(dve::place_shadows(d, keys, cross), d, {}, 0, "(D, s) never, B 1,400 in front");
  link(cross, 2, 4, steep);
  expect_placement(dve::place_shadows(d, keys, cross), d, {4}, 999000, "(D, s) not never, B 1,400 in front");
}

void ties() {
  dve::FrameSetup setup = example_setup();
  Keys keys = example_keys(1024);

  // level with the front layer the shadow splits the pair, with its own line at the pixel
  Depths d = example_depths(kA);
  dve::Placement placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {}, 0, "shadow level with A");
  expect_front(placement.d, {0, 6, 1}, "order A, shadow level with A, B");

  // level with the rear layer it splits nothing
  d = example_depths(kB);
  placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {}, 0, "shadow level with B");
  expect_front(placement.d, {0, 1, 6}, "order A, B, shadow level with B");

  // 8 behind A all three octaves are -13, and at most takes equality
  d = example_depths(kA - 8);
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "three octaves equal");

  // layers on their line split no shadow
  for (uint32_t shadow : {kA, kA - 1}) {
    d = {kA, kA, 0, 0, 0, 0, shadow, 0};
    expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0,
                     "layers level, shadow " + std::to_string(kA - shadow) + " behind");
  }

  // 32 apart the pair is out of reach and nothing changes
  d = {kA, kA - 32, 0, 0, 0, 0, kA - 20, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "pair 32 apart");
}

void split_of_two_pairs() {
  // pairs (0, 1) and (2, 3) in reach, F = 990. Shadow 4 splits (2, 3) alone, with (2, 4)
  // never. Shadow 5 splits (0, 1) with (1, 5) never, and (2, 3) with o(2, 3) = L(17) - 17 =
  // -13, o(2, 5) = L(12) - 16 = -13 and o(3, 5) = L(-5) - 16 = -14. Shadow 6 splits (0, 1)
  // with o(0, 1) = L(20) - 17 = -13, o(0, 6) = L(13) - 16 = -13 and o(1, 6) = L(-7) - 16 =
  // -14, and (2, 3) with o(2, 6) = L(15) - 16 = -13 and o(3, 6) = L(-2) - 16 = -16
  dve::FrameSetup setup = all_present();
  dve::GradEntry ramp = entry(65536, 17);
  dve::GradEntry side = entry(65536, 16);
  link(setup, 0, 1, ramp);
  link(setup, 2, 3, ramp);
  link(setup, 3, 4, side);
  link(setup, 0, 5, side);
  link(setup, 2, 5, side);
  link(setup, 3, 5, side);
  for (int layer = 0; layer < dve::kLayers; ++layer) link(setup, layer, 6, side);
  Depths d = {1010, 990, 1012, 995, 1011, 1000, 997, 0};

  Keys keys = {1024, 1024, 1024, 1024, 600, 600, 600, 0};
  dve::Placement placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {4, 5, 6}, 990, "both front keys full");
  Order order = dve::depth_sort(placement.d);
  expect(order == Order{2, 0, 3, 1, 4, 5, 6, 7}, "order 2, 0, 3, 1 and the placed shadows");

  keys[2] = 767;
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, 990, "front key 767 on (2, 3)");
  keys[0] = 767;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "both front keys 767");
  keys[2] = 1024;
  expect_placement(dve::place_shadows(d, keys, setup), d, {4, 5, 6}, 990, "front key 767 on (0, 1)");
}

[[maybe_unused]] const bool registered[] = {
    runner::add("placement rule: octave of a line", octave_of_a_line),
    runner::add("placement rule: worked example of the specification", worked_example),
    runner::add("placement rule: front key 767 and 768", front_key_767_and_768),
    runner::add("placement rule: octaves on either side of the comparison", octave_comparisons),
    runner::add("placement rule: never entries on (f, s) and (r, s)", never_entries),
    runner::add("placement rule: ties of depth and octave", ties),
    runner::add("placement rule: one shadow splitting two pairs", split_of_two_pairs),
};

}  // namespace
