#include <algorithm>
#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "dve_model.h"

namespace runner {
bool add(const char* name, void (*body)());
bool expect(bool ok, const std::string& what);
bool expect_equal(int64_t got, int64_t want, const std::string& what);
int64_t uniform(uint64_t& state, int64_t low, int64_t high);
}  // namespace runner

namespace reference {
dve::LayerCfg settings(const dve::LayerCfg& cfg);
dve::FrameSetup frame_setup(const dve::Config& cfg, const std::array<dve::LayerFrame, dve::kLayers>& layers);
dve::Item layer_item(int nch, int kg, int kb, const std::array<int, 3>& video, const std::array<int, 3>& border,
                     uint32_t w32);
dve::Item shadow_item(int nch, int ks, const std::array<int, 3>& colour, uint32_t w32);
dve::LaneResult blend(int nch, const std::array<int, dve::kItems>& key,
                      const std::array<std::array<int32_t, 3>, dve::kItems>& f18,
                      const std::array<uint32_t, dve::kItems>& d, const dve::FrameSetup& setup,
                      const std::array<int, 3>& bg, const std::array<bool, dve::kItems>& placed);
dve::Placement place_shadows(const std::array<uint32_t, dve::kItems>& d, const std::array<int, dve::kItems>& key,
                             const dve::FrameSetup& setup);
}  // namespace reference

using runner::expect;
using runner::expect_equal;

namespace {

using Layers = std::array<dve::LayerFrame, dve::kLayers>;

constexpr int kNormal[5] = {315, 105, 63, 45, 35};

const dve::Raster kRaster = dve::Raster::short_frame(false);
const int kLines = kRaster.v_last - kRaster.v_first + 1;

// reference composite, window by window as the specification states it
class Reference {
 public:
  Reference(const dve::Config& cfg, const Layers& layers, int lines = kLines)
      : cfg_(cfg), layers_(layers), lines_(lines) {
    setup_ = reference::frame_setup(cfg, layers);
    for (int i = 0; i < dve::kLayers; ++i) {
      settings_[i] = reference::settings(cfg.layer[i]);
      valid_[i].assign(lines_, false);
      arrived_[i].assign(lines_, 0);
      kg_[i].assign(static_cast<size_t>(lines_) * dve::kActive, 0);
      if (!setup_.present[i]) continue;
      for (int y = 0; y < lines_ && y < static_cast<int>(layers[i].lines.size()); ++y) {
        const dve::LayerLine& line = layers[i].lines[y];
        if (!line.valid && !line.started) continue;
        valid_[i][y] = line.valid;
        arrived_[i][y] = line.valid ? dve::kActive : 2 * std::clamp(line.pairs, 0, dve::kPairs);
        for (int x = 0; x < dve::kActive; ++x) kg_[i][index(x, y)] = gain(line.k[x], settings_[i]);
      }
    }
  }

  dve::OutputFrame frame() const {
    dve::OutputFrame out;
    out.lines.resize(lines_);
    for (int y = 0; y < lines_; ++y) {
      std::array<std::vector<int>, dve::kLayers> kb, ks;
      for (int i = 0; i < dve::kLayers; ++i) {
        if (!present(i, y)) continue;
        kb[i].resize(dve::kActive);
        ks[i].resize(dve::kActive);
        for (int x = 0; x < dve::kActive; ++x) {
          kb[i][x] = border_key(i, x, y);
          ks[i][x] = shadow_key(i, x, y);
        }
      }

      dve::OutputLine& line = out.lines[y];
      for (int x = 0; x < dve::kActive; ++x) {
        int lane = x & 1;
        int even = x - lane;
        int nch = lane == 0 ? 3 : 1;
        std::array<int, dve::kItems> key{};
        std::array<std::array<int32_t, 3>, dve::kItems> f18{};
        std::array<uint32_t, dve::kItems> d{};
        for (int i = 0; i < dve::kLayers; ++i) {
          if (!present(i, y)) continue;
          const dve::LayerLine& video = layers_[i].lines[y];
          const dve::LayerCfg& s = settings_[i];
          const dve::Plane& plane = layers_[i].plane;
          uint32_t w32 = static_cast<uint32_t>(int64_t{sign24(plane.a)} * x + int64_t{sign24(plane.b)} * y + plane.c);
          dve::Item item = reference::layer_item(nch, kg_[i][index(x, y)], kb[i][x],
                                                 {video.y[x], video.c[even], video.c[even + 1]},
                                                 {s.border_y, s.border_cb, s.border_cr}, w32);
          dve::Item shadow = reference::shadow_item(nch, ks[i][x], {s.shadow_y, s.shadow_cb, s.shadow_cr},
                                                    w32 + static_cast<uint32_t>(setup_.delta[i]));
          key[i] = item.key;
          f18[i] = item.f18;
          d[i] = item.d;
          key[4 + i] = shadow.key;
          f18[4 + i] = shadow.f18;
          d[4 + i] = shadow.d;
        }
        dve::Placement placement = reference::place_shadows(d, key, setup_);
        dve::LaneResult result = reference::blend(nch, key, f18, placement.d, setup_,
                                                  {cfg_.bg_y & 0x3FF, cfg_.bg_cb & 0x3FF, cfg_.bg_cr & 0x3FF},
                                                  placement.placed);
        line.y[x] = static_cast<uint16_t>(result.fill[0]);
        line.k[x] = static_cast<uint16_t>(result.key);
        if (lane == 0) {
          line.c[x] = static_cast<uint16_t>(result.fill[1]);
          line.c[x + 1] = static_cast<uint16_t>(result.fill[2]);
        }
      }
    }
    return out;
  }

