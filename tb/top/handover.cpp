#include <algorithm>
#include <fstream>
#include <limits>
#include <sstream>
#include <stdexcept>

#include "bench.h"

namespace tb {

namespace {

int64_t case_number(const std::string& text, const std::string& where) {
  size_t used = 0;
  long long value = 0;
  try {
    value = std::stoll(text, &used, 10);
  } catch (const std::exception&) {
    used = 0;
  }
  if (used == 0 || used != text.size()) throw std::runtime_error(where + ": bad number '" + text + "'");
  return value;
}

struct CaseLine {
  int64_t frame = 0;
  int line = 0;
  std::string text;
};

}  // namespace

Scene Scene::load_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open case " + path);
  Scene s;
  s.handover = true;
  s.name = path.substr(path.find_last_of('/') + 1);
  s.name = s.name.substr(0, s.name.find('.'));
  s.seed = 31;
  bool raster_given = false;
  int initial_align = 0;

  std::vector<CaseLine> events;
  std::vector<ClockStop> drops;
  std::string text;
  int line_number = 0;
  while (std::getline(in, text)) {
    ++line_number;
    const std::string where = path + ":" + std::to_string(line_number);
    if (!text.empty() && text[0] == '#') continue;
    std::istringstream fields(text);
    std::vector<std::string> f;
    for (std::string word; fields >> word;) f.push_back(word);
    if (f.empty()) continue;
    auto frame = [&](const std::string& w) {
      int64_t value = case_number(w, where);
      if (value < 1) throw std::runtime_error(where + ": frame 0 is left for start-up");
      return value + kCaseFrame;
    };
    auto bit = [&](const std::string& w) {
      int64_t value = case_number(w, where);
      if (value != 0 && value != 1) throw std::runtime_error(where + ": not a bit: " + w);
      return int(value);
    };

    if (f[0] == "align" && f.size() == 2) {
      initial_align = int(case_number(f[1], where));
    } else if (f[0] == "raster" && f.size() == 2 && (f[1] == "short" || f[1] == "full")) {
      s.full = f[1] == "full";
      raster_given = true;
    } else if (f[0] == "format" && f.size() == 2 && (f[1] == "50" || f[1] == "5994")) {
      s.fmt5994 = f[1] == "5994";
    } else if (f[0] == "expect" && (f.size() == 5 || f.size() == 6) &&
               ((f[4] == "present" && f.size() == 6) || (f[4] == "absent" && f.size() == 5))) {
      LayerExpect e;
      e.frame = frame(f[1]);
      e.first = int(case_number(f[2], where));
      e.last = int(case_number(f[3], where));
      if (f[4] == "present") e.source = frame(f[5]);
      e.where = where;
      s.layer_expects.push_back(e);
    } else if (f.size() >= 3 && f[0] != "expect") {
      CaseLine event{frame(f[0]), int(case_number(f[1], where)), text};
      const std::string& kind = f[2];
      if (kind == "header" && f.size() == 5 && (f[3] == "good" || f[3] == "bad")) {
        if (s.headers.count(event.frame)) throw std::runtime_error(where + ": a second header in one frame");
        s.headers[event.frame] = {event.line, f[3] == "good", bit(f[4]), true};
      } else if (kind == "header" && f.size() == 4 && f[3] == "none") {
        if (s.headers.count(event.frame)) throw std::runtime_error(where + ": a second header in one frame");
        s.headers[event.frame] = {event.line, false, 0, false};
      } else if (kind == "glide" && f.size() == 5) {
        int lines = int(case_number(f[4], where));
        if (lines < 1) throw std::runtime_error(where + ": a glide takes at least one line");
        s.glides.push_back({0, event.frame, event.line, int(case_number(f[3], where)), lines});
      } else if (kind == "drop" && f.size() == 3) {
        if (!drops.empty() && !drops.back().until) throw std::runtime_error(where + ": drop while the link is down");
        ClockStop drop;
        drop.frame = event.frame;
        drop.line = event.line;
        drop.duration_us = std::numeric_limits<double>::infinity();
        drops.push_back(drop);
      } else if (kind == "relock" && f.size() == 3) {
        if (drops.empty() || drops.back().until) throw std::runtime_error(where + ": relock of a link that is up");
        drops.back().until = Position{event.frame, event.line, 0};
      } else if (kind == "align" && f.size() == 4) {
        s.align_steps.push_back({event.frame, event.line, int(case_number(f[3], where))});
      } else {
        throw std::runtime_error(where + ": not a case line: " + text);
      }
      events.push_back(event);
    } else {
      throw std::runtime_error(where + ": not a case line: " + text);
    }
  }
  if (!raster_given) throw std::runtime_error(path + ": no raster line");
  if (s.layer_expects.empty()) throw std::runtime_error(path + ": no expectation");

  Timing timing(s.fmt5994, s.full);
  const dve::Raster& r = timing.raster;
  for (auto& [f, h] : s.headers)
    if (h.line != r.header_line)
      throw std::runtime_error(path + ": the header of frame " + std::to_string(f - kCaseFrame) + " is not on line " +
                               std::to_string(r.header_line));
  auto order = [](const CaseLine& a, const CaseLine& b) { return std::tie(a.frame, a.line) < std::tie(b.frame, b.line); };
  std::stable_sort(events.begin(), events.end(), order);
  std::stable_sort(s.align_steps.begin(), s.align_steps.end(),
                   [](const AlignStep& a, const AlignStep& b) { return std::tie(a.frame, a.line) < std::tie(b.frame, b.line); });

