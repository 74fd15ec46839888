#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "bench.h"

namespace tb {

int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  if ((a % b != 0) && ((a < 0) != (b < 0))) --q;
  return q;
}

Timing::Timing(bool fmt, bool full)
    : raster(full ? dve::Raster::full(fmt) : dve::Raster::short_frame(fmt)),
      fmt5994(fmt),
      sample_ps(1e6 / 148.5 * (fmt ? 1.001 : 1.0)) {}

void Timing::change_format(int64_t frame) {
  if (frame < 1) throw std::runtime_error("a format change needs a frame before it");
  bool full = raster.v_total != dve::Raster::short_frame(fmt5994).v_total;
  after_ = full ? dve::Raster::full(!fmt5994) : dve::Raster::short_frame(!fmt5994);
  after_ps_ = 1e6 / 148.5 * (fmt5994 ? 1.0 : 1.001);
  change_index_ = frame * frame_samples();
  change_frame_ = frame;
}

int64_t Timing::frame_start(int64_t frame) const {
  if (!changed() || frame <= change_frame_) return frame * frame_samples();
  return change_index_ + (frame - change_frame_) * frame_samples(change_frame_);
}

int64_t Timing::index(int64_t frame, int line, int sample) const {
  return frame_start(frame) + int64_t(line - 1) * h_total(frame) + sample;
}

Position Timing::position(int64_t index) const {
  int64_t frame = 0;
  if (changed() && index >= change_index_)
    frame = change_frame_ + floor_div(index - change_index_, frame_samples(change_frame_));
  else
    frame = floor_div(index, frame_samples());
  int64_t rest = index - frame_start(frame);
  int h = h_total(frame);
  return {frame, int(rest / h) + 1, int(rest % h)};
}

double Timing::start_time(double u) const {
  if (!changed() || u < double(change_index_)) return u * sample_ps;
  return double(change_index_) * sample_ps + (u - double(change_index_)) * after_ps_;
}

double Timing::start_index(double t) const {
  double at = double(change_index_) * sample_ps;
  if (!changed() || t < at) return t / sample_ps;
  return double(change_index_) + (t - at) / after_ps_;
}

int64_t Timing::setup_index(int64_t frame) const {
  return index(frame, raster.setup_line + kDelayLines, 0) - kPRing;
}

// scene file

namespace {

int64_t number(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("bad number '" + text + "'");
  return value;
}

double real(const std::string& text) {
  size_t used = 0;
  double value = std::stod(text, &used);
  if (used != text.size()) throw std::runtime_error("bad number '" + text + "'");
  return value;
}

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

uint64_t hash(uint64_t a, uint64_t b, uint64_t c, uint64_t d, uint64_t e) {
  return mix(mix(mix(mix(mix(a) ^ b) ^ c) ^ d) ^ e);
}

}  // namespace