 private:
  static size_t index(int x, int y) { return static_cast<size_t>(y) * dve::kActive + x; }

  static int32_t sign24(int32_t v) { return (v & 0x800000) ? (v | ~0xFFFFFF) : (v & 0xFFFFFF); }

  static int gain(int k, const dve::LayerCfg& s) {
    int64_t v = int64_t{k - s.clip} * s.gain + 128;
    v = v >= 0 ? v / 256 : -((-v + 255) / 256);
    return static_cast<int>(std::clamp<int64_t>(v, 0, 1023));
  }

  bool present(int i, int y) const { return setup_.present[i] && valid_[i][y]; }

  // ring key in the windows of output line y: zero outside the picture and on lines
  // that are not valid, except that row y + 4 keeps what arrived of a started line
  // below a valid one
  int ring(int i, int u, int v, int y) const {
    if (u < 0 || u >= dve::kActive || v < 0 || v >= lines_) return 0;
    int arrived = valid_[i][v] ? dve::kActive : 0;
    if (v == y + 4) arrived = valid_[i][v - 1] ? arrived_[i][v] : 0;
    if (u >= arrived) return 0;
    return kg_[i][index(u, v)] >> 1;
  }

  int border_key(int i, int x, int y) const {
    const dve::LayerCfg& s = settings_[i];
    if (!s.border_en) return 0;
    int r = s.border_width;
    int m = 0;
    for (int v = y - r; v <= y + r; ++v)
      for (int u = x - r; u <= x + r; ++u) m = std::max(m, ring(i, u, v, y));
    return (m << 1) | (m >> 8);
  }

  int shadow_key(int i, int x, int y) const {
    const dve::LayerCfg& s = settings_[i];
    if (!s.shadow_en) return 0;
    int soft = s.softness;
    int64_t box = 0;
    for (int u = x - s.dx - soft; u <= x - s.dx + soft; ++u) {
      int64_t column = 0;
      for (int v = y - s.dy - soft; v <= y - s.dy + soft; ++v) column += ring(i, u, v, y);
      box += column * kNormal[soft];
    }
    return static_cast<int>(std::min<int64_t>(1023, ((box >> 3) * setup_.m[i] + (1 << 20)) >> 21));
  }

