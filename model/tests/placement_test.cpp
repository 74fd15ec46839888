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

void expect_order(const Depths& d, const Order& want, const std::string& what) {
  Order order = dve::depth_sort(d);
  for (int slot = 0; slot < dve::kItems; ++slot)
    expect_equal(order[slot], want[slot], what + ", slot " + std::to_string(slot));
}

// one pair A (item 0) in front of B (item 1), and the shadow of the clear layer 2 (item 6)
constexpr uint32_t kFront = 20000;

struct PairCase {
  const char* what;
  uint32_t rear;
  uint32_t shadow;
  int front_key;
  int rear_key;
  int shadow_key;
  bool placed;
};

dve::FrameSetup pair_setup(const dve::GradEntry& pair, const dve::GradEntry& side) {
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, pair);
  link(setup, 0, 6, side);
  link(setup, 1, 6, side);
  return setup;
}

// a placed shadow takes the depth of B, the rearmost layer in reach
void check_pair_cases(const dve::FrameSetup& setup, std::initializer_list<PairCase> cases) {
  for (const PairCase& c : cases) {
    Depths d = {kFront, c.rear, 0, 0, 0, 0, c.shadow, 0};
    Keys keys = {c.front_key, c.rear_key, 0, 0, 0, 0, c.shadow_key, 0};
    dve::Placement placement = dve::place_shadows(d, keys, setup);
    if (c.placed)
      expect_placement(placement, d, {6}, c.rear, c.what);
    else
      expect_placement(placement, d, {}, 0, c.what);
  }
}

void share_class_of_a_line() {
  struct Row {
    uint32_t x;
    uint32_t gm;
    int ge;
    int want;
  };

  // Ge 16: w = floor(x / 2) below x = 16, and u = 2w or 3w
  // Ge 20: w is bits 7 to 5, so the bits below them play no part
  // Ge 12 to 14: positions below 0 read as zero, so w = floor(x * 2^15 / 2^Ge) still
  // Ge 28: w is bits 15 to 13; Ge 29: bit 16 reads as zero, although the frame setup never
  // gives Ge above 28
  const Row rows[] = {
      {0, 65536, 16, 4},      {1, 65536, 16, 4},      {2, 65536, 16, 3},      {5, 65536, 16, 3},
      {6, 65536, 16, 2},      {9, 65536, 16, 2},      {10, 65536, 16, 1},     {13, 65536, 16, 1},
      {14, 65536, 16, 0},     {15, 65536, 16, 0},     {16, 65536, 16, 0},     {17, 65536, 16, 0},
      {20, 65536, 16, 0},     {0, 98304, 16, 4},      {1, 98304, 16, 4},      {2, 98304, 16, 3},
      {3, 98304, 16, 3},      {4, 98304, 16, 2},      {5, 98304, 16, 2},      {6, 98304, 16, 1},
      {9, 98304, 16, 1},      {10, 98304, 16, 0},     {13, 98304, 16, 0},     {15, 98304, 16, 0},
      {4, 98303, 16, 3},      {6, 98303, 16, 2},      {10, 98303, 16, 1},     {4, 131071, 16, 2},
      {10, 131071, 16, 0},    {31, 65536, 20, 4},     {32, 65536, 20, 3},     {95, 65536, 20, 3},
      {96, 65536, 20, 2},     {223, 65536, 20, 1},    {224, 65536, 20, 0},    {255, 65536, 20, 0},
      {256, 65536, 20, 0},    {1, 65536, 14, 3},      {2, 65536, 14, 2},      {3, 65536, 14, 1},
      {4, 65536, 14, 0},      {1, 65536, 13, 2},      {1, 98304, 13, 1},      {2, 65536, 13, 0},
      {0, 65536, 12, 4},      {1, 65536, 12, 0},      {0, 65536, 0, 4},       {1, 65536, 0, 0},
      {8191, 65536, 28, 4},   {8192, 65536, 28, 3},   {65535, 65536, 28, 0},  {65536, 65536, 28, 0},
      {65536, 65536, 29, 4},  {81920, 65536, 29, 3},  {131071, 65536, 29, 2}, {131072, 65536, 29, 0},
  };
  for (const Row& row : rows)
    expect_equal(dve::share_class(row.x, entry(row.gm, row.ge)), row.want,
                 "E of x " + std::to_string(row.x) + ", Gm " + std::to_string(row.gm) + ", Ge " +
                     std::to_string(row.ge));

  // never entries
  dve::GradEntry never = entry(65536, 16);
  never.never = true;
  for (uint32_t x : {0u, 5u}) expect_equal(dve::share_class(x, never), 0, "E of x " + std::to_string(x) + ", never");
  expect_equal(dve::share_class(0, dve::GradEntry{}), 0, "E of x 0, default entry");
}

