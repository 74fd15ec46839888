#include <algorithm>
#include <cstdio>
#include <limits>
#include <stdexcept>

#include "bench.h"

namespace tb {

Checker::Checker(const Timing& timing, std::set<int> offsets) : timing_(timing), offsets_(std::move(offsets)) {
  size_t size = size_t(timing.raster.h_total) * 2 + 64;
  fill_ring_.assign(size, 0);
  key_ring_.assign(size, 0);
}

int Checker::chosen(int64_t frame) const {
  auto it = chosen_.find(frame);
  return it == chosen_.end() ? -1 : it->second;
}

const std::vector<uint32_t>& Checker::words(int64_t frame, int variant, int line, bool key) {
  const dve::Raster& r = timing_.raster;
  bool active = line >= r.v_first && line <= r.v_last;
  if (!active) variant = 0;
  auto id = std::make_tuple(frame, variant, line, key);
  auto it = formatted_.find(id);
  if (it != formatted_.end()) return it->second;
  const dve::OutputLine* out = nullptr;
  if (active) out = &frames_.at(frame).variants[size_t(variant)]->lines[size_t(line - r.v_first)];
  return formatted_[id] = dve::format_line(r, line, out, key);
}

int64_t Checker::count(int64_t frame, int variant, int line, int offset, bool print) {
  const int h = timing_.raster.h_total;
  int64_t first = timing_.index(frame, line, 0) + int64_t(kDelayLines) * h + kLaunch + offset;
  const std::vector<uint32_t>& fill = words(frame, variant, line, false);
  const std::vector<uint32_t>& key = words(frame, variant, line, true);
  int64_t bad = 0;
  for (int s = 0; s < h; ++s) {
    size_t slot = size_t((first + s) % int64_t(fill_ring_.size()));
    for (int bus = 0; bus < 2; ++bus) {
      uint32_t want = bus ? key[size_t(s)] : fill[size_t(s)];
      uint32_t got = bus ? key_ring_[slot] : fill_ring_[slot];
      if (want == got) continue;
      ++bad;
      if (print && printed_ < 20) {
        std::printf("mismatch: frame %lld line %d sample %d %s bus expected 0x%05x got 0x%05x\n", (long long)frame,
                    line, s, bus ? "key" : "fill", want, got);
        ++printed_;
      }
    }
  }
  return bad;
}

// a bus that matches its expected active samples moved by a few samples points at a lost
// or doubled pair rather than at the arithmetic
std::string Checker::hint(int64_t frame, int variant, int line, int offset) {
  const dve::Raster& r = timing_.raster;
  if (line < r.v_first || line > r.v_last) return "";
  int64_t first = timing_.index(frame, line, 0) + int64_t(kDelayLines) * r.h_total + kLaunch + offset;
  std::string text;
  for (int bus = 0; bus < 2; ++bus) {
    const std::vector<uint32_t>& want = words(frame, variant, line, bus == 1);
    const std::vector<uint32_t>& ring = bus ? key_ring_ : fill_ring_;
    auto matching = [&](int shift) {
      int same = 0;
      for (int x = 8; x < dve::kActive - 8; ++x)
        same += ring[size_t((first + x) % int64_t(ring.size()))] == want[size_t(x - shift)];
      return same * 100 / (dve::kActive - 16);
    };
    if (matching(0) >= 50) continue;
    for (int shift = -4; shift <= 4; ++shift) {
      if (shift != 0 && matching(shift) >= 95) {
        text += std::string(", ") + (bus ? "key" : "fill") + " matches the expected line moved by " +
                std::to_string(shift) + " samples";
        break;
      }
    }
  }
  return text;
}

void Checker::sample(int64_t k, uint32_t fill, uint32_t key) {
  size_t slot = size_t(k % int64_t(fill_ring_.size()));
  fill_ring_[slot] = fill;
  key_ring_[slot] = key;
  int latest = *offsets_.rbegin();
  Position p = timing_.position(k - int64_t(kDelayLines) * timing_.raster.h_total - kLaunch - latest);
  if (p.sample == timing_.raster.h_total - 1) finish_line(p.frame, p.line);
}

void Checker::finish_line(int64_t frame, int line) {
  auto want = wanted_.find(frame);
  if (want == wanted_.end() || !want->second) return;
  auto e = frames_.find(frame);
  if (e == frames_.end()) {
    if (!provider) throw std::runtime_error("no expectation for frame " + std::to_string(frame));
    e = frames_.emplace(frame, provider(frame)).first;
  }
  std::set<int>& live = live_[frame];
  if (line == 1) {
    live.clear();
    for (size_t v = 0; v < e->second.variants.size(); ++v) live.insert(int(v));
  }

  // offset: the first clean line fixes it, and any later move is a step
  std::vector<int> tries;
  if (offset_) tries.push_back(*offset_);
  for (int o : offsets_)
    if (!offset_ || o != *offset_) tries.push_back(o);

  int64_t best = std::numeric_limits<int64_t>::max();
  int best_offset = tries.front(), best_variant = *live.begin();
  std::set<int> clean;
  for (int o : tries) {
    for (int v : live) {
      int64_t bad = count(frame, v, line, o, false);
      if (bad < best) {
        best = bad;
        best_offset = o;
        best_variant = v;
      }
      if (bad == 0 && (!offset_ || o == *offset_)) clean.insert(v);
    }
    if (!clean.empty()) break;
    if (offset_) break;
  }

  ++lines_;
  if (!clean.empty()) {
    if (!offset_) {
      offset_ = best_offset;
      std::printf("checker: output delay %d samples beyond %d lines, from frame %lld line %d\n", *offset_,
                  kDelayLines, (long long)frame, line);
    }
    live = clean;
  } else {
    int at = offset_ ? *offset_ : best_offset;
    int64_t bad = count(frame, best_variant, line, at, true);
    bool stepped = false;
    if (offset_)
      for (int o : offsets_)
        for (int v : live)
          if (!stepped && o != *offset_ && count(frame, v, line, o, false) == 0) {
            stepped = true;
            std::printf("checker: output stepped from offset %d to %d at frame %lld line %d\n", *offset_, o,
                        (long long)frame, line);
          }
    if (stepped) ++steps_;
    mismatches_ += bad;
    ++lines_failed_;
    if (printed_ < 40) {
      std::printf("checker: frame %lld line %d has %lld mismatching samples (variant %s)%s\n", (long long)frame, line,
                  (long long)bad, e->second.names[size_t(best_variant)].c_str(),
                  hint(frame, best_variant, line, at).c_str());
      ++printed_;
    }
  }

  if (line == timing_.raster.v_total) {
    chosen_[frame] = *live.begin();
    for (auto it = formatted_.begin(); it != formatted_.end();)
      it = std::get<0>(it->first) <= frame ? formatted_.erase(it) : std::next(it);
    frames_.erase(frame);
    if (on_frame) on_frame(frame);
  }
}

}  // namespace tb