  dve::Config cfg_;
  const Layers& layers_;
  int lines_;
  dve::FrameSetup setup_;
  std::array<dve::LayerCfg, dve::kLayers> settings_;
  std::array<std::vector<bool>, dve::kLayers> valid_;
  std::array<std::vector<int>, dve::kLayers> arrived_;
  std::array<std::vector<int>, dve::kLayers> kg_;
};

std::string where(int x, int y) { return "line " + std::to_string(y) + " sample " + std::to_string(x); }

bool same_frames(const dve::OutputFrame& got, const dve::OutputFrame& want, const std::string& what) {
  if (!expect_equal(static_cast<int64_t>(got.lines.size()), static_cast<int64_t>(want.lines.size()),
                    what + ", line count"))
    return false;
  bool ok = true;
  for (size_t y = 0; y < got.lines.size(); ++y)
    for (int x = 0; x < dve::kActive; ++x) {
      const dve::OutputLine& a = got.lines[y];
      const dve::OutputLine& b = want.lines[y];
      if (a.y[x] == b.y[x] && a.c[x] == b.c[x] && a.k[x] == b.k[x]) continue;
      ok = false;
      std::string at = what + ", " + where(x, static_cast<int>(y));
      expect_equal(a.y[x], b.y[x], at + " Y");
      expect_equal(a.c[x], b.c[x], at + " C");
      expect_equal(a.k[x], b.k[x], at + " key");
    }
  return ok;
}

// per-pixel expectation of a hand case: fill Y, C at that sample, and key code
struct Pixel {
  int y, c, k;
};

void check_pixels(const dve::OutputFrame& got, const std::function<Pixel(int x, int y)>& want,
                  const std::string& what) {
  if (!expect_equal(static_cast<int64_t>(got.lines.size()), kLines, what + ", line count")) return;
  for (int y = 0; y < kLines; ++y)
    for (int x = 0; x < dve::kActive; ++x) {
      Pixel pixel = want(x, y);
      const dve::OutputLine& line = got.lines[y];
      if (line.y[x] == pixel.y && line.c[x] == pixel.c && line.k[x] == pixel.k) continue;
      std::string at = what + ", " + where(x, y);
      expect_equal(line.y[x], pixel.y, at + " Y");
      expect_equal(line.c[x], pixel.c, at + " C");
      expect_equal(line.k[x], pixel.k, at + " key");
    }
}

dve::Config one_layer() {
  dve::Config cfg;
  for (int i = 1; i < dve::kLayers; ++i) cfg.layer[i].enable = false;
  return cfg;
}

// a layer of blank video and clear key on every active line
dve::LayerFrame blank_layer(int32_t c = 1 << 24, int lines = kLines) {
  dve::LayerFrame frame;
  frame.plane = {0, 0, c};
  frame.lines.resize(lines);
  for (dve::LayerLine& line : frame.lines) {
    line.y.fill(0x040);
    line.c.fill(0x200);
    line.k.fill(0);
  }
  return frame;
}

void fill_video(dve::LayerFrame& frame, int y_code, int cb, int cr) {
  for (dve::LayerLine& line : frame.lines)
    for (int x = 0; x < dve::kActive; ++x) {
      line.y[x] = static_cast<uint16_t>(y_code);
      line.c[x] = static_cast<uint16_t>(x % 2 == 0 ? cb : cr);
    }
}

void fill_key(dve::LayerFrame& frame, int x0, int x1, int y0, int y1, int key) {
  for (int y = y0; y <= y1; ++y)
    for (int x = x0; x <= x1; ++x) frame.lines[y].k[x] = static_cast<uint16_t>(key);
}

bool inside(int x, int y, int x0, int x1, int y0, int y1) { return x >= x0 && x <= x1 && y >= y0 && y <= y1; }

Pixel colour(int x, int y_code, int cb, int cr, int key) { return {y_code, x % 2 == 0 ? cb : cr, key}; }

// hand cases

void single_opaque_layer() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x1C0;
  cfg.bg_cb = 0x150;
  cfg.bg_cr = 0x2B0;
  Layers layers;
  layers[0] = blank_layer();
  for (dve::LayerLine& line : layers[0].lines)
    for (int x = 0; x < dve::kActive; ++x) {
      line.y[x] = static_cast<uint16_t>(64 + (x * 7) % 876);
      line.c[x] = static_cast<uint16_t>(64 + (x * 13 + 500) % 896);
    }
  fill_key(layers[0], 100, 699, 3, 15, 1023);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [&](int x, int y) {
    if (inside(x, y, 100, 699, 3, 15))
      return Pixel{layers[0].lines[y].y[x], layers[0].lines[y].c[x], 940};
    return colour(x, 0x1C0, 0x150, 0x2B0, 64);
  }, "opaque layer");
  same_frames(out, Reference(cfg, layers).frame(), "opaque layer against the reference");
}

void layer_with_border() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x0A0;
  cfg.layer[0].border_en = true;
  cfg.layer[0].border_width = 2;
  cfg.layer[0].border_y = 0x3AC;
  cfg.layer[0].border_cb = 0x150;
  cfg.layer[0].border_cr = 0x250;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x2C0, 0x1A0, 0x260);
  fill_key(layers[0], 200, 299, 5, 10, 1023);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [](int x, int y) {
    if (inside(x, y, 200, 299, 5, 10)) return colour(x, 0x2C0, 0x1A0, 0x260, 940);
    if (inside(x, y, 198, 301, 3, 12)) return colour(x, 0x3AC, 0x150, 0x250, 940);
    return colour(x, 0x0A0, 0x200, 0x200, 64);
  }, "border of width 2");
  same_frames(out, Reference(cfg, layers).frame(), "border against the reference");

  // a border of width 4 on a soft key
  cfg.layer[0].border_width = 4;
  fill_key(layers[0], 200, 299, 5, 10, 700);
  fill_key(layers[0], 240, 259, 7, 8, 1023);
  same_frames(dve::composite_frame(kRaster, cfg, layers), Reference(cfg, layers).frame(), "soft key, width 4");
}

void shadow_offset_by_dx_and_dy() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x200;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].dx = 10;
  cfg.layer[0].dy = 3;
  cfg.layer[0].density = 1023;
  cfg.layer[0].shadow_y = 0x100;
  cfg.layer[0].shadow_cb = 0x180;
  cfg.layer[0].shadow_cr = 0x280;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x300, 0x220, 0x1E0);
  fill_key(layers[0], 400, 499, 4, 9, 1023);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [](int x, int y) {
    if (inside(x, y, 400, 499, 4, 9)) return colour(x, 0x300, 0x220, 0x1E0, 940);
    if (inside(x, y, 410, 509, 7, 12)) return colour(x, 0x100, 0x180, 0x280, 940);
    return colour(x, 0x200, 0x200, 0x200, 64);
  }, "shadow at dx 10, dy 3");
  same_frames(out, Reference(cfg, layers).frame(), "shadow against the reference");

  // to the left, softened, at half density
  cfg.layer[0].dx = -64;
  cfg.layer[0].dy = 16;
  cfg.layer[0].softness = 3;
  cfg.layer[0].density = 512;
  fill_key(layers[0], 400, 499, 0, 4, 1023);
  same_frames(dve::composite_frame(kRaster, cfg, layers), Reference(cfg, layers).frame(),
              "soft shadow at dx -64, dy 16");
}