Scene Scene::load(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open scene " + path);
  Scene s;
  std::string text;
  int line_number = 0;
  while (std::getline(in, text)) {
    ++line_number;
    auto hash_at = text.find('#');
    if (hash_at != std::string::npos) text.resize(hash_at);
    std::istringstream fields(text);
    std::vector<std::string> f;
    for (std::string word; fields >> word;) f.push_back(word);
    if (f.empty()) continue;
    auto need = [&](size_t n) {
      if (f.size() < n) throw std::runtime_error(path + ":" + std::to_string(line_number) + ": too few fields");
    };
    auto layer_index = [&](const std::string& w) {
      int i = int(number(w));
      if (i < 0 || i >= kLinks) throw std::runtime_error(path + ":" + std::to_string(line_number) + ": bad link");
      return i;
    };
    const std::string& key = f[0];
    try {
      if (key == "name") {
        need(2);
        s.name = f[1];
      } else if (key == "format") {
        need(2);
        if (f[1] != "50" && f[1] != "5994") throw std::runtime_error("format is 50 or 5994");
        s.fmt5994 = f[1] == "5994";
      } else if (key == "raster") {
        need(2);
        if (f[1] != "short" && f[1] != "full") throw std::runtime_error("raster is short or full");
        s.full = f[1] == "full";
      } else if (key == "frames") {
        need(2);
        s.frames = number(f[1]);
      } else if (key == "check") {
        need(3);
        s.check_first = number(f[1]);
        s.check_last = number(f[2]);
      } else if (key == "seed") {
        need(2);
        s.seed = uint32_t(number(f[1]));
      } else if (key == "expect") {
        need(2);
        s.expect_fail = f[1] == "fail";
        for (size_t i = 2; i < f.size(); ++i) s.reason += (i > 2 ? " " : "") + f[i];
      } else if (key == "link") {
        need(2);
        LinkSpec& l = s.links[layer_index(f[1])];
        for (size_t i = 2; i < f.size();) {
          const std::string& opt = f[i];
          if (opt == "align") {
            need(i + 2);
            l.align = int(number(f[i + 1]));
            i += 2;
          } else if (opt == "phase") {
            need(i + 2);
            l.phase_ps = real(f[i + 1]);
            i += 2;
          } else if (opt == "drift") {
            need(i + 3);
            l.drift_ps = real(f[i + 1]);
            l.drift_period_us = real(f[i + 2]);
            i += 3;
          } else if (opt == "polarity") {
            need(i + 2);
            l.clock_polarity = int(number(f[i + 1]));
            i += 2;
          } else if (opt == "skew") {
            need(i + 1 + kPairs);
            std::array<double, kPairs> skew{};
            for (int p = 0; p < kPairs; ++p) skew[p] = real(f[i + 1 + p]);
            l.skew_ps = skew;
            i += 1 + kPairs;
          } else {
            throw std::runtime_error("unknown link option " + opt);
          }
        }
      } else if (key == "layer") {
        need(3);
        LayerSpec& l = s.layers[layer_index(f[1])];
        const std::string& what = f[2];
        if (what == "video") {
          need(4);
          if (f[3] == "flat") {
            need(7);
            l.video = {VideoSpec::Flat, int(number(f[4])), int(number(f[5])), int(number(f[6])), 0};
          } else if (f[3] == "ramp" || f[3] == "noise") {
            need(5);
            l.video.kind = f[3] == "ramp" ? VideoSpec::Ramp : VideoSpec::Noise;
            l.video.seed = uint32_t(number(f[4]));
          } else {
            throw std::runtime_error("unknown video " + f[3]);
          }
        } else if (what == "key") {
          need(4);
          KeyShape k;
          if (f[3] == "fill") {
            need(5);
            k.kind = KeyShape::Fill;
            k.value = int(number(f[4]));
          } else if (f[3] == "rect" || f[3] == "ellipse") {
            need(10);
            k.kind = f[3] == "rect" ? KeyShape::Rect : KeyShape::Ellipse;
            k.x0 = real(f[4]);
            k.y0 = real(f[5]);
            k.x1 = real(f[6]);
            k.y1 = real(f[7]);
            k.value = int(number(f[8]));
            k.soft = real(f[9]);
            if (f.size() >= 12) {
              k.vx = real(f[10]);
              k.vy = real(f[11]);
            }
          } else if (f[3] == "noise") {
            need(7);
            k.kind = KeyShape::Noise;
            k.seed = uint32_t(number(f[4]));
            k.low = int(number(f[5]));
            k.high = int(number(f[6]));
          } else {
            throw std::runtime_error("unknown key " + f[3]);
          }
          l.keys.push_back(k);
        } else if (what == "plane") {
          need(6);
          l.plane = {int32_t(number(f[3])), int32_t(number(f[4])), int32_t(number(f[5]))};
          if (f.size() >= 9) {
            l.step_a = number(f[6]);
            l.step_b = number(f[7]);
            l.step_c = number(f[8]);
          }
        } else if (what == "plane_at") {
          need(7);
          l.plane_at[number(f[3])] = {int32_t(number(f[4])), int32_t(number(f[5])), int32_t(number(f[6]))};
        } else {
          throw std::runtime_error("unknown layer field " + what);
        }
      } else if (key == "peek") {
        need(5);
        SpiOp op;
        op.frame = number(f[1]);
        op.line = int(number(f[2]));
        op.sample = int(number(f[3]));
        op.address = int(number(f[4]));
        op.read = true;
        op.print = true;
        s.spi.push_back(op);
      } else if (key == "write" || key == "read") {
        need(6);
        SpiOp op;
        op.frame = number(f[1]);
        op.line = int(number(f[2]));
        op.sample = int(number(f[3]));
        op.address = int(number(f[4]));
        op.read = key == "read";
        if (op.read) {
          op.check = true;
          op.expect = int(number(f[5]));
          if (f.size() >= 7) op.mask = int(number(f[6]));
        } else {
          op.data = int(number(f[5]));
        }
        s.spi.push_back(op);
      } else if (key == "write_after_reset" || key == "read_after_reset") {
        need(4);
        if (s.resets.empty()) throw std::runtime_error(key + " with no reset above it");
        SpiOp op;
        op.after_reset = int(number(f[1]));
        op.reset_index = int(s.resets.size()) - 1;
        op.address = int(number(f[2]));
        op.read = key == "read_after_reset";
        if (op.read) {
          op.check = true;
          op.expect = int(number(f[3]));
          if (f.size() >= 5) op.mask = int(number(f[4]));
        } else {
          op.data = int(number(f[3]));
        }
        s.spi.push_back(op);
      } else if (key == "error") {
        need(6);
        s.errors.push_back({layer_index(f[1]), number(f[2]), int(number(f[3])), int(number(f[4])), f[5]});
      } else if (key == "clockstop") {
        need(6);
        s.stops.push_back({layer_index(f[1]), number(f[2]), int(number(f[3])), int(number(f[4])), real(f[5])});
      } else if (key == "refloss") {
        need(4);
        s.ref_losses.push_back({number(f[1]), int(number(f[2])), int(number(f[3]))});
      } else if (key == "reset") {
        need(5);
        s.resets.push_back({number(f[1]), int(number(f[2])), int(number(f[3])), real(f[4])});
      } else if (key == "status") {
        need(5);
        s.status_checks.push_back({number(f[1]), int(number(f[2])), int(number(f[3])), int(number(f[4])),
                                   f.size() >= 6 ? int(number(f[5])) : 0});
      } else if (key == "glide") {
        need(6);
        s.glides.push_back({layer_index(f[1]), number(f[2]), int(number(f[3])), int(number(f[4])), int(number(f[5]))});
        if (s.glides.back().lines < 1) throw std::runtime_error("a glide takes at least one line");
      } else if (key == "step") {
        need(5);
        AlignStep a;
        a.link = layer_index(f[1]);
        a.frame = number(f[2]);
        a.line = int(number(f[3]));
        a.align = int(number(f[4]));
        s.align_steps.push_back(a);
      } else if (key == "ref_move") {
        need(4);
        s.ref_moves.push_back({number(f[1]), int(number(f[2])), int(number(f[3]))});
      } else if (key == "genlock_stop") {
        need(4);
        s.genlock_stops.push_back({number(f[1]), int(number(f[2])), int(number(f[3]))});
      } else if (key == "delay") {
        need(2);
        s.delay = int(number(f[1]));
      } else if (key == "realign") {
        need(3);
        Realign r;
        r.first = number(f[1]);
        r.offset = int(number(f[2]));
        r.last = f.size() >= 4 ? number(f[3]) : r.first;
        if (r.last < r.first) throw std::runtime_error("realign window ends before it starts");
        s.realigns.push_back(r);
      } else if (key == "timing") {
        need(3);
        s.timing_only.push_back({number(f[1]), number(f[2])});
      } else if (key == "stream") {
        need(4);
        StreamSpan span;
        span.first = number(f[1]);
        span.last = number(f[2]);
        for (size_t i = 3; i < f.size(); ++i) {
          if (f[i] == "blank")
            span.blank = true;
          else if (f[i] == "reset")
            span.reset = true;
          else if (f[i] != "loose")
            throw std::runtime_error("stream mode is blank, loose or reset");
        }
        s.streams.push_back(span);
      } else if (key == "standard") {
        need(3);
        s.standards.push_back({number(f[1]), number(f[2])});
      } else if (key == "format_change") {
        need(2);
        s.format_change = number(f[1]);
      } else if (key == "resets") {
        need(3);
        ResetCount c;
        c.domain = f[1];
        c.low = int(number(f[2]));
        c.high = f.size() >= 4 ? int(number(f[3])) : c.low;
        s.reset_counts.push_back(c);
      } else if (key == "first_cycle") {
        need(4);
        s.first_cycles.push_back({f[1], f[2], uint32_t(number(f[3]))});
      } else if (key == "shadow_visible" || key == "shadow_hidden" || key == "shadow_mixed" ||
                 key == "border_visible" || key == "border_hidden") {
        need(6);
        PictureCheck c;
        c.frame = number(f[1]);
        c.layer = layer_index(f[2]);
        c.visible = key != "shadow_hidden" && key != "border_hidden";
        c.border = key.rfind("border", 0) == 0;
        c.mixed = key == "shadow_mixed";
        c.x0 = int(number(f[3]));
        c.x1 = int(number(f[4]));
        c.y = int(number(f[5]));
        if (c.x1 < c.x0) throw std::runtime_error("pixel range ends before it starts");
        s.picture_checks.push_back(c);
      } else if (key == "nocheck") {
        need(3);
        s.nocheck.push_back({number(f[1]), number(f[2])});
      } else if (key == "ref_h_offset") {
        need(2);
        s.ref_h_offset_ps = real(f[1]);
      } else if (key == "ref_h_width") {
        need(2);
        s.ref_h_width = int(number(f[1]));
      } else if (key == "window") {
        need(2);
        s.window_ps = real(f[1]);
      } else if (key == "relock") {
        need(2);
        s.relock_frames = real(f[1]);
      } else if (key == "offsets") {
        need(2);
        s.offsets.clear();
        for (size_t i = 1; i < f.size(); ++i) s.offsets.insert(int(number(f[i])));
      } else if (key == "osc_ppm") {
        need(2);
        s.osc_ppm = real(f[1]);
      } else {
        throw std::runtime_error("unknown keyword " + key);
      }
    } catch (const std::invalid_argument&) {
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": bad number");
    } catch (const std::runtime_error& e) {
      std::string what = e.what();
      if (what.rfind(path, 0) == 0) throw;
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + what);
    }
  }
  if (s.name.empty()) throw std::runtime_error(path + ": scene has no name");
  if (s.check_last >= s.frames || s.check_first > s.check_last)
    throw std::runtime_error(path + ": check range outside the frames simulated");
  for (const StreamSpan& span : s.streams)
    if (span.first < s.check_first || span.last >= s.check_last || span.last < span.first)
      throw std::runtime_error(path + ": a stream span must lie inside the checked frames, with a frame after it");
  for (const StandardSpan& span : s.standards)
    if (span.first < s.check_first || span.last >= s.check_last || span.last < span.first)
      throw std::runtime_error(path + ": a standard span must lie inside the checked frames, with a frame after it");
  if (!s.standards.empty() && s.format_change)
    throw std::runtime_error(path + ": a standard span takes no format change");
  return s;
}