void pairs_in_reach() {
  dve::GradEntry g17 = entry(65536, 17);
  expect(dve::in_reach(20000, 19969, g17), "31 apart at Ge 17");
  expect(dve::in_reach(19969, 20000, g17), "31 apart at Ge 17, rear first");
  expect(!dve::in_reach(20000, 19968, g17), "32 apart at Ge 17");
  expect(!dve::in_reach(19968, 20000, g17), "32 apart at Ge 17, rear first");
  expect(dve::in_reach(8388607, 8388576, g17), "31 apart at the largest depth");

  expect(dve::in_reach(20000, 20000, entry(65536, 12)), "level at Ge 12");
  expect(!dve::in_reach(20000, 19999, entry(65536, 12)), "1 apart at Ge 12");
  expect(dve::in_reach(20000, 20000, entry(65536, 0)), "level at Ge 0");
  expect(dve::in_reach(100000, 100000 - 65535, entry(65536, 28)), "65,535 apart at Ge 28");
  expect(!dve::in_reach(100000, 100000 - 65536, entry(65536, 28)), "65,536 apart at Ge 28");

  // zero depths and never entries
  expect(!dve::in_reach(0, 0, g17), "both depths zero");
  expect(!dve::in_reach(1, 0, g17), "rear depth zero");
  expect(!dve::in_reach(0, 1, g17), "front depth zero");
  dve::GradEntry never = g17;
  never.never = true;
  expect(!dve::in_reach(20000, 20000, never), "level, never");
  expect(!dve::in_reach(20000, 20000, dve::GradEntry{}), "level, default entry");
}

// the worked example: A (item 0) and B (item 1) at +8,192 and -8,192 cross at 64 w a sample,
// C (item 2) is flat and clear, its shadow is item 6
constexpr uint32_t kA = 19584;
constexpr uint32_t kB = kA - 24;

void worked_example() {
  dve::GradEntry ab = dve::grad_entry(8192, 0, -8192, 0);
  dve::GradEntry as = dve::grad_entry(8192, 0, 0, 0);
  dve::GradEntry bs = dve::grad_entry(-8192, 0, 0, 0);
  expect(!ab.never && ab.gm == 65536 && ab.ge == 17, "A and B: Gm 65,536, Ge 17");
  expect(!as.never && as.gm == 65536 && as.ge == 16, "A and the flat shadow: Gm 65,536, Ge 16");
  expect(!bs.never && bs.gm == 65536 && bs.ge == 16, "B and the flat shadow: Gm 65,536, Ge 16");

  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  for (int layer : {0, 1}) {
    link(setup, layer, 2, entry(65536, 16));
    link(setup, layer, 6, entry(65536, 16));
  }
  expect(dve::in_reach(kA, kB, setup.grad[0][1]), "A and B 24 apart are in reach");
  expect(!dve::in_reach(kA, kA - 32, setup.grad[0][1]), "A and B 32 apart are out of reach");
  expect_equal(dve::share_class(24, setup.grad[0][1]), 1, "E(A, B): w 6, u 12");
  expect_equal(dve::share_class(20, setup.grad[0][6]), 0, "E(A, s) 20 behind A");
  expect_equal(dve::share_class(4, setup.grad[0][6]), 3, "E(A, s) 4 behind A: w 2, u 4");

  // shadow 20 behind A: 64 against 0
  Depths d = {kA, kB, 0, 0, 0, 0, kA - 20, 0};
  Keys keys = {1024, 1024, 0, 0, 0, 0, 1024, 0};
  dve::Placement placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {6}, kB, "shadow 20 behind A");
  expect_order(placement.d, {0, 1, 6, 2, 3, 4, 5, 7}, "order A, B, shadow C");

  // shadow 4 behind A: 64 against 8 * 8 * 3 = 192
  d[6] = kA - 4;
  placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {}, 0, "shadow 4 behind A");
  expect_order(placement.d, {0, 6, 1, 2, 3, 4, 5, 7}, "order A, shadow C, B");
  expect_equal(dve::aa_share(kA, kA - 4, 1024, 1024, setup.grad[0][6]), 12, "line with A at t = 4");

  // key 768 on A, shadow 20 behind: 48 against 128
  d[6] = kA - 20;
  keys[0] = 768;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "key 768 on A, shadow 20 behind A");

  // shadow key below 128, 4 behind: 64 against 0
  d[6] = kA - 4;
  keys[0] = 1024;
  keys[6] = 127;
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, kB, "shadow key 127, shadow 4 behind A");

  // 32 apart the pair is out of reach and nothing changes
  d = {kA, kA - 32, 0, 0, 0, 0, kA - 20, 0};
  keys[6] = 1024;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "A and B 32 apart");
}