void shadow_softness_normalizes_columns() {
  dve::Config cfg = one_layer();
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].dx = 5;
  cfg.layer[0].dy = 2;
  cfg.layer[0].density = 1023;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x200, 0x200, 0x200);
  for (int y = 0; y < kLines; ++y)
    for (int x = 300; x < 700; ++x) layers[0].lines[y].k[x] = static_cast<uint16_t>((x * 37 + y * 101) % 1024);

  for (int s = 0; s <= 4; ++s) {
    cfg.layer[0].softness = s;
    same_frames(dve::composite_frame(kRaster, cfg, layers), Reference(cfg, layers).frame(),
                "softness " + std::to_string(s));
  }

  // a solid key gives the density inside the box at every softness: key 641 over
  // the background leaves T = 24512, so key code 612 and Y 64 + 288
  Layers solid;
  solid[0] = blank_layer();
  fill_key(solid[0], 100, 399, 0, kLines - 1, 1023);
  cfg.bg_y = 0x200;
  cfg.layer[0].dx = 64;
  cfg.layer[0].dy = 0;
  cfg.layer[0].density = 640;
  cfg.layer[0].shadow_y = 0x100;
  for (int s = 0; s <= 4; ++s) {
    cfg.layer[0].softness = s;
    dve::OutputFrame out = dve::composite_frame(kRaster, cfg, solid);
    std::string name = "solid key, softness " + std::to_string(s);
    for (int y = 4; y <= kLines - 5; ++y)
      for (int x = 400; x <= 459; ++x) {
        expect_equal(out.lines[y].k[x], 612, name + ", " + where(x, y) + " key");
        expect_equal(out.lines[y].y[x], 352, name + ", " + where(x, y) + " Y");
      }
    same_frames(out, Reference(cfg, solid).frame(), name + " against the reference");
  }
}

void key_edge_inside_a_pair() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x080;
  cfg.bg_cb = 0x220;
  cfg.bg_cr = 0x1E0;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x300, 0x120, 0x2E0);
  fill_key(layers[0], 0, 600, 0, kLines - 1, 1023);
  fill_key(layers[0], 801, 1000, 0, kLines - 1, 1023);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);

  // lane 0 keys Y0, Cb and Cr with the even sample, lane 1 keys Y1 with the odd one
  check_pixels(out, [](int x, int) {
    int even = x & ~1;
    bool even_keyed = even <= 600 || (even >= 801 && even <= 1000);
    bool own_keyed = x <= 600 || (x >= 801 && x <= 1000);
    int y_code = own_keyed ? 0x300 : 0x080;
    int c_code = even_keyed ? (x % 2 == 0 ? 0x120 : 0x2E0) : (x % 2 == 0 ? 0x220 : 0x1E0);
    return Pixel{y_code, c_code, own_keyed ? 940 : 64};
  }, "key edge inside a pair");

  const dve::OutputLine& line = out.lines[5];
  expect_equal(line.y[600], 0x300, "sample 600 Y, layer");
  expect_equal(line.y[601], 0x080, "sample 601 Y, background");
  expect_equal(line.c[600], 0x120, "sample 600 Cb, layer");
  expect_equal(line.c[601], 0x2E0, "sample 601 Cr, layer");
  expect_equal(line.k[600], 940, "sample 600 key");
  expect_equal(line.k[601], 64, "sample 601 key");
  expect_equal(line.y[800], 0x080, "sample 800 Y, background");
  expect_equal(line.y[801], 0x300, "sample 801 Y, layer");
  expect_equal(line.c[800], 0x220, "sample 800 Cb, background");
  expect_equal(line.c[801], 0x1E0, "sample 801 Cr, background");
  same_frames(out, Reference(cfg, layers).frame(), "key edge against the reference");
}

void invalid_line_drops_the_layer() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x200;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].dx = 64;
  cfg.layer[0].dy = 2;
  cfg.layer[0].density = 1023;
  cfg.layer[0].shadow_y = 0x100;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x300, 0x200, 0x200);
  fill_key(layers[0], 100, 199, 0, kLines - 1, 1023);
  layers[0].lines[7].valid = false;
  layers[0].lines.resize(20);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [](int x, int y) {
    bool layer = y != 7 && y < 20;
    bool shadow = layer && y >= 2 && y != 9;
    if (layer && x >= 100 && x <= 199) return colour(x, 0x300, 0x200, 0x200, 940);
    if (shadow && x >= 200 && x <= 263) return colour(x, 0x100, 0x200, 0x200, 940);
    return colour(x, 0x200, 0x200, 0x200, 64);
  }, "invalid line 7, lines 20 and 21 missing");
  same_frames(out, Reference(cfg, layers).frame(), "invalid line against the reference");

  // coefficients not valid: the layer is absent on every line
  layers[0].coeff_valid = false;
  check_pixels(dve::composite_frame(kRaster, cfg, layers),
               [](int x, int) { return colour(x, 0x200, 0x200, 0x200, 64); }, "frame without coefficients");
}

