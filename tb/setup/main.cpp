#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <limits>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <type_traits>
#include <vector>

#include "Vsetup_bench.h"
#include "verilated.h"

namespace {

constexpr int kLayers = 4;
constexpr int kWords = 7;
constexpr int kGradEntries = 28;
constexpr int64_t kIdleLimit = 100000;
constexpr uint64_t kHeaderKind = 2;
constexpr uint64_t kEndKind = 3;

struct Coefficients {
  uint32_t a = 0, b = 0, c = 0;
  int buffer = 0;
};

struct Event {
  enum Kind { Setup, Header, Expect } kind = Setup;
  int64_t cycle = 0;
  int layer = 0;
  int buffer = 0;
  int valid = 0;
  int header = -1;
  int line = 0;
};

struct Case {
  std::string name;
  std::vector<Event> events;
};

int64_t number(const std::string& text, const std::string& where) {
  size_t used = 0;
  long long value = 0;
  try {
    value = std::stoll(text, &used, 10);
  } catch (const std::exception&) {
    throw std::runtime_error(where + ": bad number '" + text + "'");
  }
  if (used != text.size()) throw std::runtime_error(where + ": bad number '" + text + "'");
  return value;
}

Case load(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  Case c;
  c.name = path.substr(path.find_last_of('/') + 1);
  c.name = c.name.substr(0, c.name.find('.'));
  std::string text;
  int line_number = 0;
  while (std::getline(in, text)) {
    ++line_number;
    std::string where = "line " + std::to_string(line_number);
    if (!text.empty() && text[0] == '#') continue;
    std::istringstream fields(text);
    std::vector<std::string> f;
    for (std::string word; fields >> word;) f.push_back(word);
    if (f.empty()) continue;
    if (f[0] != "cycle" || f.size() < 3) throw std::runtime_error(where + ": not a cycle line: " + text);

    Event e;
    e.cycle = number(f[1], where);
    e.line = line_number;
    auto layer = [&](const std::string& w) {
      int64_t y = number(w, where);
      if (y < 0 || y >= kLayers) throw std::runtime_error(where + ": no layer " + w);
      return int(y);
    };
    auto bit = [&](const std::string& w) {
      int64_t b = number(w, where);
      if (b != 0 && b != 1) throw std::runtime_error(where + ": not a bit: " + w);
      return int(b);
    };

    if (f[2] == "setup" && f.size() == 3) {
      e.kind = Event::Setup;
    } else if (f[2] == "header" && f.size() == 6 && f[4] == "good") {
      e.kind = Event::Header;
      e.layer = layer(f[3]);
      e.buffer = bit(f[5]);
    } else if (f[2] == "expect" && f.size() >= 7 && f[4] == "tag") {
      e.kind = Event::Expect;
      e.layer = layer(f[3]);
      e.valid = bit(f[5]);
      e.buffer = bit(f[6]);
      if (e.valid && (f.size() != 9 || f[7] != "header"))
        throw std::runtime_error(where + ": a valid tag names its header");
      if (!e.valid && f.size() != 7) throw std::runtime_error(where + ": an invalid tag names no header");
      if (e.valid) e.header = int(number(f[8], where));
    } else {
      throw std::runtime_error(where + ": not a cycle line: " + text);
    }
    c.events.push_back(e);
  }
  if (c.events.empty()) throw std::runtime_error(path + ": no cycle lines");
  std::stable_sort(c.events.begin(), c.events.end(),
                   [](const Event& a, const Event& b) { return a.cycle < b.cycle; });
  return c;
}

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

// every header of the case has its own plane; c[31:16] differs between any two of them, so
// a header that gets only its last word still shows
Coefficients header_values(int layer, int index, int buffer) {
  uint64_t h = mix(uint64_t(layer) << 32 | uint64_t(index));
  Coefficients v;
  v.a = uint32_t(int32_t(h & 0x1FFFFF) - 0x100000) & 0xFFFFFF;
  v.b = uint32_t(int32_t((h >> 21) & 0x1FFFFF) - 0x100000) & 0xFFFFFF;
  v.c = uint32_t(0x1000 + 0x100 * layer + index) << 16 | uint32_t((h >> 42) & 0xFFFF);
  v.buffer = buffer;
  return v;
}

uint64_t word_payload(const Coefficients& v, int word) {
  switch (word) {
    case 1: return uint64_t(v.buffer);
    case 2: return v.a & 0xFFFF;
    case 3: return (v.a >> 16) & 0xFF;
    case 4: return v.b & 0xFFFF;
    case 5: return (v.b >> 16) & 0xFF;
    case 6: return v.c & 0xFFFF;
    default: return v.c >> 16;
  }
}

Coefficients with_word(Coefficients v, int word, uint64_t payload) {
  switch (word) {
    case 1: v.buffer = int(payload & 1); break;
    case 2: v.a = (v.a & 0xFF0000) | uint32_t(payload); break;
    case 3: v.a = (v.a & 0xFFFF) | uint32_t(payload & 0xFF) << 16; break;
    case 4: v.b = (v.b & 0xFF0000) | uint32_t(payload); break;
    case 5: v.b = (v.b & 0xFFFF) | uint32_t(payload & 0xFF) << 16; break;
    case 6: v.c = (v.c & 0xFFFF0000) | uint32_t(payload); break;
    default: v.c = (v.c & 0xFFFF) | uint32_t(payload) << 16; break;
  }
  return v;
}

template <class Wide>
uint64_t bits(const Wide& w, int low, int width) {
  if constexpr (std::is_integral_v<Wide>) {
    return (uint64_t(w) >> low) & ((uint64_t(1) << width) - 1);
  } else {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
      int at = low + i;
      value |= uint64_t((w[at / 32] >> (at % 32)) & 1u) << i;
    }
    return value;
  }
}