// (f, r) at Ge 17 and (f, s) at Ge 15, so w = floor(x / 4) for the pair and w = x for the
// shadow's line. The first case is the tie q_r * q_f * E(f, r) = 5 * 7 * 3 = 105 against
// q_s * (8 * a_f + q_f * E(f, s)) = 7 * (8 + 7 * 1) = 105, from K_f 896, K_r 640, K_s 900,
// x(f, r) = 8 (w 2, u 4) and x(f, s) = 5 (w 5, u 10)
void weight_comparison() {
  dve::FrameSetup setup = pair_setup(entry(65536, 17), entry(65536, 15));
  check_pair_cases(setup, {
      {"tie, 105 against 105", 19992, 19995, 896, 640, 900, false},
      {"q_r 6, 126 against 105", 19992, 19995, 896, 768, 900, true},
      {"q_r 4, 84 against 105", 19992, 19995, 896, 639, 900, false},
      {"q_s 6, 105 against 90", 19992, 19995, 896, 640, 895, true},
      {"q_s 8, 105 against 120", 19992, 19995, 896, 640, 1024, false},
      {"E(f, s) 0 at x 7, 105 against 56", 19992, 19993, 896, 640, 900, true},
      {"E(f, s) 1 at x 6, 105 against 105", 19992, 19994, 896, 640, 900, false},
      {"E(f, s) 2 at x 4, 105 against 154", 19992, 19996, 896, 640, 900, false},
      {"E(f, r) 3 at x 11, 105 against 105", 19989, 19995, 896, 640, 900, false},
      {"E(f, r) 2 at x 12, 70 against 105", 19988, 19995, 896, 640, 900, false},
      {"opaque, E(f, r) 3 against E(f, s) 1", 19992, 19995, 1024, 1024, 1024, true},
      {"opaque, E(f, r) 3 against E(f, s) 2 at x 3", 19992, 19997, 1024, 1024, 1024, true},
      {"opaque, E(f, r) 3 against E(f, s) 3 at x 2", 19992, 19998, 1024, 1024, 1024, false},
      {"q_s 0, E(f, r) 1 at x 27, 64 against 0", 19973, 19995, 1024, 1024, 100, true},
      {"q_s 0, E(f, r) 0 at x 28, 0 against 0", 19972, 19995, 1024, 1024, 100, false},
      {"q_s 0, E(f, r) 0 at x 31, 0 against 0", 19969, 19995, 1024, 1024, 100, false},
      {"q_s 0, pair 32 apart", 19968, 19995, 1024, 1024, 100, false},
  });

  // Ge 19 on the pair: x 8 gives w 0 and E(f, r) 4, 140 against 105
  setup = pair_setup(entry(65536, 19), entry(65536, 15));
  check_pair_cases(setup, {{"E(f, r) 4 at Ge 19, 140 against 105", 19992, 19995, 896, 640, 900, true}});
}