void bad_line_shapes_the_line_four_above() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x200;
  cfg.layer[0].border_en = true;
  cfg.layer[0].border_width = 4;
  cfg.layer[0].border_y = 0x100;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x300, 0x200, 0x200);
  fill_key(layers[0], 200, 299, 10, 15, 1023);

  // line 10 ends bad: it is the lowest row of line 6 and counts nowhere else, and
  // line 7 also loses the good line 11 below it
  layers[0].lines[10].valid = false;
  layers[0].lines[10].started = true;
  auto border_case = [](int last_x) {
    return [last_x](int x, int y) {
      bool key = y >= 11 && y <= 15 && x >= 200 && x <= 299;
      bool border = (y >= 8 && y <= 19 && y != 10 && x >= 196 && x <= 303) ||
                    (y == 6 && x >= 196 && x <= last_x);
      if (key) return colour(x, 0x300, 0x200, 0x200, 940);
      if (border) return colour(x, 0x100, 0x200, 0x200, 940);
      return colour(x, 0x200, 0x200, 0x200, 64);
    };
  };
  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, border_case(303), "bad line 10, lowest row of line 6");
  same_frames(out, Reference(cfg, layers).frame(), "bad line 10 against the reference");

  // cut off after pair 124: samples 250 on read as zero
  layers[0].lines[10].pairs = 125;
  out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, border_case(253), "line 10 cut after pair 124");
  same_frames(out, Reference(cfg, layers).frame(), "cut line 10 against the reference");

  // never started: line 6 has no border at all
  layers[0].lines[10].started = false;
  out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, border_case(0), "line 10 not started");

  // a shadow at dy 0 and softness 4 reaches the same row
  cfg.layer[0].border_en = false;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].softness = 4;
  cfg.layer[0].dx = 32;
  layers[0].lines[10].started = true;
  layers[0].lines[10].pairs = dve::kPairs;
  dve::OutputFrame shadow = dve::composite_frame(kRaster, cfg, layers);
  same_frames(shadow, Reference(cfg, layers).frame(), "shadow over bad line 10 against the reference");
  expect(shadow.lines[6].k[280] != 64, "shadow of line 6 takes its lowest row from bad line 10");
  expect_equal(shadow.lines[7].k[280], 64, "no shadow on line 7, whose lowest row lies below bad line 10");
  layers[0].lines[10].started = false;
  expect_equal(dve::composite_frame(kRaster, cfg, layers).lines[6].k[280], 64,
               "no shadow on line 6 when line 10 never started");
}

void run_of_bad_lines_shapes_one_line() {
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x200;
  cfg.layer[0].border_en = true;
  cfg.layer[0].border_width = 4;
  cfg.layer[0].border_y = 0x100;
  Layers layers;
  layers[0] = blank_layer();
  fill_video(layers[0], 0x300, 0x200, 0x200);

  // lines 10 to 13 end bad with a corrupt key of 1023 across the line
  fill_key(layers[0], 0, dve::kActive - 1, 10, 13, 1023);
  for (int y = 10; y <= 13; ++y) {
    layers[0].lines[y].valid = false;
    layers[0].lines[y].started = true;
  }
  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [](int x, int y) {
    if (y == 6) return colour(x, 0x100, 0x200, 0x200, 940);
    return colour(x, 0x200, 0x200, 0x200, 64);
  }, "bad lines 10 to 13, border stripe on line 6 alone");
  same_frames(out, Reference(cfg, layers).frame(), "bad lines 10 to 13 against the reference");

  // the same run under a shadow at dy 0 and softness 4
  cfg.layer[0].border_en = false;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].softness = 4;
  dve::OutputFrame shadow = dve::composite_frame(kRaster, cfg, layers);
  same_frames(shadow, Reference(cfg, layers).frame(), "shadow over bad lines 10 to 13 against the reference");
  expect(shadow.lines[6].k[960] != 64, "shadow stripe on line 6");
  for (int y = 7; y <= 9; ++y)
    expect_equal(shadow.lines[size_t(y)].k[960], 64, "no shadow stripe on line " + std::to_string(y));
}

void every_layer_absent() {
  // the output's absent-layer line is the composite of a frame without layers
  dve::Config cfg;
  cfg.bg_y = 2;
  cfg.bg_cb = 1023;
  cfg.bg_cr = 0x155;
  Layers layers;
  for (auto& layer : layers) {
    layer = blank_layer();
    fill_video(layer, 0x300, 0x100, 0x280);
    fill_key(layer, 0, dve::kActive - 1, 0, kLines - 1, 1023);
    layer.coeff_valid = false;
  }
  dve::OutputLine absent = dve::absent_line(cfg);
  expect_equal(absent.y[0], 4, "luma limited to 4");
  expect_equal(absent.c[0], 1019, "Cb limited to 1019");
  expect_equal(absent.c[1], 0x155, "Cr as set");
  expect_equal(absent.k[0], 64, "key code 64");
  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  for (int y = 0; y < kLines; ++y)
    expect(out.lines[size_t(y)].y == absent.y && out.lines[size_t(y)].c == absent.c &&
               out.lines[size_t(y)].k == absent.k,
           "line " + std::to_string(y) + " equals the absent-layer line");
}