// one lk entry per layer and cycle
struct Entry {
  uint64_t kind = 0;
  uint64_t data = 0;
};

class Units {
 public:
  Units() : context_(std::make_unique<VerilatedContext>()), model_(std::make_unique<Vsetup_bench>(context_.get())) {
    model_->clk_core = 0;
    model_->rst_core = 1;
    model_->ras_setup = 0;
    for (int i = 0; i < 4; ++i) step({}, false);
    model_->rst_core = 0;
  }
  ~Units() { model_->final(); }

  // inputs of one cycle, sampled at the rising edge that ends it
  void step(const std::map<int, Entry>& entries, bool setup) {
    model_->ras_setup = setup;
    model_->lk_valid = 0;
    model_->lk_kind = 0;
    for (int w = 0; w < 8; ++w) model_->lk_data[w] = 0;
    for (auto& [layer, e] : entries) {
      model_->lk_valid |= uint8_t(1u << layer);
      model_->lk_kind |= uint8_t(e.kind << (2 * layer));
      model_->lk_data[2 * layer] = uint32_t(e.data);
      model_->lk_data[2 * layer + 1] = uint32_t(e.data >> 32);
    }
    model_->clk_core = 0;
    model_->eval();
    model_->clk_core = 1;
    model_->eval();
  }

  bool busy() const { return model_->setup_busy; }