// E(f, r) 1 at x 24 and E(f, s) 1 at x 5, or 0 at x 7
void key_eighths() {
  dve::FrameSetup setup = pair_setup(entry(65536, 17), entry(65536, 15));
  check_pair_cases(setup, {
      {"K_s 128, 1 * 8 * 1 against 1 * 8 * 1", 19976, 19995, 1024, 128, 128, false},
      {"K_s 127, 8 against 0", 19976, 19995, 1024, 128, 127, true},
      {"K_r 127, 0 against 0", 19976, 19995, 1024, 127, 100, false},
      {"K_r 128, 8 against 0", 19976, 19995, 1024, 128, 100, true},
      {"K_f 127, q_f 0 and a_f 7, 0 against 0", 19976, 19995, 127, 1024, 100, false},
      {"K_f 128, q_f 1 and a_f 7, 8 against 0", 19976, 19995, 128, 1024, 100, true},
      {"K_s 1024, 64 against 64", 19976, 19995, 1024, 1024, 1024, false},
      {"K_s 1023, 64 against 56", 19976, 19995, 1024, 1024, 1023, true},
      {"K_r 1023, 56 against 56", 19976, 19995, 1024, 1023, 1023, false},
      {"K_f 1024, 64 against 56", 19976, 19995, 1024, 1024, 1023, true},
      {"K_f 1023, q_f 7 and a_f 0, 56 against 49", 19976, 19995, 1023, 1024, 1023, true},
      {"K_f 897, q_f 7 and a_f 0, 56 against 49", 19976, 19995, 897, 1024, 1023, true},
      {"K_f 896, q_f 7 and a_f 1, 56 against 105", 19976, 19995, 896, 1024, 1023, false},
      {"K_f 896 in the tie, 105 against 105", 19992, 19995, 896, 640, 900, false},
      {"K_f 897 in the tie, 105 against 49", 19992, 19995, 897, 640, 900, true},
      {"K_f 896, q_f 7 and a_f 1, 56 against 6 * 8", 19976, 19993, 896, 1024, 800, true},
      {"K_f 895, q_f 6 and a_f 1, 48 against 6 * 8", 19976, 19993, 895, 1024, 800, false},
      {"K_f 768, q_f 6 and a_f 2, 48 against 4 * 16", 19976, 19993, 768, 1024, 512, false},
      {"K_f 769, q_f 6 and a_f 1, 48 against 4 * 8", 19976, 19993, 769, 1024, 512, true},
  });
}

void front_key_767_and_768() {
  // E(f, r) 1 and E(f, s) 1, q_r 8 and q_s 2, a_f 2 for both keys
  dve::FrameSetup setup = pair_setup(entry(65536, 17), entry(65536, 15));
  check_pair_cases(setup, {
      {"front key 768, 8 * 6 * 1 = 48 against 2 * (16 + 6) = 44", 19976, 19995, 768, 1024, 256, true},
      {"front key 767, 8 * 5 * 1 = 40 against 2 * (16 + 5) = 42", 19976, 19995, 767, 1024, 256, false},
  });
}

void distance_class_in_placement() {
  // Gm[15] of the pair entry: x 24 gives w 6, so u 12 and E 1, or u 18 and E 0
  check_pair_cases(pair_setup(entry(98303, 17), entry(65536, 15)),
                   {{"pair Gm 98,303, E(f, r) 1", 19976, 19995, 1024, 1024, 100, true}});
  check_pair_cases(pair_setup(entry(98304, 17), entry(65536, 15)),
                   {{"pair Gm 98,304, E(f, r) 0", 19976, 19995, 1024, 1024, 100, false}});
  check_pair_cases(pair_setup(entry(131071, 17), entry(65536, 15)),
                   {{"pair Gm 131,071, E(f, r) 0", 19976, 19995, 1024, 1024, 100, false}});

  // Gm[15] of the shadow's line: x 4 at Ge 15 gives w 4, so u 8 and E 2, or u 12 and E 1.
  // Opaque keys give 64 * E(f, r) against 64 * E(f, s), with E(f, r) 1 at x 24
  // x 5 gives w 5, so u 10 and E 1, or u 15 and E 0
  check_pair_cases(pair_setup(entry(65536, 17), entry(98303, 15)),
                   {{"shadow line Gm 98,303, E(f, s) 2 at x 4", 19976, 19996, 1024, 1024, 1024, false},
                    {"shadow line Gm 98,303, E(f, s) 1 at x 5", 19976, 19995, 1024, 1024, 1024, false}});
  check_pair_cases(pair_setup(entry(65536, 17), entry(98304, 15)),
                   {{"shadow line Gm 98,304, E(f, s) 1 at x 4", 19976, 19996, 1024, 1024, 1024, false},
                    {"shadow line Gm 98,304, E(f, s) 0 at x 5", 19976, 19995, 1024, 1024, 1024, true}});

  // the shadow's line at Ge 16: x 13 gives w 6 and E 1, x 14 and 15 give w 7 and E 0, and x 16
  // is out of reach, so E 0, although its three bits read w 0
  check_pair_cases(pair_setup(entry(65536, 17), entry(65536, 16)), {
      {"(f, s) at x 13, E 1", 19976, kFront - 13, 1024, 1024, 1024, false},
      {"(f, s) at x 14, E 0", 19976, kFront - 14, 1024, 1024, 1024, true},
      {"(f, s) at x 15, E 0", 19976, kFront - 15, 1024, 1024, 1024, true},
      {"(f, s) at x 16, out of reach", 19976, kFront - 16, 1024, 1024, 1024, true},
      {"(f, s) at x 17, out of reach", 19976, kFront - 17, 1024, 1024, 1024, true},
  });
}