void tilted_layer_keeps_its_shadow_offset() {
  // a = -1 w per sample, bias 8, dx +64: the shadow stays 8 w behind and 64 samples right
  dve::Config cfg = one_layer();
  cfg.bg_y = 0x200;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].dx = 64;
  cfg.layer[0].bias = 8;
  cfg.layer[0].density = 1023;
  cfg.layer[0].shadow_y = 0x100;
  Layers layers;
  layers[0] = blank_layer();
  layers[0].plane = {-256, 0, 1 << 24};
  fill_video(layers[0], 0x300, 0x200, 0x200);
  fill_key(layers[0], 200, 299, 5, 10, 1023);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  check_pixels(out, [](int x, int y) {
    if (inside(x, y, 200, 299, 5, 10)) return colour(x, 0x300, 0x200, 0x200, 940);
    if (inside(x, y, 264, 363, 5, 10)) return colour(x, 0x100, 0x200, 0x200, 940);
    return colour(x, 0x200, 0x200, 0x200, 64);
  }, "tilted layer with its shadow");
  same_frames(out, Reference(cfg, layers).frame(), "tilted layer against the reference");
}

void intersection_ramp_keeps_layers_adjacent() {
  // layers cross at x = 99.75 at 64 w per sample, shadows dy 8 sit 8 behind their layers
  dve::Config cfg;
  for (int i = 0; i < 2; ++i) {
    cfg.layer[i].shadow_en = true;
    cfg.layer[i].bias = 8;
    cfg.layer[i].dy = 8;
  }
  cfg.layer[3].enable = false;
  Layers layers;
  layers[0] = blank_layer(1 << 22);
  layers[1] = blank_layer((1 << 22) + 1634304);
  layers[0].plane.a = 8192;
  layers[1].plane.a = -8192;
  fill_video(layers[0], 64 + 400, 512 + 40, 512 - 40);
  fill_video(layers[1], 64 + 800, 512 - 200, 512 + 200);
  fill_key(layers[0], 0, dve::kActive - 1, 0, kLines - 1, 1023);
  fill_key(layers[1], 0, dve::kActive - 1, 0, kLines - 1, 1023);

  // a clear layer whose plane lies between the two at sample 100 (w 19576) must not split them
  layers[2] = blank_layer(19576 * 256);

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  for (int y = 0; y < kLines; ++y) {
    const dve::OutputLine& line = out.lines[y];
    std::string at = "line " + std::to_string(y);
    expect_equal(line.y[99], 64 + 800, at + ", sample 99, layer 1 in front");
    expect_equal(line.y[100], 64 + 500, at + ", sample 100, quarter mix of Y");
    expect_equal(line.c[100], 512 - 20, at + ", sample 100, quarter mix of Cb");
    expect_equal(line.c[101], 512 + 20, at + ", sample 101, quarter mix of Cr");
    expect_equal(line.y[101], 64 + 400, at + ", sample 101, layer 0 in front");
  }
  same_frames(out, Reference(cfg, layers).frame(), "intersection against the reference");
}

void steep_pair_keeps_the_shadow_on_the_backdrop() {
  // A with its shadow over backdrop D, 1,000 w behind and parallel; B crosses A at 4,000 w
  // per sample at x = 1550, far from the shadow
  dve::Config cfg;
  cfg.layer[0].shadow_en = true;
  cfg.layer[0].dx = 20;
  cfg.layer[0].dy = 3;
  cfg.layer[0].density = 1023;
  cfg.layer[0].shadow_y = 0x100;
  cfg.layer[3].enable = false;
  Layers layers;
  layers[0] = blank_layer(1 << 30);
  layers[1] = blank_layer(static_cast<int32_t>(((1 << 22) - 4000 * 1550) * 256));
  layers[1].plane.a = 4000 * 256;
  layers[2] = blank_layer(((1 << 22) - 1000) * 256);
  fill_video(layers[0], 0x300, 0x200, 0x200);
  fill_video(layers[1], 0x2A0, 0x180, 0x280);
  fill_video(layers[2], 0x200, 0x220, 0x1E0);
  fill_key(layers[0], 200, 399, 2, 9, 1023);
  fill_key(layers[1], 1500, 1599, 0, kLines - 1, 1023);
  fill_key(layers[2], 0, dve::kActive - 1, 0, kLines - 1, 1023);

  dve::FrameSetup setup = dve::frame_setup(cfg, layers);
  expect_equal(setup.delta[0], -(256 << 8), "DELTA of A is its bias alone");

  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  for (int y = 0; y < kLines; ++y)
    for (int x = 0; x < 1000; ++x) {
      Pixel want = colour(x, 0x200, 0x220, 0x1E0, 940);
      if (inside(x, y, 200, 399, 2, 9))
        want = colour(x, 0x300, 0x200, 0x200, 940);
      else if (inside(x, y, 220, 419, 5, 12))
        want = colour(x, 0x100, 0x200, 0x200, 940);
      const dve::OutputLine& line = out.lines[y];
      std::string at = where(x, y);
      if (line.y[x] == want.y && line.c[x] == want.c && line.k[x] == want.k) continue;
      expect_equal(line.y[x], want.y, "shadow on the backdrop, " + at + " Y");
      expect_equal(line.c[x], want.c, "shadow on the backdrop, " + at + " C");
      expect_equal(line.k[x], want.k, "shadow on the backdrop, " + at + " key");
    }
  same_frames(out, Reference(cfg, layers).frame(), "shadow on the backdrop against the reference");
}