  // frame state after the setup, one named field per line
  std::map<std::string, uint64_t> state() const {
    std::map<std::string, uint64_t> s;
    for (int l = 0; l < kLayers; ++l) {
      std::string n = " of layer " + std::to_string(l);
      s["present" + n] = bits(model_->present, l, 1);
      s["frame tag" + n] = bits(model_->frame_tag, 2 * l, 2);
      s["coefficient a" + n] = bits(model_->coef_a, 24 * l, 24);
      s["coefficient b" + n] = bits(model_->coef_b, 24 * l, 24);
      s["coefficient c" + n] = bits(model_->coef_c, 32 * l, 32);
      s["shadow offset" + n] = bits(model_->delta, 32 * l, 32);
      s["shadow scale" + n] = bits(model_->shadow_scale, 17 * l, 17);
    }
    for (int g = 0; g < kGradEntries; ++g) s["gradient entry " + std::to_string(g)] = bits(model_->grad, 24 * g, 24);
    return s;
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vsetup_bench> model_;
};

// a fresh copy of the units given exactly these headers, one per layer, then one setup
std::map<std::string, uint64_t> reference_state(const std::array<const Coefficients*, kLayers>& headers) {
  Units units;
  for (int word = 1; word <= kWords + 1; ++word) {
    std::map<int, Entry> entries;
    for (int l = 0; l < kLayers; ++l) {
      if (!headers[size_t(l)]) continue;
      if (word <= kWords)
        entries[l] = {kHeaderKind, uint64_t(word) | word_payload(*headers[size_t(l)], word) << 4};
      else
        entries[l] = {kEndKind, 0x6};
    }
    units.step(entries, false);
  }
  units.step({}, false);
  units.step({}, true);
  for (int64_t n = 0; units.busy(); ++n) {
    if (n > kIdleLimit) throw std::runtime_error("reference setup never went idle");
    units.step({}, false);
  }
  return units.state();
}

int run(const Case& c) {
  // header words, the last one in the cycle before the line end entry; words that would fall
  // on or before the layer's previous entry are left out and stay staged from before
  std::map<int64_t, std::map<int, Entry>> entries;
  std::array<std::vector<Coefficients>, kLayers> staged;
  std::array<int64_t, kLayers> previous;
  previous.fill(std::numeric_limits<int64_t>::min());
  for (const Event& e : c.events) {
    if (e.kind != Event::Header) continue;
    const int index = int(staged[size_t(e.layer)].size());
    Coefficients want = header_values(e.layer, index, e.buffer);
    Coefficients stage = index ? staged[size_t(e.layer)].back() : Coefficients{};
    int sent = 0;
    for (int word = 1; word <= kWords; ++word) {
      int64_t at = e.cycle - (kWords + 1 - word);
      if (at <= previous[size_t(e.layer)]) continue;
      entries[at][e.layer] = {kHeaderKind, uint64_t(word) | word_payload(want, word) << 4};
      stage = with_word(stage, word, word_payload(want, word));
      ++sent;
    }
    if (sent == 0)
      throw std::runtime_error("line " + std::to_string(e.line) + ": no cycle is left for the words of this header");
    if (stage.buffer != e.buffer)
      throw std::runtime_error("line " + std::to_string(e.line) + ": no cycle is left for the buffer bit");
    entries[e.cycle][e.layer] = {kEndKind, 0x6};
    previous[size_t(e.layer)] = e.cycle;
    staged[size_t(e.layer)].push_back(stage);
    std::printf("header %d of layer %d: line end in cycle %lld, buffer %d, %d of %d words sent, a 0x%06x b 0x%06x "
                "c 0x%08x\n",
                index, e.layer, (long long)e.cycle, e.buffer, sent, kWords, stage.a, stage.b, stage.c);
  }

  std::map<int64_t, int> setups;
  std::vector<const Event*> expects;
  for (const Event& e : c.events) {
    if (e.kind == Event::Setup) ++setups[e.cycle];
    if (e.kind == Event::Expect) {
      if (e.valid && (e.header < 0 || e.header >= int(staged[size_t(e.layer)].size())))
        throw std::runtime_error("line " + std::to_string(e.line) + ": layer " + std::to_string(e.layer) +
                                 " has no header " + std::to_string(e.header));
      expects.push_back(&e);
    }
  }
  for (auto& [cycle, count] : setups)
    if (count > 1) throw std::runtime_error("two setups in cycle " + std::to_string(cycle));

  const int64_t first = std::min(entries.empty() ? 0 : entries.begin()->first, c.events.front().cycle) - 1;
  const int64_t last_event = std::max(entries.empty() ? 0 : entries.rbegin()->first, c.events.back().cycle);
  Units units;
  int failures = 0;
  int checked = 0;
  size_t next = 0;
  for (int64_t cycle = first;; ++cycle) {
    // expectations due, checked at the start of an idle cycle
    while (next < expects.size() && expects[next]->cycle <= cycle && !units.busy()) {
      int64_t at = expects[next]->cycle;
      std::vector<const Event*> group;
      while (next < expects.size() && expects[next]->cycle == at) group.push_back(expects[next++]);

      auto state = units.state();
      std::array<Coefficients, kLayers> mirror{};
      std::array<const Coefficients*, kLayers> wanted{};
      for (int l = 0; l < kLayers; ++l) {
        std::string n = " of layer " + std::to_string(l);
        if (state["frame tag" + n] >> 1) {
          mirror[size_t(l)] = {uint32_t(state["coefficient a" + n]), uint32_t(state["coefficient b" + n]),
                               uint32_t(state["coefficient c" + n]), int(state["frame tag" + n] & 1)};
          wanted[size_t(l)] = &mirror[size_t(l)];
        }
      }
      for (const Event* e : group) {
        std::string n = " of layer " + std::to_string(e->layer);
        int tag = e->valid << 1 | e->buffer;
        if (int(state["frame tag" + n]) != tag) {
          std::printf("cycle %lld: frame tag%s is %d%d, expected %d%d (line %d)\n", (long long)cycle, n.c_str(),
                      int(state["frame tag" + n] >> 1), int(state["frame tag" + n] & 1), e->valid, e->buffer,
                      e->line);
          ++failures;
        }
        wanted[size_t(e->layer)] = e->valid ? &staged[size_t(e->layer)][size_t(e->header)] : nullptr;
      }

      // the whole frame state against a copy that saw only the expected headers
      // coefficients latched for a layer without a valid tag are never used
      auto reference = reference_state(wanted);
      for (int l = 0; l < kLayers; ++l) {
        std::string n = " of layer " + std::to_string(l);
        if (reference["frame tag" + n] >> 1) continue;
        for (const char* field : {"coefficient a", "coefficient b", "coefficient c"}) reference.erase(field + n);
      }
      for (auto& [field, value] : reference) {
        if (state[field] == value) continue;
        std::printf("cycle %lld: %s is 0x%llx, expected 0x%llx\n", (long long)cycle, field.c_str(),
                    (unsigned long long)state[field], (unsigned long long)value);
        ++failures;
      }
      for (const Event* e : group) {
        std::printf("cycle %lld: layer %d tag %d%d", (long long)cycle, e->layer, e->valid, e->buffer);
        if (e->valid) std::printf(" header %d", e->header);
        std::printf(" checked (expectation of cycle %lld)\n", (long long)at);
        ++checked;
      }
    }
    if (next == expects.size() && cycle > last_event) break;
    if (cycle > last_event + kIdleLimit) {
      std::printf("cycle %lld: the frame setup never went idle for the expectation of cycle %lld\n",
                  (long long)cycle, (long long)expects[next]->cycle);
      ++failures;
      break;
    }
    if (setups.count(cycle) && units.busy()) {
      std::printf("cycle %lld: setup while the frame setup is still busy\n", (long long)cycle);
      ++failures;
    }

    auto it = entries.find(cycle);
    units.step(it == entries.end() ? std::map<int, Entry>{} : it->second, setups.count(cycle) != 0);
  }

  bool pass = failures == 0 && checked == int(expects.size()) && checked > 0;
  std::printf("%s: %s, %d of %zu expectations checked, %d mismatches\n", c.name.c_str(), pass ? "PASS" : "FAIL",
              checked, expects.size(), failures);
  return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s CASE...\n", argv[0]);
    return 2;
  }
  int failed = 0;
  for (int i = 1; i < argc; ++i) {
    try {
      failed += run(load(argv[i]));
    } catch (const std::exception& e) {
      std::printf("error: %s: %s\n", argv[i], e.what());
      ++failed;
    }
  }
  std::printf("%d passed, %d failed\n", argc - 1 - failed, failed);
  return failed ? 1 : 0;
}