void never_entries() {
  // own shadow of A (item 4) between A and B: (f, s) never gives E(f, s) 0, and only the
  // show-through of A counts
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  link(setup, 1, 4, entry(65536, 15));
  Depths d = {kFront, 19976, 0, 0, 19995, 0, 0, 0};
  Keys keys = {1024, 1024, 0, 0, 1024, 0, 0, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19976, "own shadow of A, 64 against 0");
  keys[0] = 896;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "own shadow of A at K 896, 56 against 8 * 8");
  keys[0] = 897;
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19976, "own shadow of A at K 897, 56 against 0");

  // an entry on (f, s) instead, x 5 at Ge 15: 64 against 64
  keys[0] = 1024;
  link(setup, 0, 4, entry(65536, 15));
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "(f, s) not never, 64 against 64");

  // (r, s) plays no part, never or not
  setup.grad[1][4] = setup.grad[4][1] = dve::GradEntry{};
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "(r, s) never, 64 against 64");
  setup.grad[0][4] = setup.grad[4][0] = dve::GradEntry{};
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19976, "(f, s) and (r, s) never, 64 against 0");
  link(setup, 1, 4, entry(65536, 12));
  expect_placement(dve::place_shadows(d, keys, setup), d, {4}, 19976, "(f, s) never, (r, s) at Ge 12");

  // (f, r) never: not in reach, so not placed even under a clear shadow
  setup.grad[0][1] = setup.grad[1][0] = dve::GradEntry{};
  keys[4] = 100;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "(f, r) never");

  // flat shadow of A (999,900, A clear) between B at 4,000 w a sample and flat backdrop D
  // (item 2, 999,000); Gm 67,108 (Gm[15] 0) and Ge 23, so w = floor(x / 256), and (D, s) is
  // never. B 900 in front: E(B, D) 2 against E(B, s) 4 at x 0; 1,400 in front: E 1 against E 3
  // at x 500; 2,047 in front: E(B, D) 0; 2,048 in front: out of reach
  dve::GradEntry steep = entry(67108, 23);
  dve::GradEntry formed = dve::grad_entry(1024000, 0, 0, 0);
  expect(!formed.never && formed.gm == steep.gm && formed.ge == 23, "4,000 w a sample: Gm 67,108, Ge 23");
  dve::FrameSetup cross = all_present();
  link(cross, 0, 1, steep);
  link(cross, 1, 2, steep);
  link(cross, 1, 4, steep);
  keys = {0, 1024, 1024, 0, 1024, 0, 0, 0};
  for (uint32_t apart : {900u, 1400u, 2047u, 2048u}) {
    d = {0, 999000 + apart, 999000, 0, 999900, 0, 0, 0};
    std::string what = "B " + std::to_string(apart) + " in front of D";
    expect_equal(dve::in_reach(d[1], d[2], steep), apart < 2048, what + " in reach");
    dve::Placement placement = dve::place_shadows(d, keys, cross);
    expect_placement(placement, d, {}, 0, what);
    expect_order(placement.d, {1, 4, 2, 0, 3, 5, 6, 7}, what);
  }

  // the same at 1,400 under a shadow key of 100: 64 against 0
  keys[4] = 100;
  d = {0, 999000 + 1400, 999000, 0, 999900, 0, 0, 0};
  expect_placement(dve::place_shadows(d, keys, cross), d, {4}, 999000, "B 1,400 in front of D, shadow key 100");
}