void third_shadow_stays_out_of_the_pair() {
  // the crossing of the intersection case, and an opaque flat C at x 0 to 49, 20 in front of A
  // at sample 100, whose shadow 64 samples right lies 32 behind C
  dve::Config cfg;
  cfg.layer[2].shadow_en = true;
  cfg.layer[2].dx = 64;
  cfg.layer[2].density = 1023;
  cfg.layer[2].bias = 32;
  cfg.layer[2].shadow_y = 0x100;
  cfg.layer[3].enable = false;
  Layers layers;
  layers[0] = blank_layer(1 << 22);
  layers[1] = blank_layer((1 << 22) + 1634304);
  layers[2] = blank_layer((19584 + 20) * 256);
  layers[0].plane.a = 8192;
  layers[1].plane.a = -8192;
  fill_video(layers[0], 64 + 400, 512 + 40, 512 - 40);
  fill_video(layers[1], 64 + 800, 512 - 200, 512 + 200);
  fill_video(layers[2], 0x200, 0x200, 0x200);
  fill_key(layers[0], 0, dve::kActive - 1, 0, kLines - 1, 1023);
  fill_key(layers[1], 0, dve::kActive - 1, 0, kLines - 1, 1023);
  fill_key(layers[2], 0, 49, 0, kLines - 1, 1023);

  // at sample 100 A is 19584, B 19568 and shadow C 19572, so its line with A is the farthest,
  // the shadow goes behind B and the pixel keeps the quarter mix of A and B
  dve::OutputFrame out = dve::composite_frame(kRaster, cfg, layers);
  for (int y = 0; y < kLines; ++y) {
    const dve::OutputLine& line = out.lines[y];
    std::string at = "line " + std::to_string(y);
    expect_equal(line.y[99], 64 + 800, at + ", sample 99, B in front");
    expect_equal(line.y[100], 64 + 500, at + ", sample 100, quarter mix of Y");
    expect_equal(line.c[100], 512 - 20, at + ", sample 100, quarter mix of Cb");
    expect_equal(line.c[101], 512 + 20, at + ", sample 101, quarter mix of Cr");
    expect_equal(line.y[101], 64 + 400, at + ", sample 101, A in front");
  }
  same_frames(out, Reference(cfg, layers).frame(), "third shadow against the reference");
}

void full_frame() {
  // plane terms in y reach line 1079, and a shadow 16 lines down crosses the last line
  const dve::Raster raster = dve::Raster::full(true);
  const int lines = raster.v_last - raster.v_first + 1;
  dve::Config cfg;
  cfg.layer[2].enable = false;
  cfg.layer[3].enable = false;
  for (int i = 0; i < 2; ++i) {
    cfg.layer[i].border_en = true;
    cfg.layer[i].border_width = 1;
    cfg.layer[i].shadow_en = true;
    cfg.layer[i].softness = 1;
    cfg.layer[i].dx = i == 0 ? -30 : 50;
    cfg.layer[i].dy = 16;
    cfg.layer[i].bias = 20;
  }
  Layers layers;
  layers[0] = blank_layer(1 << 24, lines);
  layers[1] = blank_layer(1 << 24, lines);
  layers[0].plane = {3000, -6000, (1 << 24) + 3000000};
  layers[1].plane = {-2500, 4000, 1 << 24};
  for (int i = 0; i < 2; ++i)
    for (int y = 0; y < lines; ++y)
      for (int x = 0; x < dve::kActive; ++x) {
        dve::LayerLine& line = layers[i].lines[y];
        line.y[x] = static_cast<uint16_t>(64 + (x + 3 * y + 400 * i) % 876);
        line.c[x] = static_cast<uint16_t>(64 + (5 * x + y + 300 * i) % 896);
        bool inside = (x / 64 + y / 64 + i) % 3 != 0;
        line.k[x] = static_cast<uint16_t>(inside ? 1023 : (x * 11 + y) % 200);
      }
  layers[1].lines[lines - 1].valid = false;
  layers[0].lines[500].valid = false;

  dve::OutputFrame out = dve::composite_frame(raster, cfg, layers);
  same_frames(out, Reference(cfg, layers, lines).frame(), "full frame");
}

// random frames

