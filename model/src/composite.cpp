#include "dve_model.h"

#include <algorithm>

namespace dve {

namespace {

constexpr int kNormal[5] = {315, 105, 63, 45, 35};

struct LayerState {
  LayerCfg cfg;
  bool in_frame = false;
  std::vector<uint8_t> valid;    // per active line
  std::vector<uint8_t> started;  // per active line, set on every valid line too
  std::vector<uint16_t> kg;      // processed key, zero on invalid lines
  std::vector<uint16_t> ring;    // 9-bit ring key, zero on lines not started and after a cut
  std::vector<uint16_t> kb;      // current line
  std::vector<uint16_t> ks;      // current line
};

void load_layer(LayerState& state, const LayerFrame& frame, int lines) {
  state.valid.assign(lines, 0);
  state.started.assign(lines, 0);
  state.kg.assign(static_cast<size_t>(lines) * kActive, 0);
  state.ring.assign(static_cast<size_t>(lines) * kActive, 0);
  state.kb.assign(kActive, 0);
  state.ks.assign(kActive, 0);

  int stored = std::min<int>(lines, static_cast<int>(frame.lines.size()));
  for (int y = 0; y < stored; ++y) {
    const LayerLine& line = frame.lines[y];
    if (!line.valid && !line.started) continue;
    state.valid[y] = line.valid;
    state.started[y] = 1;
    int samples = line.valid ? kActive : 2 * std::clamp(line.pairs, 0, kPairs);
    uint16_t* kg = &state.kg[static_cast<size_t>(y) * kActive];
    uint16_t* ring = &state.ring[static_cast<size_t>(y) * kActive];
    for (int x = 0; x < samples; ++x) {
      int key = key_gain(line.k[x] & 0x3FF, state.cfg.clip, state.cfg.gain);
      if (line.valid) kg[x] = static_cast<uint16_t>(key);
      ring[x] = static_cast<uint16_t>(key >> 1);
    }
  }
}

// row v of the windows of output line y; the lowest row, y + 4, counts once started
// when the line above it is valid
bool row_counts(const LayerState& state, int v, int y) {
  return v == y + 4 ? state.started[v] && state.valid[v - 1] : state.valid[v];
}

// square maximum, vertical pass then horizontal
void border_line(LayerState& state, int y, int lines, std::vector<uint16_t>& column) {
  int r = state.cfg.border_width;
  std::fill(column.begin(), column.end(), 0);
  for (int v = std::max(0, y - r); v <= std::min(lines - 1, y + r); ++v) {
    if (!row_counts(state, v, y)) continue;
    const uint16_t* ring = &state.ring[static_cast<size_t>(v) * kActive];
    for (int x = 0; x < kActive; ++x) column[x] = std::max(column[x], ring[x]);
  }

  for (int x = 0; x < kActive; ++x) {
    uint16_t m = 0;
    for (int u = std::max(0, x - r); u <= std::min(kActive - 1, x + r); ++u) m = std::max(m, column[u]);
    state.kb[x] = static_cast<uint16_t>(border_key(m));
  }
}

// column sums normalized per column, then a box sum over the prefix
void shadow_line(LayerState& state, int y, int lines, uint32_t m, std::vector<uint32_t>& column,
                 std::vector<uint64_t>& prefix) {
  int s = state.cfg.softness;
  int dx = state.cfg.dx;
  int centre = y - state.cfg.dy;

  std::fill(column.begin(), column.end(), 0);
  for (int v = std::max(0, centre - s); v <= std::min(lines - 1, centre + s); ++v) {
    if (!row_counts(state, v, y)) continue;
    const uint16_t* ring = &state.ring[static_cast<size_t>(v) * kActive];
    for (int x = 0; x < kActive; ++x) column[x] += ring[x];
  }

  prefix[0] = 0;
  for (int u = 0; u < kActive; ++u)
    prefix[u + 1] = prefix[u] + static_cast<uint64_t>(column[u]) * kNormal[s];

  for (int x = 0; x < kActive; ++x) {
    int low = std::max(0, x - dx - s);
    int high = std::min(kActive - 1, x - dx + s);
    uint64_t box = high >= low ? prefix[high + 1] - prefix[low] : 0;
    state.ks[x] = static_cast<uint16_t>(shadow_key(box, m));
  }
}

}  // namespace

OutputFrame composite_frame(const Raster& r, const Config& cfg,
                            const std::array<LayerFrame, kLayers>& layers) {
  int lines = r.active_lines();
  FrameSetup setup = frame_setup(cfg, layers);

  std::array<LayerState, kLayers> state;
  for (int i = 0; i < kLayers; ++i) {
    state[i].cfg = applied_settings(cfg.layer[i]);
    state[i].in_frame = setup.present[i];
    if (state[i].in_frame) load_layer(state[i], layers[i], lines);
  }

  const std::array<int, 3> bg = {cfg.bg_y & 0x3FF, cfg.bg_cb & 0x3FF, cfg.bg_cr & 0x3FF};
  std::vector<uint16_t> maximum(kActive);
  std::vector<uint32_t> sum(kActive);
  std::vector<uint64_t> prefix(kActive + 1);

  OutputFrame out;
  out.lines.resize(lines);
  for (int y = 0; y < lines; ++y) {
    std::array<bool, kLayers> present{};

    // border and shadow keys of the line
    for (int i = 0; i < kLayers; ++i) {
      LayerState& layer = state[i];
      present[i] = layer.in_frame && layer.valid[y];
      if (!present[i]) continue;
      if (layer.cfg.border_en)
        border_line(layer, y, lines, maximum);
      else
        std::fill(layer.kb.begin(), layer.kb.end(), 0);
      if (layer.cfg.shadow_en)
        shadow_line(layer, y, lines, setup.m[i], sum, prefix);
      else
        std::fill(layer.ks.begin(), layer.ks.end(), 0);
    }

    // items and blend, lane 0 at the even sample and lane 1 at the odd
    OutputLine& line = out.lines[y];
    for (int p = 0; p < kPairs; ++p) {
      for (int lane = 0; lane < 2; ++lane) {
        int x = 2 * p + lane;
        int nch = lane == 0 ? 3 : 1;
        std::array<int, kItems> key{};
        std::array<std::array<int32_t, 3>, kItems> f18{};
        std::array<uint32_t, kItems> d{};

        for (int i = 0; i < kLayers; ++i) {
          if (!present[i]) continue;
          const LayerState& layer = state[i];
          const LayerLine& video = layers[i].lines[y];
          const LayerCfg& lc = layer.cfg;
          uint32_t w32 = plane_w32(layers[i].plane, x, y);

          std::array<int, 3> pixel = {video.y[x] & 0x3FF, video.c[2 * p] & 0x3FF,
                                      video.c[2 * p + 1] & 0x3FF};
          std::array<int, 3> border = {lc.border_y, lc.border_cb, lc.border_cr};
          Item item = layer_item(nch, layer.kg[static_cast<size_t>(y) * kActive + x], layer.kb[x],
                                 pixel, border, w32);
          key[i] = item.key;
          f18[i] = item.f18;
          d[i] = item.d;

          std::array<int, 3> colour = {lc.shadow_y, lc.shadow_cb, lc.shadow_cr};
          uint32_t w32s = w32 + static_cast<uint32_t>(setup.delta[i]);
          Item shadow = shadow_item(nch, layer.ks[x], colour, w32s);
          key[kLayers + i] = shadow.key;
          f18[kLayers + i] = shadow.f18;
          d[kLayers + i] = shadow.d;
        }

        Placement placement = place_shadows(d, key, setup);
        LaneResult result = blend_pixel(nch, key, f18, placement.d, setup, bg, placement.placed);
        if (lane == 0) {
          line.y[x] = static_cast<uint16_t>(result.fill[0]);
          line.c[x] = static_cast<uint16_t>(result.fill[1]);
          line.c[x + 1] = static_cast<uint16_t>(result.fill[2]);
        } else {
          line.y[x] = static_cast<uint16_t>(result.fill[0]);
        }
        line.k[x] = static_cast<uint16_t>(result.key);
      }
    }
  }
  return out;
}

}  // namespace dve