// E(f, r) 1 at x 24 on every pair entry, and a clear shadow, so a shadow is placed exactly
// where its front and rear layer are in reach
void front_and_rear_by_sort_key() {
  dve::GradEntry pair = entry(65536, 17);

  // A (item 0) and D (item 3) level in front, B (item 1) behind: D sorts directly in front of
  // the shadow, so f = D whichever layer pairs with B
  Depths d = {kFront, 19976, 0, kFront, 0, 0, 19995, 0};
  Keys keys = {1024, 1024, 0, 1024, 0, 0, 100, 0};
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "A and D level, (A, B) in reach alone");
  setup = all_present();
  link(setup, 1, 3, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, 19976, "A and D level, (D, B) in reach alone");

  // B (item 1) and C (item 2) level behind A: B sorts directly behind the shadow, so r = B
  d = {kFront, 19976, 19976, 0, 0, 0, 0, 19995};
  keys = {1024, 1024, 1024, 0, 0, 0, 0, 100};
  setup = all_present();
  link(setup, 0, 2, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "B and C level, (A, C) in reach alone");
  setup = all_present();
  link(setup, 0, 1, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {7}, 19976, "B and C level, (A, B) in reach alone");

  // a shadow level with a layer sorts behind it, so that layer is its front layer: B at
  // 19,990 with the shadow, C (item 2) at 19,976; (B, C) at x 14 gives w 3 and E 2
  d = {kFront, 19990, 19976, 0, 0, 0, 0, 19990};
  setup = all_present();
  link(setup, 0, 2, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "shadow level with B, (A, C) in reach alone");
  setup = all_present();
  link(setup, 1, 2, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {7}, 19976, "shadow level with B, (B, C) in reach alone");

  // a full shadow level with B has E(B, s) 4 at x 0 if its line has an entry: 64 * 2 against
  // 64 * 4
  keys[7] = 1024;
  link(setup, 1, 7, entry(65536, 15));
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "full shadow level with B, 128 against 256");

  // shadow level with the rear layer of a lone pair: B is its front layer and C (clear, depth
  // 0) its rear, which is not in reach
  d = {kFront, 19976, 0, 0, 0, 0, 19976, 0};
  keys = {1024, 1024, 0, 0, 0, 0, 100, 0};
  setup = all_present();
  link(setup, 0, 1, pair);
  link(setup, 0, 2, pair);
  link(setup, 1, 2, pair);
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "shadow level with B, rear layer clear");

  // layers level with each other: no shadow lies between them
  for (uint32_t shadow : {kFront, kFront - 1}) {
    d = {kFront, kFront, 0, 0, 0, 0, shadow, 0};
    expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0,
                     "A and B level, shadow " + std::to_string(kFront - shadow) + " behind");
  }

  // four layers 10 apart, every pair in reach: a shadow in front of them all or behind them
  // all lacks a layer; between B and C it is placed at the depth of D
  setup = all_present();
  for (int i = 0; i < dve::kLayers; ++i)
    for (int j = i + 1; j < dve::kLayers; ++j) link(setup, i, j, pair);
  keys = {1024, 1024, 1024, 1024, 100, 100, 100, 0};
  d = {kFront, 19990, 19980, 19970, 20001, 19969, 19985, 0};
  expect_placement(dve::place_shadows(d, keys, setup), d, {6}, 19970, "four layers, shadows in front, behind, between");
}