  // expected lines: every active line of a checked frame once, one source frame per frame
  std::map<int64_t, std::vector<int>> covered;
  std::map<int64_t, int64_t> source;
  for (const LayerExpect& e : s.layer_expects) {
    if (e.first < r.v_first || e.last > r.v_last || e.first > e.last)
      throw std::runtime_error(e.where + ": lines outside " + std::to_string(r.v_first) + " to " +
                               std::to_string(r.v_last));
    auto& lines = covered[e.frame];
    lines.resize(size_t(r.active_lines()), 0);
    for (int y = e.first; y <= e.last; ++y)
      if (lines[size_t(y - r.v_first)]++) throw std::runtime_error(e.where + ": line " + std::to_string(y) + " twice");
    if (e.source) {
      auto [it, fresh] = source.emplace(e.frame, *e.source);
      if (!fresh && it->second != *e.source)
        throw std::runtime_error(e.where + ": one frame shows the layer from two frames");
    }
  }
  for (auto& [f, lines] : covered)
    for (int y = 0; y < r.active_lines(); ++y)
      if (!lines[size_t(y)])
        throw std::runtime_error(path + ": frame " + std::to_string(f - kCaseFrame) + " has no expectation for line " +
                                 std::to_string(y + r.v_first));

  s.check_first = covered.begin()->first;
  s.check_last = covered.rbegin()->first;
  s.frames = s.check_last + 1;
  for (int64_t f = s.check_first; f <= s.check_last; ++f)
    if (!covered.count(f)) s.nocheck.push_back({f, f});

  // layer 0 under test, its own video, key and plane in every frame
  LayerSpec& layer = s.layers[0];
  layer.video = {VideoSpec::Noise, 0x200, 0x200, 0x200, 3};
  KeyShape rect;
  rect.kind = KeyShape::Rect;
  rect.x0 = 200, rect.y0 = 3, rect.x1 = 1100, rect.y1 = 19, rect.value = 1023, rect.soft = 16, rect.vx = 40;
  KeyShape ellipse;
  ellipse.kind = KeyShape::Ellipse;
  ellipse.x0 = 1400, ellipse.y0 = 10, ellipse.x1 = 300, ellipse.y1 = 8, ellipse.value = 800, ellipse.soft = 20;
  ellipse.vx = -30;
  layer.keys = {rect, ellipse};
  layer.plane = {65536, -1500, 268435456};
  layer.step_a = 4096;
  layer.step_b = 100;
  layer.step_c = -3932160;

  // a full backdrop on layer 1 that layer 0 cuts near the middle of the line, so its plane shows
  LayerSpec& backdrop = s.layers[1];
  backdrop.video = {VideoSpec::Ramp, 0x200, 0x200, 0x200, 9};
  KeyShape fill;
  fill.kind = KeyShape::Fill;
  fill.value = 1023;
  backdrop.keys = {fill};
  backdrop.plane = {0, 0, 331350016};
  for (LinkSpec& link : s.links) link.align = 0;
  s.links[0].align = initial_align;

  // settings: layer 0 with a shadow, layers 2 and 3 off
  auto write = [&](int line, int address, int data) {
    SpiOp op;
    op.frame = 0;
    op.line = line;
    op.address = address;
    op.data = data;
    s.spi.push_back(op);
  };
  if (s.fmt5994) {
    write(8, 0x0001, 1);
    write(8, 0x0002, 1);
  }
  write(9, 0x0010, 0x5);
  write(9, 0x0017, 2);
  write(9, 0x0018, 16);
  write(9, 0x0019, 3);
  write(9, 0x0030, 0);
  write(9, 0x0040, 0);
  write(20, 0x0002, 1);

  // links 0 and 1 in lock in frame 0, and link 0 again before the event after each relock
  auto lock_check = [&](int64_t frame, int line, int align, int mask, const std::string& why) {
    Position at = timing.position(timing.index(frame, line, 0) + align - kLockReadLead);
    SpiOp op;
    op.frame = at.frame;
    op.line = at.line;
    op.sample = at.sample;
    op.address = 0x0004;
    op.read = true;
    op.check = true;
    op.expect = mask;
    op.mask = mask;
    op.label = why;
    s.spi.push_back(op);
    s.lock_checks.push_back(why);
  };
  lock_check(kCaseFrame + 1, 1, 0, 0x3, "links 0 and 1 in lock at the end of frame 0");
  for (const ClockStop& d : drops) {
    if (!d.until) continue;
    auto next = std::upper_bound(events.begin(), events.end(), CaseLine{d.until->frame, d.until->line, ""}, order);
    int64_t frame = next == events.end() ? s.check_last + 1 : next->frame;
    int line = next == events.end() ? 1 : next->line;
    int align = initial_align;
    for (const AlignStep& a : s.align_steps)
      if (std::tie(a.frame, a.line) <= std::tie(frame, line)) align = a.align;
    lock_check(frame, line, align, 0x1,
               "link 0 in lock before frame " + std::to_string(frame - kCaseFrame) + " line " + std::to_string(line));
  }
  // a case that neither drops nor steps link 0 must keep it in lock throughout
  if (drops.empty() && s.align_steps.empty()) {
    SpiOp clear;
    clear.frame = kCaseFrame;
    clear.line = 30;
    clear.address = 0x0102;
    s.spi.push_back(clear);
    SpiOp op;
    op.frame = s.check_last;
    op.line = 36;
    op.address = 0x0102;
    op.read = true;
    op.check = true;
    op.expect = 0;
    op.label = "no lock loss on link 0 from frame 0 to the end of frame " + std::to_string(s.check_last - kCaseFrame);
    s.spi.push_back(op);
    s.lock_checks.push_back(op.label);
  }
  for (ClockStop& d : drops) s.stops.push_back(d);
  return s;
}

}  // namespace tb