// content

Content::Content(const Scene& scene, const Timing& timing) : scene_(scene), timing_(timing) {}

dve::Plane Content::plane(int64_t frame, int layer) const {
  const LayerSpec& spec = scene_.layers[layer];
  auto at = spec.plane_at.find(frame);
  if (at != spec.plane_at.end()) return at->second;
  dve::Plane p = spec.plane;
  p.a = int32_t(p.a + spec.step_a * frame);
  p.b = int32_t(p.b + spec.step_b * frame);
  p.c = int32_t(uint32_t(int64_t(p.c) + spec.step_c * frame));
  return p;
}

dve::Header Content::header(int64_t frame, int layer) const {
  dve::Header h;
  h.buffer_bit = (frame & 1) != 0;
  h.frame_count = int(frame & 0x7FFF);
  h.plane = plane(frame, layer);
  return h;
}

const dve::LayerFrame& Content::frame(int64_t frame, int layer) {
  auto key = std::make_pair(frame, layer);
  auto it = cache_.find(key);
  if (it != cache_.end()) return it->second;
  while (cache_.size() >= 3 * kLinks) cache_.erase(cache_.begin());
  dve::LayerFrame& out = cache_[key];
  render(frame, layer, out);
  return out;
}

void Content::render(int64_t frame, int layer, dve::LayerFrame& out) const {
  const LayerSpec& spec = scene_.layers[layer];
  const int lines = timing_.raster.active_lines();
  out.coeff_valid = true;
  out.plane = plane(frame, layer);
  out.lines.assign(lines, dve::LayerLine{});
  const uint64_t seed = scene_.seed;

  for (int y = 0; y < lines; ++y) {
    dve::LayerLine& line = out.lines[y];
    line.valid = true;

    // video
    for (int x = 0; x < dve::kActive; ++x) {
      int luma = 0x200, chroma = 0x200;
      const VideoSpec& v = spec.video;
      if (v.kind == VideoSpec::Flat) {
        luma = v.y;
        chroma = (x & 1) ? v.cr : v.cb;
      } else if (v.kind == VideoSpec::Ramp) {
        luma = 64 + (x * 876 / 1919 + y * 29 + int(v.seed) * 101 + int(frame) * 7) % 877;
        chroma = 64 + ((x >> 1) * 3 + y * 37 + int(v.seed) * 53 + (x & 1) * 311) % 897;
      } else {
        uint64_t h = hash(seed ^ v.seed, uint64_t(frame), uint64_t(layer), uint64_t(y), uint64_t(x));
        luma = 4 + int(h % 1016);
        chroma = 4 + int((h >> 20) % 1016);
      }
      line.y[x] = uint16_t(luma);
      line.c[x] = uint16_t(chroma);
    }

    // key, the largest of its shapes
    for (int x = 0; x < dve::kActive; ++x) {
      int key = 0;
      for (const KeyShape& k : spec.keys) {
        double value = 0;
        double dx = k.vx * double(frame), dy = k.vy * double(frame);
        switch (k.kind) {
          case KeyShape::Fill:
            value = k.value;
            break;
          case KeyShape::Rect: {
            double ox = std::max({k.x0 + dx - x, x - (k.x1 + dx - 1), 0.0});
            double oy = std::max({k.y0 + dy - y, y - (k.y1 + dy - 1), 0.0});
            double d = std::max(ox, oy);
            if (d == 0)
              value = k.value;
            else if (d < k.soft)
              value = k.value * (1.0 - d / k.soft);
            break;
          }
          case KeyShape::Ellipse: {
            double u = (x - (k.x0 + dx)) / k.x1, v = (y - (k.y0 + dy)) / k.y1;
            double r = std::sqrt(u * u + v * v);
            double d = (r - 1.0) * std::min(k.x1, k.y1);
            if (d <= 0)
              value = k.value;
            else if (d < k.soft)
              value = k.value * (1.0 - d / k.soft);
            break;
          }
          case KeyShape::Noise: {
            uint64_t h = hash(seed ^ k.seed, uint64_t(frame), uint64_t(layer) + 16, uint64_t(y), uint64_t(x));
            value = k.low + double(h % uint64_t(k.high - k.low + 1));
            break;
          }
        }
        key = std::max(key, int(std::lround(value)));
      }
      line.k[x] = uint16_t(std::clamp(key, 0, 1023));
    }
  }
}

}  // namespace tb