void pair_not_adjacent() {
  // A (item 0) and C (item 2) in reach, B (item 1) between them; the shadow (item 7) lies
  // between B and C, so f = B and r = C
  dve::GradEntry pair = entry(65536, 17);
  dve::FrameSetup setup = all_present();
  link(setup, 0, 2, pair);
  Depths d = {kFront, 19990, 19976, 0, 0, 0, 0, 19985};
  Keys keys = {1024, 1024, 1024, 0, 0, 0, 0, 100};
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "between B and C, (A, C) in reach alone");

  // between A and B in depth: f = A and r = B
  d[7] = 19995;
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "between A and B, (A, C) in reach alone");

  // B clear has depth 0 and splits nothing, so A and C are adjacent around the shadow
  d = {kFront, 0, 19976, 0, 0, 0, 0, 19985};
  keys[1] = 0;
  expect_placement(dve::place_shadows(d, keys, setup), d, {7}, 19976, "B clear, (A, C) in reach");

  // with (B, C) in reach as well, the shadow between them is judged on B and C: x 14 gives E 2,
  // and the shadow's line with B at x 5 and Ge 15 gives E 1. B at 896 (q 7, a 1) and a full
  // shadow: 8 * 7 * 2 = 112 against 8 * (8 + 7) = 120. A as the front layer would give 64
  // against 0
  link(setup, 1, 2, pair);
  link(setup, 1, 7, entry(65536, 15));
  d = {kFront, 19990, 19976, 0, 0, 0, 0, 19985};
  keys = {1024, 896, 1024, 0, 0, 0, 0, 1024};
  expect_placement(dve::place_shadows(d, keys, setup), d, {}, 0, "between B and C, 112 against 120");
  keys[1] = 897;
  expect_placement(dve::place_shadows(d, keys, setup), d, {7}, 19976, "between B and C, 112 against 56");

  // the same scene with the layers numbered C, B, D, A and each shadow following its layer,
  // so the shadow is item 6
  const int renumber[dve::kItems] = {3, 1, 0, 2, 7, 5, 4, 6};
  dve::FrameSetup renumbered = all_present();
  for (int p = 0; p < dve::kItems; ++p)
    for (int q = 0; q < dve::kItems; ++q) renumbered.grad[renumber[p]][renumber[q]] = setup.grad[p][q];
  for (int front_key : {896, 897}) {
    keys[1] = front_key;
    Depths moved_d{};
    Keys moved_keys{};
    for (int p = 0; p < dve::kItems; ++p) {
      moved_d[renumber[p]] = d[p];
      moved_keys[renumber[p]] = keys[p];
    }
    std::string what = "renumbered, front key " + std::to_string(front_key);
    if (front_key == 897)
      expect_placement(dve::place_shadows(moved_d, moved_keys, renumbered), moved_d, {6}, 19976, what);
    else
      expect_placement(dve::place_shadows(moved_d, moved_keys, renumbered), moved_d, {}, 0, what);
  }
}

void depth_of_a_placed_shadow() {
  // A and B 24 apart, C and D (items 2 and 3) 10 apart, neither layer of one pair in reach
  // with either layer of the other. F is D's depth for every placed shadow.
  // Shadow 4 between A and B, (A, 4) never: 64 against 0.
  // Shadow 5 between C and D: E(C, D) 3 at x 10, E(C, 5) 1 at x 5 and Ge 15, 192 against 64.
  // Shadow 6 between B and C, not in reach. Shadow 7 in front of every layer
  dve::FrameSetup setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  link(setup, 2, 3, entry(65536, 17));
  link(setup, 2, 5, entry(65536, 15));
  Depths d = {20000, 19976, 19000, 18990, 19995, 18995, 19500, 20010};
  Keys keys = {1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};
  dve::Placement placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {4, 5}, 18990, "two pairs apart");
  expect_order(placement.d, {7, 0, 1, 6, 2, 3, 4, 5}, "two pairs apart");

  // two shadows between A and B, decided alone: shadow 6 at x 7 (E 0) is placed, 64 against
  // 0, and shadow 7 at x 5 (E 1) stays, 64 against 64
  setup = all_present();
  link(setup, 0, 1, entry(65536, 17));
  for (int shadow : {6, 7}) link(setup, 0, shadow, entry(65536, 15));
  d = {20000, 19976, 0, 0, 0, 0, 19993, 19995};
  keys = {1024, 1024, 0, 0, 0, 0, 1024, 1024};
  placement = dve::place_shadows(d, keys, setup);
  expect_placement(placement, d, {6}, 19976, "two shadows between A and B");
  expect_order(placement.d, {0, 7, 1, 6, 2, 3, 4, 5}, "two shadows between A and B");
}

[[maybe_unused]] const bool registered[] = {
    runner::add("placement rule: share class of a line", share_class_of_a_line),
    runner::add("placement rule: pairs in reach", pairs_in_reach),
    runner::add("placement rule: worked example of the specification", worked_example),
    runner::add("placement rule: weight comparison at a tie and one step either side", weight_comparison),
    runner::add("placement rule: key eighths at their edges", key_eighths),
    runner::add("placement rule: front key 767 and 768", front_key_767_and_768),
    runner::add("placement rule: distance class in the comparison", distance_class_in_placement),
    runner::add("placement rule: never entries on (f, s) and (r, s)", never_entries),
    runner::add("placement rule: front and rear layer by the sort key", front_and_rear_by_sort_key),
    runner::add("placement rule: a pair that the sort does not make adjacent", pair_not_adjacent),
    runner::add("placement rule: depth of a placed shadow", depth_of_a_placed_shadow),
};

}  // namespace