dve::LayerFrame random_layer(uint64_t& seed) {
  dve::LayerFrame frame;
  frame.coeff_valid = runner::uniform(seed, 0, 7) != 0;
  frame.plane.a = static_cast<int32_t>(runner::uniform(seed, -12000, 12000));
  frame.plane.b = static_cast<int32_t>(runner::uniform(seed, -40000, 40000));
  frame.plane.c = static_cast<int32_t>(runner::uniform(seed, (1 << 24) - 6000000, (1 << 24) + 6000000));
  frame.lines.resize(runner::uniform(seed, 0, 5) == 0 ? runner::uniform(seed, 10, kLines) : kLines);

  int x0 = static_cast<int>(runner::uniform(seed, -100, 1800));
  int x1 = x0 + static_cast<int>(runner::uniform(seed, 1, 900));
  int y0 = static_cast<int>(runner::uniform(seed, -4, kLines - 2));
  int y1 = y0 + static_cast<int>(runner::uniform(seed, 0, 20));
  int ramp = static_cast<int>(runner::uniform(seed, 1, 40));
  int noise = static_cast<int>(runner::uniform(seed, 0, 1)) ? 0 : 300;
  for (int y = 0; y < static_cast<int>(frame.lines.size()); ++y) {
    dve::LayerLine& line = frame.lines[y];
    line.valid = runner::uniform(seed, 0, 12) != 0;
    line.started = runner::uniform(seed, 0, 1);
    line.pairs = static_cast<int>(runner::uniform(seed, 0, 2) ? dve::kPairs : runner::uniform(seed, 0, dve::kPairs));
    for (int x = 0; x < dve::kActive; ++x) {
      line.y[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
      line.c[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
      int edge = std::min({x - x0, x1 - x, (y - y0) * 8, (y1 - y) * 8});
      int64_t key = edge < 0 ? 0 : std::min<int64_t>(1023, int64_t{edge} * 1023 / ramp);
      if (noise) key = std::clamp<int64_t>(key + runner::uniform(seed, -noise, noise), 0, 1023);
      line.k[x] = static_cast<uint16_t>(key);
    }
  }
  return frame;
}

void random_frames() {
  uint64_t seed = 51;
  for (int n = 0; n < 12; ++n) {
    dve::Config cfg;
    cfg.bg_y = static_cast<int>(runner::uniform(seed, 4, 1019));
    cfg.bg_cb = static_cast<int>(runner::uniform(seed, 4, 1019));
    cfg.bg_cr = static_cast<int>(runner::uniform(seed, 4, 1019));
    Layers layers;
    for (int i = 0; i < dve::kLayers; ++i) {
      dve::LayerCfg& layer = cfg.layer[i];
      layer.enable = runner::uniform(seed, 0, 7) != 0;
      layer.border_en = runner::uniform(seed, 0, 1);
      layer.shadow_en = runner::uniform(seed, 0, 2) != 0;
      layer.clip = static_cast<int>(runner::uniform(seed, 0, 1) ? 0 : runner::uniform(seed, 0, 200));
      layer.gain = static_cast<int>(runner::uniform(seed, 0, 1) ? 256 : runner::uniform(seed, 100, 1200));
      layer.border_width = static_cast<int>(runner::uniform(seed, 0, 4));
      layer.border_y = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.border_cb = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.border_cr = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.softness = static_cast<int>(runner::uniform(seed, 0, 4));
      layer.dx = static_cast<int>(runner::uniform(seed, -64, 64));
      layer.dy = static_cast<int>(runner::uniform(seed, 0, 16));
      layer.density = static_cast<int>(runner::uniform(seed, 0, 1023));
      layer.shadow_y = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.shadow_cb = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.shadow_cr = static_cast<int>(runner::uniform(seed, 4, 1019));
      layer.bias = static_cast<int>(runner::uniform(seed, 0, 1) ? runner::uniform(seed, 0, 40)
                                                                 : runner::uniform(seed, 0, 0xFFFF));
      layers[i] = random_layer(seed);
    }
    same_frames(dve::composite_frame(kRaster, cfg, layers), Reference(cfg, layers).frame(),
                "random frame " + std::to_string(n));
  }
}

[[maybe_unused]] const bool registered[] = {
    runner::add("composite: single opaque layer over the background", single_opaque_layer),
    runner::add("composite: layer with its border", layer_with_border),
    runner::add("composite: shadow offset by dx and dy", shadow_offset_by_dx_and_dy),
    runner::add("composite: shadow softness normalizes each column", shadow_softness_normalizes_columns),
    runner::add("composite: key edge between the samples of a pair", key_edge_inside_a_pair),
    runner::add("composite: invalid line drops the layer", invalid_line_drops_the_layer),
    runner::add("composite: bad line shapes the line four above", bad_line_shapes_the_line_four_above),
    runner::add("composite: a run of bad lines shapes one line", run_of_bad_lines_shapes_one_line),
    runner::add("composite: every layer absent gives the absent-layer line", every_layer_absent),
    runner::add("composite: tilted layer keeps its shadow offset", tilted_layer_keeps_its_shadow_offset),
    runner::add("composite: intersecting layers stay adjacent in their ramp", intersection_ramp_keeps_layers_adjacent),
    runner::add("composite: steep pair elsewhere keeps the shadow on the backdrop",
                steep_pair_keeps_the_shadow_on_the_backdrop),
    runner::add("composite: third layer's shadow stays out of an intersecting pair", third_shadow_stays_out_of_the_pair),
    runner::add("composite of a full 1080-line frame", full_frame),
    runner::add("composite against an independent composite", random_frames),
};

}  // namespace
