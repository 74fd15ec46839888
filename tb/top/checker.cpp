#include <algorithm>
#include <cstdio>
#include <limits>
#include <stdexcept>

#include "bench.h"

namespace tb {

namespace {

constexpr uint32_t kBlankWord = 0x040u << 10 | 0x200u;
// the buses carry blanking words at most nine output clocks after the output reset rises
constexpr int64_t kResetFlush = 9;

bool picture_code(uint32_t code) { return code >= 4 && code <= 1019; }

uint32_t luma(uint32_t word) { return (word >> 10) & 0x3FF; }
uint32_t chroma(uint32_t word) { return word & 0x3FF; }

}  // namespace

Checker::Checker(const Timing& timing, const Scene& scene)
    : timing_(timing), offsets_(scene.offsets), realigns_(scene.realigns), realigned_(scene.realigns.size(), false) {
  if (scene.delay) {
    offset_ = *scene.delay;
    offsets_ = {*scene.delay - 1, *scene.delay, *scene.delay + 1};
  }
  for (const Realign& r : realigns_) {
    offsets_.insert(r.offset);
    offsets_.insert(r.offset - 1);
    offsets_.insert(r.offset + 1);
  }
  latest_ = *offsets_.rbegin();
  size_t size = size_t(timing.h_max()) * 6 + size_t(latest_ - *offsets_.begin()) * 2 + 256;
  fill_ring_.assign(size, 0);
  key_ring_.assign(size, 0);
  for (auto& [first, last] : scene.timing_only)
    for (int64_t f = first; f <= last; ++f) timing_only_.insert(f);
  for (const StreamSpan& span : scene.streams) {
    Stream st;
    st.span = span;
    streams_.push_back(st);
  }
  cursor_end_ = line_end(0, 1);
}

const dve::OutputLine* Checker::picture(int64_t frame, int row) const {
  auto e = frames_.find(frame);
  auto live = live_.find(frame);
  if (e == frames_.end() || live == live_.end() || live->second.size() != 1) return nullptr;
  const dve::OutputFrame& out = *e->second.variants[size_t(*live->second.begin())];
  return row >= 0 && row < int(out.lines.size()) ? &out.lines[size_t(row)] : nullptr;
}

int Checker::chosen(int64_t frame) const {
  auto it = chosen_.find(frame);
  return it == chosen_.end() ? -1 : it->second;
}

int64_t Checker::line_start(int64_t frame, int line, int offset) const {
  return timing_.index(frame, line, 0) + int64_t(kDelayLines) * timing_.h_total(frame) + kLaunch + offset;
}

int64_t Checker::line_end(int64_t frame, int line) const {
  return line_start(frame, line, latest_) + timing_.h_total(frame) - 1;
}

uint32_t Checker::ring(int64_t k, bool key) const {
  size_t slot = size_t(k % int64_t(fill_ring_.size()));
  return key ? key_ring_[slot] : fill_ring_[slot];
}

const std::vector<uint32_t>& Checker::words(int64_t frame, int variant, int line, bool key) {
  const dve::Raster& r = timing_.raster_of(frame);
  bool active = line >= r.v_first && line <= r.v_last;
  if (!active) variant = 0;
  auto id = std::make_tuple(frame, variant, line, key);
  auto it = formatted_.find(id);
  if (it != formatted_.end()) return it->second;
  const dve::OutputLine* out = nullptr;
  if (active) out = &frames_.at(frame).variants[size_t(variant)]->lines[size_t(line - r.v_first)];
  return formatted_[id] = dve::format_line(r, line, out, key);
}

// A line whose picture is not specified: every word outside the picture is compared, the
// CRC words are checked against the received samples, and picture codes must lie in 4 to
// 1019 with the key bus chroma at 0x200. Only the first `length` samples are looked at.
int64_t Checker::loose_count(const dve::Raster& r, int line, int64_t first, bool print, int length) {
  static const dve::OutputLine blank{};
  bool active = line >= r.v_first && line <= r.v_last;
  const std::vector<uint32_t> want[2] = {dve::format_line(r, line, active ? &blank : nullptr, false),
                                         dve::format_line(r, line, active ? &blank : nullptr, true)};
  uint32_t crc[2][2] = {{0, 0}, {0, 0}};
  int64_t bad = 0;
  for (int s = 0; s < std::min(length, r.h_total); ++s) {
    for (int bus = 0; bus < 2; ++bus) {
      uint32_t got = ring(first + s, bus == 1);
      if (s < 1926) {
        crc[bus][0] = dve::crc18_step(crc[bus][0], int(luma(got)));
        crc[bus][1] = dve::crc18_step(crc[bus][1], int(chroma(got)));
      }
      bool ok = true;
      if (active && s < dve::kActive) {
        ok = picture_code(luma(got)) && (bus == 1 ? chroma(got) == 0x200 : picture_code(chroma(got)));
      } else if (s == 1926 || s == 1927) {
        std::array<int, 2> y = dve::crc_words(crc[bus][0]), c = dve::crc_words(crc[bus][1]);
        ok = got == (uint32_t(y[size_t(s - 1926)]) << 10 | uint32_t(c[size_t(s - 1926)]));
      } else {
        ok = got == want[bus][size_t(s)];
      }
      if (ok) continue;
      ++bad;
      if (print && printed_ < 20) {
        std::printf("mismatch: line %d sample %d %s bus got 0x%05x, not a legal word there\n", line, s,
                    bus ? "key" : "fill", got);
        ++printed_;
      }
    }
  }
  return bad;
}

int64_t Checker::count(int64_t frame, int variant, int line, int offset, bool print) {
  const int h = timing_.h_total(frame);
  int64_t first = line_start(frame, line, offset);
  if (timing_only_.count(frame)) return loose_count(timing_.raster_of(frame), line, first, print, h);
  const std::vector<uint32_t>& fill = words(frame, variant, line, false);
  const std::vector<uint32_t>& key = words(frame, variant, line, true);
  int64_t bad = 0;
  for (int s = 0; s < h; ++s) {
    for (int bus = 0; bus < 2; ++bus) {
      uint32_t want = bus ? key[size_t(s)] : fill[size_t(s)];
      uint32_t got = ring(first + s, bus == 1);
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
  const dve::Raster& r = timing_.raster_of(frame);
  if (line < r.v_first || line > r.v_last || timing_only_.count(frame)) return "";
  int64_t first = line_start(frame, line, offset);
  std::string text;
  for (int bus = 0; bus < 2; ++bus) {
    const std::vector<uint32_t>& want = words(frame, variant, line, bus == 1);
    auto matching = [&](int shift) {
      int same = 0;
      for (int x = 8; x < dve::kActive - 8; ++x) same += ring(first + x, bus == 1) == want[size_t(x - shift)];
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
  while (k >= cursor_end_) {
    finish_line(cursor_frame_, cursor_line_);
    if (++cursor_line_ > timing_.raster_of(cursor_frame_).v_total) {
      ++cursor_frame_;
      cursor_line_ = 1;
    }
    cursor_end_ = line_end(cursor_frame_, cursor_line_);
  }
  for (Stream& st : streams_) stream_step(st, k);

  const int64_t oldest = k - int64_t(fill_ring_.size()) + 1;
  while (!waiting_.empty() && !held(waiting_.front().first)) {
    auto [frame, line] = waiting_.front();
    waiting_.pop_front();
    if (wanted(frame) && line_start(frame, line, *offsets_.begin()) < oldest) {
      std::printf("checker: frame %lld line %d was held back too long to be checked\n", (long long)frame, line);
      ++stream_errors_;
      continue;
    }
    judge_line(frame, line);
  }
}

void Checker::output_reset(bool asserted, int64_t k) {
  if (asserted)
    resets_.push_back({k, -1});
  else if (!resets_.empty() && resets_.back().second < 0)
    resets_.back().second = k;
}

// a frame of a reset span waits until the span has found where the raster loads, and the
// lines after it wait their turn
bool Checker::held(int64_t frame) const {
  for (const Stream& st : streams_)
    if (st.span.reset && !st.done && frame >= st.span.first && frame <= st.span.last) return true;
  return false;
}

void Checker::finish_line(int64_t frame, int line) {
  if (!waiting_.empty() || held(frame)) {
    waiting_.push_back({frame, line});
    return;
  }
  judge_line(frame, line);
}

void Checker::judge_line(int64_t frame, int line) {
  // a last line held back for a realignment is judged once the next frame has shown where
  // it starts
  bool switched = false;
  auto settle = [&]() {
    if (!deferred_) return;
    const dve::Raster& last_raster = timing_.raster_of(deferred_->frame);
    std::optional<LoadStep> step;
    if (switched) {
      auto own = [&](int length) {
        const std::vector<uint32_t>& fill = words(deferred_->frame, 0, last_raster.v_total, false);
        const std::vector<uint32_t>& key = words(deferred_->frame, 0, last_raster.v_total, true);
        int64_t first = line_start(deferred_->frame, last_raster.v_total, deferred_->offset);
        for (int s = 0; s < length; ++s)
          if (ring(first + s, false) != fill[size_t(s)] || ring(first + s, true) != key[size_t(s)]) return false;
        return true;
      };
      step = load_step(line_start(deferred_->frame, last_raster.v_total, deferred_->offset), last_raster,
                       2 * int64_t(last_raster.h_total), own);
      if (step && (step->next_line != 1 || step->next != line_start(frame, 1, *offset_))) step.reset();
    }
    if (step) {
      std::printf("checker: line %d of frame %lld changed length with the realignment, to %lld samples\n",
                  last_raster.v_total, (long long)deferred_->frame,
                  (long long)(step->next - line_start(deferred_->frame, last_raster.v_total, deferred_->offset)));
    } else {
      mismatches_ += deferred_->bad;
      ++lines_failed_;
      std::printf("checker: frame %lld line %d has %lld mismatching samples and %s\n",
                  (long long)deferred_->frame, last_raster.v_total, (long long)deferred_->bad,
                  switched ? "is not the step of the realignment" : "no realignment followed");
    }
    deferred_.reset();
  };
  if (deferred_ && !(line == 1 && frame == deferred_->frame + 1)) settle();

  // line 1 held back for a realignment is the step if line 2 starts at the new offset
  if (held_first_ && *held_first_ == frame && line == 2 && !judging_held_) {
    held_first_.reset();
    size_t pending_window = 0;
    while (pending_window < realigns_.size() && realigned_[pending_window]) ++pending_window;
    if (pending_window == realigns_.size() || !first_line_step(frame, pending_window)) {
      judging_held_ = true;
      judge_line(frame, 1);
      judging_held_ = false;
    }
  }

  if (!wanted(frame)) {
    settle();
    return;
  }
  const dve::Raster& r = timing_.raster_of(frame);
  auto e = frames_.find(frame);
  if (e == frames_.end()) {
    if (!provider) throw std::runtime_error("no expectation for frame " + std::to_string(frame));
    e = frames_.emplace(frame, provider(frame)).first;
  }
  std::set<int>& live = live_[frame];
  if (line == 1 && !judging_held_) {
    live.clear();
    for (size_t v = 0; v < e->second.variants.size(); ++v) live.insert(int(v));
  }
  if (line == 1 && stepped_first_.count(frame)) {
    settle();
    ++lines_;
    return;
  }

  // a planned realignment is taken on the first line of a frame in its window, and forced
  // after the window
  std::optional<size_t> pending;
  for (size_t w = 0; w < realigns_.size(); ++w)
    if (!realigned_[w]) {
      pending = w;
      break;
    }
  if (pending && line == 1 && frame >= realigns_[*pending].first) {
    const Realign& w = realigns_[*pending];
    bool forced = frame > w.last;
    bool now = forced || (offset_ && w.offset == *offset_);
    if (!now)
      for (int v : live)
        if (count(frame, v, line, w.offset, false) == 0) now = true;
    bool old_clean = false;
    if (!now && offset_)
      for (int v : live)
        if (count(frame, v, line, *offset_, false) == 0) old_clean = true;
    if (!now && !old_clean && offset_ && !deferred_ && !judging_held_) {
      held_first_ = frame;
      return;
    }
    if (now) {
      std::printf("checker: output at offset %d from frame %lld\n", w.offset, (long long)frame);
      if (forced) {
        std::printf("checker: no realignment in frames %lld to %lld\n", (long long)w.first, (long long)w.last);
        ++steps_;
      }
      switched = !forced && (!offset_ || *offset_ != w.offset);
      // a later raster ends line 1 with its SAV before line 2, so line 1 at the new offset
      // after a whole last line leaves samples between the two that no line holds
      if (switched && offset_ && w.offset > *offset_ && !deferred_) {
        std::printf("checker: line 1 of frame %lld starts %d samples after the end of the line before it\n",
                    (long long)frame, w.offset - *offset_);
        ++steps_;
      }
      offset_ = w.offset;
      realigned_[*pending] = true;
      pending.reset();
      for (size_t v = 0; v < realigns_.size(); ++v)
        if (!realigned_[v]) {
          pending = v;
          break;
        }
    }
  }
  settle();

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
  } else if (pending && line == r.v_total && frame + 1 >= realigns_[*pending].first &&
             frame + 1 <= realigns_[*pending].last + 1) {
    deferred_ = Deferred{frame, count(frame, best_variant, line, offset_ ? *offset_ : best_offset, false),
                         offset_ ? *offset_ : best_offset};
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

  if (line == r.v_total) {
    chosen_[frame] = *live.begin();
    for (auto it = formatted_.begin(); it != formatted_.end();)
      it = std::get<0>(it->first) <= frame ? formatted_.erase(it) : std::next(it);
    frames_.erase(frame);
    if (on_frame) on_frame(frame);
  }
}

// stream spans

std::optional<int> Checker::eav_line(int64_t at) const {
  for (int bus = 0; bus < 2; ++bus) {
    bool key = bus == 1;
    uint32_t xyz = ring(at + 3, key);
    if (ring(at, key) != 0xFFFFFu || ring(at + 1, key) != 0 || ring(at + 2, key) != 0) return std::nullopt;
    if (luma(xyz) != chroma(xyz) || (luma(xyz) & 0x240) != 0x240) return std::nullopt;
  }
  uint32_t ln0 = luma(ring(at + 4, false)), ln1 = luma(ring(at + 5, false));
  int line = int((ln0 >> 2) & 0x7F) | int((ln1 >> 2) & 0xF) << 7;
  std::array<int, 2> words = dve::line_number_words(line);
  if (int(ln0) != words[0] || int(ln1) != words[1]) return std::nullopt;
  // the EAV after the active samples of line n carries n + 1
  return line == 1 ? timing_.raster.v_total : line - 1;
}

// The line that a full load ends, as in the specification's table of the step: its own words
// up to its SAV, or up to the new raster's SAV where that comes first, then blanking and that
// SAV. Line 1 of the new raster follows, or line 2 where the line ran past its own length.
// own(n) tells whether the first n samples are the line's own words. The new raster is taken
// to have the line's format, because no scene loads in the frame of a format change.
std::optional<Checker::LoadStep> Checker::load_step(int64_t at, const dve::Raster& r, int64_t most,
                                                    const std::function<bool(int)>& own) const {
  const int h = r.h_total;
  std::optional<int> next_line;
  int64_t next = 0;
  for (int64_t e = at + 1921; e <= at + most && !next_line; ++e) {
    next_line = eav_line(e);
    next = e - 1920;
  }
  if (!next_line) return std::nullopt;
  const int64_t length = next - at;
  if (*next_line == 1 && (length < 1932 || length > h)) return std::nullopt;
  if (*next_line == 2 && (length <= h || length > h + 1931)) return std::nullopt;
  if (*next_line != 1 && *next_line != 2) return std::nullopt;

  const int64_t own_end = std::min<int64_t>(length, h) - 4;
  if (!own(int(own_end))) return std::nullopt;
  for (int64_t x = at + own_end; x < next - 4; ++x)
    if (!black(x)) return std::nullopt;
  const std::vector<uint32_t> blank_line[2] = {dve::format_line(r, r.v_total, nullptr, false),
                                               dve::format_line(r, r.v_total, nullptr, true)};
  for (int s = 0; s < 4; ++s)
    for (int bus = 0; bus < 2; ++bus)
      if (ring(next - 4 + s, bus == 1) != blank_line[bus][size_t(h - 4 + s)]) return std::nullopt;
  return LoadStep{next, *next_line, *next_line == 1 ? next : next - h};
}

bool Checker::stream_line_at(bool background, int64_t at, bool fmt, int line, int length, int64_t* bad,
                             bool print) {
  const dve::Raster& r = fmt == timing_.fmt5994 ? timing_.raster : timing_.raster_of(timing_.change_frame());
  length = std::min(length, r.h_total);
  if (!background) {
    *bad = loose_count(r, line, at, print, length);
    return *bad == 0;
  }
  const dve::OutputLine* picture = nullptr;
  if (line >= r.v_first && line <= r.v_last) picture = stream_line(fmt, line);
  const std::vector<uint32_t> want[2] = {dve::format_line(r, line, picture, false),
                                         dve::format_line(r, line, picture, true)};
  *bad = 0;
  for (int s = 0; s < length; ++s)
    for (int bus = 0; bus < 2; ++bus) {
      uint32_t got = ring(at + s, bus == 1);
      if (got == want[bus][size_t(s)]) continue;
      ++*bad;
      if (print && printed_ < 20) {
        std::printf("mismatch: stream line %d sample %d %s bus expected 0x%05x got 0x%05x\n", line, s,
                    bus ? "key" : "fill", want[bus][size_t(s)], got);
        ++printed_;
      }
    }
  return *bad == 0;
}

// longest start of the line at `at`, up to `most` samples, that is legal in one of the formats
int64_t Checker::legal_prefix(bool background, int64_t at, const std::vector<bool>& formats, int line, int64_t most) {
  int64_t prefix = 0;
  for (bool fmt : formats) {
    const dve::Raster& r = fmt == timing_.fmt5994 ? timing_.raster : timing_.raster_of(timing_.change_frame());
    int64_t lo = 0, hi = std::min<int64_t>(most, r.h_total);
    while (lo < hi) {
      int64_t mid = (lo + hi + 1) / 2, bad = 0;
      if (stream_line_at(background, at, fmt, line, int(mid), &bad, false))
        lo = mid;
      else
        hi = mid - 1;
    }
    prefix = std::max(prefix, lo);
  }
  return prefix;
}

bool Checker::black(int64_t k) const { return ring(k, false) == kBlankWord && ring(k, true) == kBlankWord; }

// Lines are found from their EAV and line number words and compared whole. A raster load
// may end a line with the new raster's SAV. The span ends where frame `last` + 1 starts at
// the delay found before the span.
void Checker::stream_step(Stream& st, int64_t k) {
  if (st.span.reset) {
    reset_step(st, k);
    return;
  }
  if (st.done) return;
  const int longest = timing_.h_max();
  const int64_t lookahead = 2 * int64_t(longest) + 1936;
  if (!st.started) {
    if (k < line_start(st.span.first, 1, latest_) - 8) return;
    st.started = true;
    if (!offset_) {
      std::printf("stream: no output delay known before frame %lld\n", (long long)st.span.first);
      ++stream_errors_;
      st.done = true;
      return;
    }
    st.pos = line_start(st.span.first, 1, *offset_);
    st.end = line_start(st.span.last + 1, 1, *offset_);
    st.fmt = timing_.fmt_of(st.span.first);
    st.last_line = 0;
  }
  const int64_t oldest = k - int64_t(fill_ring_.size()) + 1;
  auto error = [&](const std::string& text) {
    if (stream_errors_ < 20) std::printf("stream: %s\n", text.c_str());
    ++stream_errors_;
  };
  std::vector<bool> formats = {st.fmt};
  if (timing_.changed()) formats.push_back(!st.fmt);

  while (!st.done && k >= st.pos + lookahead) {
    if (st.pos < oldest) {
      error("the output was not seen between samples " + std::to_string(st.pos) + " and " + std::to_string(oldest));
      st.done = true;
      return;
    }
    if (st.pos >= st.end) {
      if (st.pos == st.end)
        std::printf("stream: frames %lld to %lld checked from their own codes, %d lines\n",
                    (long long)st.span.first, (long long)st.span.last, st.lines);
      else
        error("the output is not back in place at frame " + std::to_string(st.span.last + 1));
      st.done = true;
      return;
    }

    const int64_t at = st.pos;
    std::optional<int> own = eav_line(at + 1920);
    int expected_line = st.last_line == 0 ? 1 : st.last_line % timing_.raster.v_total + 1;
    int line = own ? *own : expected_line;

    // a whole line of either format
    bool taken = false;
    if (own)
      for (bool fmt : formats) {
        const dve::Raster& r = fmt == timing_.fmt5994 ? timing_.raster : timing_.raster_of(timing_.change_frame());
        int64_t bad = 0;
        if (!stream_line_at(st.span.blank, at, fmt, line, r.h_total, &bad, false)) continue;
        if (line != expected_line)
          error("line " + std::to_string(line) + " follows line " + std::to_string(st.last_line) + " at sample " +
                std::to_string(at));
        st.pos += r.h_total;
        st.fmt = fmt;
        st.last_line = line;
        ++st.lines;
        taken = true;
        break;
      }
    if (taken) continue;

    // the line that a raster load ends with the new raster's SAV
    std::optional<LoadStep> step;
    for (bool fmt : formats) {
      const dve::Raster& r = fmt == timing_.fmt5994 ? timing_.raster : timing_.raster_of(timing_.change_frame());
      auto own = [&](int length) {
        int64_t bad = 0;
        return stream_line_at(st.span.blank, at, fmt, line, length, &bad, false);
      };
      step = load_step(at, r, lookahead - 8, own);
      if (step) break;
    }
    if (step) {
      std::printf("stream: line %d ends with the step of a load after %lld samples, line %d follows\n", line,
                  (long long)(step->next - at), step->next_line);
      if (step->frame_start > st.end) {
        error("the load steps onto line " + std::to_string(step->next_line) + " at sample " +
              std::to_string(step->next) + ", past the end of the span");
        st.done = true;
        return;
      }
      if (step->frame_start == st.end) {
        std::printf("stream: frames %lld to %lld checked from their own codes, %d lines\n",
                    (long long)st.span.first, (long long)st.span.last, st.lines);
        if (step->next_line == 2) stepped_first_.insert(st.span.last + 1);
        st.done = true;
        return;
      }
      st.pos = step->next;
      st.last_line = step->next_line - 1;
      ++st.lines;
      continue;
    }

    int64_t bad = 0;
    stream_line_at(st.span.blank, at, st.fmt, line, timing_.h_total(0), &bad, true);
    error("line " + std::to_string(line) + " at sample " + std::to_string(at) + " is not a legal line (" +
          std::to_string(bad) + " samples differ)");
    mismatches_ += bad;
    st.pos += timing_.raster_of(st.fmt == timing_.fmt5994 ? 0 : timing_.change_frame()).h_total;
    st.last_line = line;
  }
}

// Output reset spans. The running raster is followed line by line up to the reset, whose
// words are black from kResetFlush clocks after it rises until the first timing code after
// the release. That code must begin line 1, as the SAV before it or as its EAV. The raster
// then runs unloaded, whole lines with the background picture, until a load ends the line
// in progress with the SAV of a raster whose line 1 starts at the delay. The frame that
// begins there and every later one are checked in full, except a line 1 that the step took.
void Checker::reset_step(Stream& st, int64_t k) {
  if (st.done) return;
  auto error = [&](const std::string& text) {
    if (stream_errors_ < 20) std::printf("stream: %s\n", text.c_str());
    ++stream_errors_;
  };
  if (!st.started) {
    if (k < line_start(st.span.first, 1, latest_) - 8) return;
    st.started = true;
    if (!offset_) {
      error("no output delay known before frame " + std::to_string(st.span.first));
      resume(st, st.span.last + 1);
      return;
    }
    st.pos = line_start(st.span.first, 1, *offset_);
    st.end = line_start(st.span.last + 1, 1, *offset_);
    st.fmt = timing_.fmt_of(st.span.first);
    st.last_line = 0;
    st.reset = resets_.size();
  }

  const int64_t lookahead = 2 * int64_t(timing_.h_max()) + 1936;
  if (k < st.pos + lookahead) return;
  const dve::Raster& r = st.fmt == timing_.fmt5994 ? timing_.raster : timing_.raster_of(timing_.change_frame());
  const int h = r.h_total;
  const int64_t oldest = k - int64_t(fill_ring_.size()) + 1;
  const std::vector<uint32_t> last_line[2] = {dve::format_line(r, r.v_total, nullptr, false),
                                              dve::format_line(r, r.v_total, nullptr, true)};
  auto sav_before_line_1 = [&](int64_t at) {
    for (int s = 0; s < 4; ++s)
      for (int bus = 0; bus < 2; ++bus)
        if (ring(at + s, bus == 1) != last_line[bus][size_t(h - 4 + s)]) return false;
    return true;
  };
  auto frame_at = [&](int64_t start) -> std::optional<int64_t> {
    for (int64_t f = st.span.first; f <= st.span.last + 1; ++f)
      if (line_start(f, 1, *offset_) == start) return f;
    return std::nullopt;
  };
  auto loaded = [&](int64_t frame) {
    std::printf("stream: frames %lld to %lld checked from their own codes, %d lines, the raster loaded at the "
                "start of frame %lld\n",
                (long long)st.span.first, (long long)frame - 1, st.lines, (long long)frame);
    resume(st, frame);
  };

  while (!st.done && k >= st.pos + lookahead) {
    if (st.pos < oldest) {
      error("the output was not seen between samples " + std::to_string(st.pos) + " and " + std::to_string(oldest));
      resume(st, st.span.last + 1);
      return;
    }
    const int64_t at = st.pos;
    const int line = st.last_line == 0 ? 1 : st.last_line % r.v_total + 1;
    int64_t bad = 0;

    // running raster up to the reset
    if (st.phase == Stream::Running) {
      if (at >= st.end) {
        error("no output reset in frames " + std::to_string(st.span.first) + " to " + std::to_string(st.span.last));
        resume(st, st.span.last + 1);
        return;
      }
      int length = h;
      if (st.reset < resets_.size())
        length = int(std::clamp<int64_t>(resets_[st.reset].first + kLaunch + kResetFlush - at, 0, h));
      bad = loose_count(r, line, at, false, length);
      if (bad) {
        loose_count(r, line, at, true, length);
        error("line " + std::to_string(line) + " at sample " + std::to_string(at) + " is not a legal line (" +
              std::to_string(bad) + " samples differ)");
        mismatches_ += bad;
      }
      if (length < h) {
        std::printf("stream: output reset, line %d cut after %d samples\n", line, length);
        st.phase = Stream::InReset;
        st.pos = at + length;
        continue;
      }
      st.pos += h;
      st.last_line = line;
      ++st.lines;
      continue;
    }

    // black words in reset, and the first timing code after it
    if (st.phase == Stream::InReset) {
      if (resets_[st.reset].second < 0) return;
      const int64_t from = resets_[st.reset].second + kLaunch;
      if (k < from + h + 8) return;
      int64_t other = 0;
      for (int64_t x = at; x < from; ++x) {
        if (black(x)) continue;
        if (printed_ < 20) {
          std::printf("mismatch: sample %lld fill bus 0x%05x key bus 0x%05x in reset, where black words belong\n",
                      (long long)x, ring(x, false), ring(x, true));
          ++printed_;
        }
        ++other;
      }
      if (other) {
        error(std::to_string(other) + " samples that are not black while the output is in reset");
        mismatches_ += other;
      }
      int64_t code = from;
      while (code < from + h && black(code)) ++code;
      std::optional<int> own = eav_line(code);
      int64_t start = -1;
      if (code == from + h)
        error("no timing reference code within a line of the release at sample " + std::to_string(from));
      else if (own && *own == 1)
        start = code - 1920;
      else if (sav_before_line_1(code))
        start = code + 4;
      else
        error("the first word after the release that is not black, at sample " + std::to_string(code) +
              ", is neither the SAV before line 1 nor the EAV of line 2 that ends raster line 1");
      if (start < 0) {
        resume(st, st.span.last + 1);
        return;
      }
      std::printf("stream: released at sample %lld, first timing code at sample %lld, line 1 from sample %lld\n",
                  (long long)from, (long long)code, (long long)start);
      st.phase = Stream::Unloaded;
      st.pos = start;
      st.last_line = 0;
      continue;
    }

    // unloaded raster: whole lines in order with the background, until a load
    if (line == 1) {
      std::optional<int64_t> frame = frame_at(at);
      if (frame) {
        loaded(*frame);
        return;
      }
    }
    if (at >= st.end) {
      error("the raster has not loaded by frame " + std::to_string(st.span.last + 1));
      resume(st, st.span.last + 1);
      return;
    }
    std::optional<int> own = eav_line(at + 1920);
    if (own && *own == line && stream_line_at(true, at, st.fmt, line, h, &bad, false)) {
      st.pos += h;
      st.last_line = line;
      ++st.lines;
      continue;
    }

    // the load ends the line in progress with the new raster's SAV
    auto own_words = [&](int length) {
      int64_t own_bad = 0;
      return stream_line_at(true, at, st.fmt, line, length, &own_bad, false);
    };
    std::optional<LoadStep> step = load_step(at, r, lookahead - 8, own_words);
    if (step) {
      std::printf("stream: line %d ends with the step of a load after %lld samples, line %d follows at sample %lld\n",
                  line, (long long)(step->next - at), step->next_line, (long long)step->next);
      std::optional<int64_t> frame = frame_at(step->frame_start);
      if (frame) {
        if (step->next_line == 2) stepped_first_.insert(*frame);
        loaded(*frame);
      } else {
        error("line 1 of the loaded raster starts at sample " + std::to_string(step->frame_start) +
              ", which is not a frame start at the delay");
        resume(st, st.span.last + 1);
      }
      return;
    }

    stream_line_at(true, at, st.fmt, line, h, &bad, true);
    error("line " + std::to_string(line) + " at sample " + std::to_string(at) + " is not a legal line (" +
          std::to_string(bad) + " samples differ)");
    mismatches_ += bad;
    st.pos += h;
    st.last_line = line;
  }
}

// line 1 of the frame at the old offset is the step of a full load onto line 2 at the offset
// of the realignment window
bool Checker::first_line_step(int64_t frame, size_t realign) {
  const Realign& w = realigns_[realign];
  const dve::Raster& r = timing_.raster_of(frame);
  if (!offset_ || frame < w.first || frame > w.last) return false;
  const int64_t first = line_start(frame, 1, *offset_);
  auto own = [&](int length) {
    const std::vector<uint32_t>& fill = words(frame, 0, 1, false);
    const std::vector<uint32_t>& key = words(frame, 0, 1, true);
    for (int s = 0; s < length; ++s)
      if (ring(first + s, false) != fill[size_t(s)] || ring(first + s, true) != key[size_t(s)]) return false;
    return true;
  };
  std::optional<LoadStep> step = load_step(first, r, int64_t(r.h_total) + 3860, own);
  if (!step || step->next_line != 2 || step->next != line_start(frame, 2, w.offset)) return false;
  bool clean = false;
  for (int v : live_[frame])
    if (count(frame, v, 2, w.offset, false) == 0) clean = true;
  if (!clean) return false;
  std::printf("checker: line 1 of frame %lld is the step of the realignment, %lld samples, output at offset %d "
              "from line 2\n",
              (long long)frame, (long long)(step->next - first), w.offset);
  offset_ = w.offset;
  realigned_[realign] = true;
  ++lines_;
  return true;
}

void Checker::resume(Stream& st, int64_t frame) {
  st.done = true;
  st.resume = frame;
  for (int64_t f = frame; f <= st.span.last; ++f) {
    wanted_[f] = true;
    resumed_lines_ += timing_.raster_of(f).v_total;
  }
}

void Checker::close() {
  if (deferred_) {
    mismatches_ += deferred_->bad;
    ++lines_failed_;
    std::printf("checker: frame %lld line %d has %lld mismatching samples and no realignment followed\n",
                (long long)deferred_->frame, timing_.raster_of(deferred_->frame).v_total, (long long)deferred_->bad);
    deferred_.reset();
  }
  for (size_t w = 0; w < realigns_.size(); ++w)
    if (!realigned_[w]) {
      std::printf("checker: the realignment of frames %lld to %lld was never checked\n", (long long)realigns_[w].first,
                  (long long)realigns_[w].last);
      ++steps_;
    }
  for (Stream& st : streams_)
    if (!st.done) {
      std::printf("stream: frames %lld to %lld were not checked to their end\n", (long long)st.span.first,
                  (long long)st.span.last);
      ++stream_errors_;
    }
  if (!waiting_.empty()) {
    std::printf("checker: %zu lines were never checked\n", waiting_.size());
    ++stream_errors_;
  }
}

}  // namespace tb
