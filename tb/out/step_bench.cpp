#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vstep_top.h"
#include "verilated.h"

namespace {

// short frame and the output delay figures of the specification
constexpr int kVTotal = 40;
constexpr int kVFirst = 16;
constexpr int kVLast = 37;
constexpr int kSetupLine = 6;
constexpr int kActive = 1920;
constexpr int kCrcFirst = kActive + 6;
constexpr int kBlankFirst = kActive + 8;
constexpr int kZeroHBack = 192;
constexpr int kHWidth = 44;
constexpr int kFmtPipe = 6;
constexpr int kLead = 304;
constexpr int kCoreLatency = 120;
constexpr int kLoadLines = kVTotal - kVLast + 5;

constexpr int kCoreRelease = 16;
constexpr int kRelease = 64;
constexpr int kStatusSlack = 16;
constexpr int kFormatSlack = 32;

constexpr int kBlackY = 0x040;
constexpr int kBlackC = 0x200;
constexpr int kBgY = 0x0A5;
constexpr int kBgCb = 0x2E1;
constexpr int kBgCr = 0x31C;

int h_total(bool fmt5994) { return fmt5994 ? 2200 : 2640; }
const char* format_name(bool fmt5994) { return fmt5994 ? "5994" : "50"; }
bool vblank(int line) { return line < kVFirst || line > kVLast; }
int next_line(int line) { return line == kVTotal ? 1 : line + 1; }

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

// fill luma, fill chroma, key luma, key chroma
using Word = std::array<uint16_t, 4>;

Word same(int code) { return {uint16_t(code), uint16_t(code), uint16_t(code), uint16_t(code)}; }
Word blank_word() { return {kBlackY, kBlackC, kBlackY, kBlackC}; }

int xyz(bool v, bool h) { return 0x200 | v << 7 | h << 6 | (v ^ h) << 5 | h << 4 | v << 3 | (v ^ h) << 2; }

int line_number_word(int line, int index) {
  if (index == 0) return (((line >> 6) & 1) ^ 1) << 9 | (line & 0x7F) << 2;
  return 0x200 | ((line >> 7) & 0xF) << 2;
}

uint32_t crc_step(uint32_t crc, int word) {
  for (int i = 0; i < 10; ++i) crc = (crc >> 1) ^ (((crc ^ uint32_t(word >> i)) & 1) ? 0x23000 : 0);
  return crc;
}

int crc_word(uint32_t crc, int index) {
  uint32_t part = index == 0 ? crc & 0x1FF : (crc >> 9) & 0x1FF;
  return int(((~part >> 8) & 1) << 9 | part);
}

// pair p of line n as the bench's core delivers it, codes 256 to 511 so that no word can be
// taken for the absent-layer picture
struct Pair {
  int y0, cb, y1, cr, key0, key1;
};

Pair core_pair(int line, int pair) {
  return {0x100 | (pair & 0xFF),
          0x100 | (pair >> 8) | (line & 0x1F) << 3,
          0x100 | (line & 0xFF),
          0x100 | ((line >> 8) & 0x7) | ((pair * 5) & 0x1F) << 3,
          0x100 | ((pair + line * 7) & 0xFF),
          0x100 | ((pair ^ (line << 2)) & 0xFF)};
}

Word core_word(int line, int sample) {
  Pair p = core_pair(line, sample / 2);
  if (sample % 2 == 0) return {uint16_t(p.y0), uint16_t(p.cb), uint16_t(p.key0), kBlackC};
  return {uint16_t(p.y1), uint16_t(p.cr), uint16_t(p.key1), kBlackC};
}

Word absent_word(int sample) { return {kBgY, uint16_t(sample % 2 == 0 ? kBgCb : kBgCr), kBlackY, kBlackC}; }

void finish_crc(std::vector<Word>& words) {
  for (int channel = 0; channel < 4; ++channel) {
    uint32_t crc = 0;
    for (int x = 0; x < kCrcFirst; ++x) crc = crc_step(crc, words[size_t(x)][size_t(channel)]);
    words[kCrcFirst][size_t(channel)] = uint16_t(crc_word(crc, 0));
    words[kCrcFirst + 1][size_t(channel)] = uint16_t(crc_word(crc, 1));
  }
}

// a line counted from its first active sample; the EAV, LN and SAV after its active samples
// open the next line and carry that line's number and V
std::vector<Word> build_line(int line, int h, bool core) {
  std::vector<Word> words(size_t(h), blank_word());
  for (int x = 0; x < kActive && !vblank(line); ++x) words[size_t(x)] = core ? core_word(line, x) : absent_word(x);
  const int code_line = next_line(line);
  const bool v = vblank(code_line);
  const int trs[4] = {0x3FF, 0x000, 0x000, 0};
  for (int i = 0; i < 4; ++i) {
    words[size_t(kActive + i)] = same(i == 3 ? xyz(v, true) : trs[i]);
    words[size_t(h - 4 + i)] = same(i == 3 ? xyz(v, false) : trs[i]);
  }
  words[kActive + 4] = same(line_number_word(code_line, 0));
  words[kActive + 5] = same(line_number_word(code_line, 1));
  finish_crc(words);
  return words;
}

const std::vector<Word>& line_words(bool fmt5994, int line, bool core) {
  static std::map<int, std::vector<Word>> cache;
  int key = line * 4 + fmt5994 * 2 + core;
  auto found = cache.find(key);
  if (found == cache.end()) found = cache.emplace(key, build_line(line, h_total(fmt5994), core)).first;
  return found->second;
}

std::string word_text(const Word& w) {
  char text[40];
  std::snprintf(text, sizeof text, "%03x %03x %03x %03x", w[0], w[1], w[2], w[3]);
  return text;
}

// a raster is fixed by the bus time of sample 0 of one of its lines 1
struct Raster {
  int64_t origin = 0;
  bool fmt5994 = false;

  int h() const { return h_total(fmt5994); }
  int64_t frame() const { return int64_t(kVTotal) * h(); }

  void at(int64_t t, int& line, int& sample) const {
    int64_t d = (t - origin) % frame();
    if (d < 0) d += frame();
    line = int(d / h()) + 1;
    sample = int(d % h());
  }

  int64_t time(int line, int sample, int64_t not_before) const {
    int64_t t = origin + int64_t(line - 1) * h() + sample;
    return t + floor_div(not_before - t + frame() - 1, frame()) * frame();
  }
};

// the old raster's line that ends with the step, by the specification's table of the step of a
// full load; sav is the bus time of the first word of the new raster's SAV before line 1. The line
// keeps its own words up to its CRC, sends blanking until the new raster's SAV, and its picture
// samples after the new raster's line 1 has begun are the absent-layer picture
struct Step {
  int64_t start = 0;
  int length = 0;
  int line = 0;
  int first_new_line = 0;
  std::vector<Word> words;
};

Step plan_step(const Raster& old, bool old_core, const Raster& next, int64_t sav) {
  Step step;
  int line = 0;
  int s = 0;
  old.at(sav, line, s);
  if (s >= kBlankFirst && s <= old.h() - 4)
    step = {sav - s, s + 4, line, 1, {}};
  else if (s < kBlankFirst)
    step = {sav - s, s + next.h() + 4, line, 2, {}};
  else
    step = {sav - s + old.h(), s + next.h() - old.h() + 4, next_line(line), 2, {}};

  const std::vector<Word>& own = line_words(old.fmt5994, step.line, old_core);
  step.words.assign(size_t(step.length), blank_word());
  for (int i = 0; i < kCrcFirst; ++i) {
    step.words[size_t(i)] = own[size_t(i)];
    if (!vblank(step.line) && i < kActive && step.start + i >= sav + 4) step.words[size_t(i)] = absent_word(i);
  }
  finish_crc(step.words);
  bool v = vblank(step.first_new_line);
  const int trs[4] = {0x3FF, 0x000, 0x000, xyz(v, false)};
  for (int i = 0; i < 4; ++i) step.words[size_t(step.length - 4 + i)] = same(trs[i]);
  return step;
}

enum class Kind { load, realign, format };

struct Case {
  std::string name;
  Kind kind = Kind::load;
  bool fmt5994 = false;
  int line = 0;
  int sample = 0;
  int offset = 0;
};

// expected bus words, in spans of one raster or one stepped line
struct Span {
  int64_t from = 0;
  int64_t to = 0;
  enum Type { blanking, normal, stepped } type = blanking;
  Raster raster;
  bool core = false;
  std::vector<Word> words;
};

struct ParsedLine {
  int64_t start = 0;
  int length = 0;
  int number = 0;
  bool stepped = false;
  bool core = false;
};

struct MasterSample {
  int64_t t = 0;
  int line = 0;
  int sample = 0;
};

struct StatusWord {
  int64_t t = 0;
  int value = 0;
};

class Bench {
 public:
  explicit Bench(const Case& c) : case_(c), top_(std::make_unique<Vstep_top>()) {}

  bool run();
  const std::vector<std::string>& errors() const { return errors_; }
  const std::string& summary() const { return summary_; }

 private:
  void error(const std::string& what) {
    if (errors_.size() < 10) errors_.push_back(what);
  }

  void plan_load();
  void plan_realign();
  void plan_format();
  void add_reference(const Raster& output, int64_t from, int64_t to);

  void tick();
  void drive(int64_t c);
  void observe(int64_t c);

  void compare();
  void parse();
  ParsedLine check_line(int64_t start, int64_t end);
  void check_steps();
  void check_master();
  void check_status();
  void check_format();

  Case case_;
  std::unique_ptr<Vstep_top> top_;
  bool fmt5994_ = false;
  int64_t cycle_ = 0;
  int64_t end_ = 0;

  // reference lines by start time and number; each line's H rises 192 samples before its end
  std::vector<std::pair<int64_t, int>> reference_;
  size_t ref_index_ = 0;

  // the core applies the other format two core cycles after the first ras_apply past format_arm_
  int64_t format_arm_ = -1;
  int format_apply_ = 0;
  bool core_fmt_ = false;

  // REF_PHASE, sent again and again as the control domain does
  int phase_ = 12;
  int64_t phase_write_at_ = -1;
  int phase_write_ = 12;
  int phase_state_ = 0;

  int status_ack_[2] = {0, 0};
  bool status_req_ = false;
  std::vector<StatusWord> status_;

  std::vector<uint32_t> core_history_;
  int ras_hold_ = -1;
  std::vector<MasterSample> master_;

  std::vector<Word> bus_;
  std::vector<Span> spans_;
  std::vector<Raster> loads_;
  std::vector<ParsedLine> lines_;
  int64_t move_at_ = -1;

  std::vector<std::string> errors_;
  std::string summary_;
};

// reference line n leads output line n by five lines
void Bench::add_reference(const Raster& output, int64_t from, int64_t to) {
  Raster reference = output;
  reference.origin -= 5 * int64_t(output.h());
  int line = 0;
  int sample = 0;
  reference.at(from, line, sample);
  int64_t start = from - sample;
  if (start < from) {
    start += output.h();
    line = next_line(line);
  }
  for (; start < to; start += output.h(), line = next_line(line)) reference_.push_back({start, line});
}

// in reset the pin raster rests at sample H - LEAD of line V_TOTAL at 1080p50 and at sample
// 1928 at 1080p59.94, and the whole unit leaves reset a clock after rst
Raster reset_raster(bool fmt5994) {
  int h = h_total(fmt5994);
  int rest = fmt5994 ? kBlankFirst : h - kLead;
  return {kRelease + 1 + (h - rest) + kFmtPipe - 1, fmt5994};
}

int64_t decided_at(const Raster& next) { return next.origin - kLoadLines * next.h() - kZeroHBack; }

// the first reference frame start after the release that follows a complete block of eight
// lines decides, with at least three lines of margin on either side
void check_first_load(const Raster& next) {
  int64_t after_release = decided_at(next) - kRelease;
  if (after_release < 11 * next.h() || after_release >= 47 * next.h()) {
    std::fprintf(stderr, "first load planned %lld clocks after the release\n", static_cast<long long>(after_release));
    std::exit(2);
  }
}

int64_t first_load_sav(const Raster& old, int line, int sample) {
  int64_t sav = old.time(line, sample, old.origin);
  while (decided_at({sav + 4, old.fmt5994}) - kRelease < 11 * old.h()) sav += old.frame();
  check_first_load({sav + 4, old.fmt5994});
  return sav;
}

void Bench::plan_load() {
  Raster old = reset_raster(fmt5994_);
  int64_t sav = first_load_sav(old, case_.line, case_.sample);
  Raster next{sav + 4, fmt5994_};
  Step step = plan_step(old, false, next, sav);
  end_ = next.origin + (kVFirst + 1) * int64_t(next.h()) + 64;

  spans_.push_back({16, old.origin - 4, Span::blanking, {}, false, {}});
  spans_.push_back({old.origin - 4, step.start, Span::normal, old, false, {}});
  spans_.push_back({step.start, step.start + step.length, Span::stepped, {}, false, step.words});
  spans_.push_back({step.start + step.length, end_, Span::normal, next, true, {}});
  add_reference(next, -3 * int64_t(next.h()), end_ + next.h());
  loads_.push_back(next);
}

// a first load in blanking, then a move of the reference that puts the second load at the
// case's position on the first loaded raster
void Bench::plan_realign() {
  Raster old = reset_raster(fmt5994_);
  int h = old.h();
  int64_t sav = first_load_sav(old, 20, 2100);
  Raster first{sav + 4, fmt5994_};
  Step first_step = plan_step(old, false, first, sav);

  int64_t second_sav = first.time(case_.line, case_.sample, first.origin);
  while (second_sav + 4 - kLoadLines * h - kZeroHBack - 18 * h < first.origin + 3 * h) second_sav += first.frame();
  Raster second{second_sav + 4, fmt5994_};
  Step second_step = plan_step(first, true, second, second_sav);
  end_ = second.origin + (kVFirst + 1) * int64_t(h) + 64;

  spans_.push_back({16, old.origin - 4, Span::blanking, {}, false, {}});
  spans_.push_back({old.origin - 4, first_step.start, Span::normal, old, false, {}});
  spans_.push_back({first_step.start, first_step.start + first_step.length, Span::stepped, {}, false, first_step.words});
  spans_.push_back({first_step.start + first_step.length, second_step.start, Span::normal, first, true, {}});
  spans_.push_back({second_step.start, second_step.start + second_step.length, Span::stepped, {}, false,
                    second_step.words});
  spans_.push_back({second_step.start + second_step.length, end_, Span::normal, second, true, {}});

  // the move falls on a line start of the first reference, and the line it ends is between half
  // a line and a line and a half long; the last block before the deciding frame start lies
  // wholly after it
  int64_t move = decided_at(second) - 18 * int64_t(h);
  add_reference(first, -3 * int64_t(h), move + 1);
  move_at_ = reference_.back().first;
  add_reference(second, move_at_ + h / 2, end_ + h);

  // a move of less than two samples is a full load only through a change of REF_PHASE; 8 keeps
  // R on the sample whose rising clock edge saw H
  int distance = int(((second.origin - first.origin) % h + h) % h);
  if (distance <= 1 || distance == h - 1) {
    phase_write_at_ = move_at_ + 12 * int64_t(h);
    phase_write_ = 8;
  }
  loads_.push_back(first);
  loads_.push_back(second);
}

// a pending first load whose SAV before line 1 comes case_.offset clocks before the first line
// of the other format at the bus, with the reference in the other format two frames later
void Bench::plan_format() {
  Raster old = reset_raster(fmt5994_);
  int h = old.h();
  int64_t change = old.time(kSetupLine + 1, 0, old.origin) + old.frame();
  int64_t sav = change - case_.offset;
  Raster next{sav + 4, fmt5994_};
  check_first_load(next);
  int64_t switch_at = next.origin - 5 * int64_t(h) + next.frame();
  Raster after{0, !fmt5994_};
  after.origin = switch_at + 5 * int64_t(after.h()) + after.frame();
  end_ = after.origin + (kVFirst + 1) * int64_t(after.h()) + 64;

  add_reference(next, -3 * int64_t(h), switch_at);
  add_reference(after, switch_at, end_ + after.h());
  format_arm_ = change - int64_t(h) - kLead - h / 2;
  loads_.push_back(next);
  loads_.push_back(after);
}

void Bench::drive(int64_t c) {
  top_->rst = c < kRelease;
  top_->rst_core = c < kCoreRelease;

  // reference pins
  while (ref_index_ + 1 < reference_.size() && reference_[ref_index_ + 1].first <= c) ++ref_index_;
  bool h = false;
  bool v = false;
  if (ref_index_ + 1 < reference_.size() && c >= reference_.front().first) {
    int64_t rise = reference_[ref_index_ + 1].first - kZeroHBack;
    h = c >= rise && c < rise + kHWidth;
    // the H 192 samples before the end of line n is 0H of line n + 1, and V follows it
    int v_line = c >= rise ? next_line(reference_[ref_index_].second) : reference_[ref_index_].second;
    v = vblank(v_line);
  }
  top_->ref_h = h;
  top_->ref_v = v;
  top_->ref_f = 0;

  // REF_PHASE handshake
  if (c == phase_write_at_) phase_ = phase_write_;
  if (phase_state_ == 0) {
    top_->phase_hold = uint8_t(phase_);
    top_->phase_req = 1;
    phase_state_ = 1;
  } else if (phase_state_ == 1 && top_->phase_ack) {
    top_->phase_req = 0;
    phase_state_ = 2;
  } else if (phase_state_ == 2 && !top_->phase_ack) {
    phase_state_ = 0;
  }

  top_->status_ack = status_ack_[1];
  top_->core_fmt = core_fmt_;
  top_->core_bg = uint32_t(kBgY) << 20 | uint32_t(kBgCb) << 10 | uint32_t(kBgCr);
}

void Bench::observe(int64_t c) {
  // REF_STATUS, acknowledged two clocks after each change of the request
  status_ack_[1] = status_ack_[0];
  status_ack_[0] = top_->status_req;
  if (top_->status_req && !status_req_) status_.push_back({c, int(top_->status_hold)});
  status_req_ = top_->status_req;

  int hold = int(top_->ras_hold);
  if (hold != ras_hold_) {
    master_.push_back({c, (hold >> 12) & 0x7FF, ((hold >> 1) & 0x7FF) * 2});
    ras_hold_ = hold;
  }

  // each core unit registers the core raster once more in a copy of its own, and the core
  // delivers the pair of each position CORE_LATENCY core cycles after that copy shows it
  if (c % 2 == 0) {
    core_history_.push_back(uint32_t(top_->ras_line) << 11 | top_->ras_pair);
    uint32_t shown = core_history_.size() > kCoreLatency + 1 ? core_history_[core_history_.size() - 2 - kCoreLatency] : 0;
    Pair p = core_pair(int(shown >> 11), int(shown & 0x7FF));
    top_->pix_fill = uint64_t(p.cr) << 30 | uint64_t(p.y1) << 20 | uint64_t(p.cb) << 10 | uint64_t(p.y0);
    top_->pix_key = uint32_t(p.key1) << 10 | uint32_t(p.key0);

    // global_cfg and the top level's register put the format two core cycles after ras_apply
    if (format_apply_ > 0 && --format_apply_ == 0) core_fmt_ = !core_fmt_;
    if (format_arm_ >= 0 && c >= format_arm_ && top_->ras_apply) {
      format_arm_ = -1;
      format_apply_ = 2;
    }
  }

  bus_.push_back({uint16_t(top_->fill_word >> 10), uint16_t(top_->fill_word & 0x3FF), uint16_t(top_->key_word >> 10),
                  uint16_t(top_->key_word & 0x3FF)});
}

void Bench::tick() {
  top_->clk = 0;
  top_->eval();
  drive(cycle_);
  top_->clk = 1;
  top_->clk_core = cycle_ % 2 == 0;
  top_->eval();
  observe(cycle_);
  ++cycle_;
}

// every word of the planned spans, at bus time t = index + 1 (the edge that launches it)
void Bench::compare() {
  int mismatches = 0;
  for (const Span& span : spans_)
    for (int64_t t = span.from; t < span.to && t <= int64_t(bus_.size()); ++t) {
      const Word& got = bus_[size_t(t - 1)];
      Word want{};
      std::string where;
      if (span.type == Span::blanking) {
        want = blank_word();
        where = "before the first SAV";
      } else if (span.type == Span::stepped) {
        want = span.words[size_t(t - span.from)];
        where = "stepped line, word " + std::to_string(t - span.from);
      } else {
        int line = 0;
        int sample = 0;
        span.raster.at(t, line, sample);
        want = line_words(span.raster.fmt5994, line, span.core)[size_t(sample)];
        where = "line " + std::to_string(line) + " sample " + std::to_string(sample);
      }
      if (got == want) continue;
      if (mismatches < 3)
        error("bus time " + std::to_string(t) + ", " + where + ": " + word_text(got) + ", expected " + word_text(want));
      ++mismatches;
    }
  if (mismatches > 3) error(std::to_string(mismatches) + " words differ from the expected output");
}

// lines as the bus shows them, each from the word after an SAV to the end of the next SAV
void Bench::parse() {
  int64_t start = -1;
  for (size_t i = 3; i < bus_.size(); ++i) {
    bool sav = true;
    for (int k = 0; k < 4 && sav; ++k)
      for (int channel = 0; channel < 4; ++channel) {
        int code = bus_[i - 3 + size_t(k)][size_t(channel)];
        if ((k == 0 && code != 0x3FF) || ((k == 1 || k == 2) && code != 0) || (k == 3 && (code & 0x343) != 0x200))
          sav = false;
      }
    if (!sav) continue;
    int64_t t = int64_t(i) + 1;
    if (start >= 0) lines_.push_back(check_line(start, t + 1));
    start = t + 1;
  }
}

ParsedLine Bench::check_line(int64_t start, int64_t end) {
  auto word = [&](int x) -> const Word& { return bus_[size_t(start + x - 1)]; };
  ParsedLine line;
  line.start = start;
  line.length = int(end - start);
  std::string at = "line at bus time " + std::to_string(start) + ": ";
  if (line.length < kBlankFirst + 4) {
    error(at + "only " + std::to_string(line.length) + " words");
    return line;
  }

  // EAV, line number and SAV on every channel at once, so both buses are in step
  int ln0 = word(kActive + 4)[0];
  int ln1 = word(kActive + 5)[0];
  int code_line = (ln0 >> 2 & 0x7F) | (ln1 >> 2 & 0xF) << 7;
  if (code_line < 1 || code_line > kVTotal || word(kActive + 4) != same(line_number_word(code_line, 0)) ||
      word(kActive + 5) != same(line_number_word(code_line, 1)))
    error(at + "line number words " + word_text(word(kActive + 4)) + ", " + word_text(word(kActive + 5)));
  // the EAV after the active samples of line n carries n + 1
  line.number = code_line == 1 ? kVTotal : code_line - 1;
  bool v = vblank(code_line);
  const int eav[4] = {0x3FF, 0x000, 0x000, xyz(v, true)};
  for (int i = 0; i < 4; ++i)
    if (word(kActive + i) != same(eav[i])) error(at + "EAV word " + std::to_string(i) + " " + word_text(word(kActive + i)));
  int sav = word(line.length - 1)[0];
  if ((sav != xyz(v, false) && sav != xyz(true, false)) || word(line.length - 1) != same(sav))
    error(at + "SAV XYZ " + word_text(word(line.length - 1)));

  for (int channel = 0; channel < 4; ++channel) {
    uint32_t crc = 0;
    for (int x = 0; x < kCrcFirst; ++x) crc = crc_step(crc, word(x)[size_t(channel)]);
    for (int i = 0; i < 2; ++i)
      if (word(kCrcFirst + i)[size_t(channel)] != crc_word(crc, i))
        error(at + "CRC word " + std::to_string(i) + " of channel " + std::to_string(channel));
  }
  for (int x = kBlankFirst; x < line.length - 4; ++x)
    if (word(x) != blank_word()) {
      error(at + "word " + std::to_string(x) + " is " + word_text(word(x)) + " in blanking");
      break;
    }

  // blanking on vertical blanking lines, else the absent-layer picture or the core's pair of
  // this very position
  int wrong = 0;
  const bool picture_blank = vblank(line.number);
  for (int x = 0; x < kActive; ++x) {
    const Word& w = word(x);
    if (picture_blank ? w != blank_word() : w != absent_word(x) && w != core_word(line.number, x)) ++wrong;
    if (!picture_blank && w == core_word(line.number, x)) line.core = true;
  }
  if (wrong > 0)
    error(at + "line " + std::to_string(line.number) + " carries " + std::to_string(wrong) +
          " picture words of no position of its own");
  return line;
}

// a line of another length, or one that the next line does not follow in order, is a step, and
// must end at an SAV before line 1 or line 2 of a loaded raster
void Bench::check_steps() {
  for (size_t i = 0; i + 1 < lines_.size(); ++i) {
    ParsedLine& line = lines_[i];
    bool normal = line.length == 2640 || line.length == 2200;
    if (normal && lines_[i + 1].number == next_line(line.number)) continue;
    line.stepped = true;
    // a master that takes the new format at its own line start just before its load gives the
    // loaded raster's line 1 the length of the new format
    bool planned = false;
    int64_t end = line.start + line.length;
    for (const Raster& load : loads_) {
      bool line_1 = end - load.origin == load.h() || (case_.kind == Kind::format && end - load.origin == h_total(!load.fmt5994));
      if (end == load.origin && lines_[i + 1].number == 1) planned = true;
      if (line_1 && lines_[i + 1].number == 2) planned = true;
    }
    if (!planned)
      error("line " + std::to_string(line.number) + " at bus time " + std::to_string(line.start) + ", " +
            std::to_string(line.length) + " samples, is followed by line " + std::to_string(lines_[i + 1].number) +
            " and ends at no SAV of a loaded raster");
  }
}

// the master raster leads the pins by LEAD + odd, odd constant from one load to the next,
// except from a full load to the pins' step and, at 1080p59.94, from a reset to the first full
// load, when the pins are 32 samples closer. ras_hold shows the master of the clock before, whose
// pins reach the bus FMT_PIPE clocks later. It is taken at core clock edges, where the master sits
// on an odd sample, and holds the even one below, hence LEAD - 1 + odd
void Bench::check_master() {
  int64_t reset_until = (case_.kind == Kind::format ? loads_.back() : loads_.front()).origin + 8;
  for (const ParsedLine& line : lines_)
    if (line.stepped) {
      reset_until = std::min(reset_until, line.start + line.length);
      break;
    }
  size_t index = 0;
  int epoch = 0;
  int off = 0;
  std::string first;
  std::map<int, std::set<int>> leads;
  for (const MasterSample& m : master_) {
    int64_t t = m.t + kFmtPipe - 1;
    while (index < lines_.size() && lines_[index].start + lines_[index].length <= t) epoch += lines_[index++].stepped;
    if (index == lines_.size()) break;
    const ParsedLine& line = lines_[index];
    if (line.stepped || t < line.start || t >= line.start + line.length - 8) continue;
    int sample = int(t - line.start);
    int lead = m.line == line.number ? m.sample - sample
               : m.line == next_line(line.number) ? m.sample + line.length - sample
                                                   : -1000;
    bool reset_lead = fmt5994_ && t < reset_until && (lead == kLead - 33 || lead == kLead - 32);
    if (lead == kLead - 1 || lead == kLead || reset_lead) {
      leads[epoch * 2 + reset_lead].insert(lead);
      continue;
    }
    if (off++ == 0)
      first = "master at line " + std::to_string(m.line) + " sample " + std::to_string(m.sample) + " (clock " +
              std::to_string(m.t) + ") with the pins at line " + std::to_string(line.number) + " sample " +
              std::to_string(sample);
  }
  if (off > 0) error(std::to_string(off) + " master positions off the pins' raster, first " + first);
  for (const auto& epoch_leads : leads)
    if (epoch_leads.second.size() > 1) error("the master's lead changes without a load");
  if (std::getenv("STEP_TRACE"))
    for (const auto& epoch_leads : leads)
      for (int lead : epoch_leads.second) std::printf("  epoch %d lead %d\n", epoch_leads.first, lead);
}

// REF_STATUS [6] and [15:8] as the handshake delivers them, placed at the bus time of the state
// they show
void Bench::check_status() {
  int last_count = 0;
  bool last_aligned = false;
  for (const StatusWord& s : status_) {
    int64_t t = s.t - 1 + kFmtPipe;
    if (s.t < kRelease + 64) continue;
    bool aligned = (s.value >> 6) & 1;
    int count = s.value >> 8;
    int expected = 0;
    bool near = false;
    for (const Raster& load : loads_) {
      if (t >= load.origin) ++expected;
      if (t > load.origin - kStatusSlack && t < load.origin + kStatusSlack) near = true;
    }
    last_count = count;
    last_aligned = aligned;
    if (count != expected && !(near && (count == expected - 1 || count == expected + 1))) {
      error("REF_STATUS counts " + std::to_string(count) + " loads at clock " + std::to_string(s.t) + ", " +
            std::to_string(expected) + " expected");
      return;
    }
    if (near) continue;
    bool moved = move_at_ >= 0 && t >= move_at_ && expected < int(loads_.size());
    if (aligned && expected == 0) {
      error("REF_STATUS reports the raster aligned at clock " + std::to_string(s.t) + " before its load");
      return;
    }
    if (!aligned && expected > 0 && !moved) {
      error("REF_STATUS reports the raster not aligned at clock " + std::to_string(s.t) + " after its load");
      return;
    }
  }
  if (last_count != int(loads_.size()) || !last_aligned)
    error("REF_STATUS at the end: " + std::to_string(last_count) + " loads, aligned " + std::to_string(last_aligned));
}

// a format change unloads the raster: from the first line of the new format at the pins until
// the load in that format, no load is reported, the raster is not aligned and the picture is the
// absent-layer picture. A pending load that stepped the pins is counted and puts the master on
// its raster; the load in the new format is exact from line 1 or line 2
void Bench::check_format() {
  int h_new = h_total(!fmt5994_);
  const Raster& pending = loads_[0];
  const Raster& last = loads_[1];
  int64_t change = -1;
  for (const ParsedLine& line : lines_)
    if (!line.stepped && line.length == h_new) {
      change = line.start;
      break;
    }
  if (change < 0 || change > last.origin - h_new) {
    error("no line of the new format before its load");
    return;
  }
  int64_t pending_step = -1;
  for (const ParsedLine& line : lines_)
    if (line.stepped && line.start < change) pending_step = line.start + line.length;
  if (pending_step >= 0)
    spans_.push_back({pending_step, change, Span::normal, pending, true, {}});
  if (pending_step < 0 && change > pending.origin + pending.h())
    error("the pending load came a line before the format change and did not step the pins");

  int count_after = -1;
  int last_count = -1;
  bool last_aligned = false;
  for (const StatusWord& s : status_) {
    int64_t t = s.t - 1 + kFmtPipe;
    int count = s.value >> 8;
    bool aligned = (s.value >> 6) & 1;
    last_count = count;
    last_aligned = aligned;
    if (t < pending.origin - kStatusSlack && (aligned || count > 0)) {
      error("REF_STATUS reports a load at clock " + std::to_string(s.t) + ", before the pending load");
      break;
    }
    if (t < change + kFormatSlack || t >= last.origin - kStatusSlack) continue;
    if (count_after < 0) count_after = count;
    if (aligned) {
      error("REF_STATUS reports the raster aligned at clock " + std::to_string(s.t) + ", after the format change");
      break;
    }
    if (count != count_after) {
      error("REF_STATUS counts a load at clock " + std::to_string(s.t) + ", after the format change");
      break;
    }
  }
  for (const ParsedLine& line : lines_)
    if (line.start >= change && line.start + line.length < last.origin && line.core) {
      error("line " + std::to_string(line.number) + " at bus time " + std::to_string(line.start) +
            " carries the core's pairs after the format change");
      break;
    }
  int expected = pending_step >= 0 ? 2 : 1;
  if (last_count != expected || !last_aligned)
    error("REF_STATUS at the end: " + std::to_string(last_count) + " loads, aligned " + std::to_string(last_aligned) +
          ", " + std::to_string(expected) + " loads expected, the pending load " +
          (pending_step >= 0 ? "having stepped the pins" : "not having stepped them"));

  int64_t from = last.origin + last.h();
  for (const ParsedLine& line : lines_)
    if (line.stepped && line.start + line.length == last.origin) from = last.origin;
  spans_.push_back({from, end_, Span::normal, last, true, {}});
}

bool Bench::run() {
  fmt5994_ = case_.fmt5994;
  core_fmt_ = fmt5994_;
  if (case_.kind == Kind::load) plan_load();
  if (case_.kind == Kind::realign) plan_realign();
  if (case_.kind == Kind::format) plan_format();
  bus_.reserve(size_t(end_));
  while (cycle_ < end_) tick();

  parse();
  check_steps();
  if (std::getenv("STEP_TRACE"))
    for (const ParsedLine& line : lines_)
      std::printf("  line %d at %lld, %d samples%s%s\n", line.number, static_cast<long long>(line.start), line.length,
                  line.stepped ? ", stepped" : "", line.core ? ", core" : "");
  check_master();
  if (case_.kind == Kind::format)
    check_format();
  else
    check_status();
  compare();

  int another = 0;
  for (const ParsedLine& line : lines_)
    if (line.length != h_total(fmt5994_) && line.length != h_total(!fmt5994_)) ++another;
  summary_ = std::to_string(lines_.size()) + " lines, " + std::to_string(another) + " of another length, " +
             std::to_string(status_.empty() ? 0 : status_.back().value >> 8) + " loads counted";
  if (lines_.size() < 4) error("too few lines");
  return errors_.empty();
}

// positions that bound the rows of the step table and the words of the line, both formats
std::vector<int> boundaries(int h) {
  return {0, 1, 2, 3, kActive - 1, kActive, kActive + 3, kActive + 4, kActive + 5, kActive + 6, kActive + 7,
          kBlankFirst, kBlankFirst + 1, kBlankFirst + 3, kBlankFirst + 4, h - 9, h - 8, h - 7, h - 6, h - 5, h - 4,
          h - 3, h - 2, h - 1};
}

std::string position_name(const char* kind, bool fmt5994, int line, int sample) {
  return std::string(kind) + "_" + format_name(fmt5994) + "_l" + std::to_string(line) + "_s" + std::to_string(sample);
}

std::vector<Case> make_cases(bool full) {
  std::vector<Case> cases;
  for (bool fmt5994 : {false, true}) {
    int h = h_total(fmt5994);
    struct Family {
      const char* name;
      Kind kind;
      int line;
      int stride;
    };
    // a picture line and the frame end, from an unloaded raster after a reset and from a loaded
    // one after a move of the reference
    const Family families[] = {{"load", Kind::load, 20, 89}, {"load", Kind::load, 40, 331},
                               {"realign", Kind::realign, 30, 331}, {"realign", Kind::realign, 40, 523}};
    for (const Family& family : families) {
      std::set<int> samples;
      for (int s : boundaries(h)) samples.insert(s);
      for (int s = full ? 0 : family.stride / 2; s < h; s += full ? 1 : family.stride) samples.insert(s);
      for (int s : samples) cases.push_back({position_name(family.name, fmt5994, family.line, s), family.kind, fmt5994,
                                             family.line, s, 0});
    }

    // the format change from four clocks before the first word of a pending load's SAV before
    // line 1 to twelve after, which holds the three clocks before that word where out_timing
    // decides the step, and where the master raster changes format before and after the step
    std::set<int> offsets;
    for (int d = -4; d <= 12; ++d) offsets.insert(d);
    for (int d : {100, 300, 400}) offsets.insert(d);
    if (full) {
      for (int d = 260; d <= 330; ++d) offsets.insert(d);
      for (int d : {-h / 2, -100, 1000, h / 2 + 7}) offsets.insert(d);
    }
    for (int d : offsets) {
      std::string name = std::string("format_") + format_name(fmt5994) + "_" + format_name(!fmt5994) + "_d" +
                         (d < 0 ? "m" + std::to_string(-d) : std::to_string(d));
      cases.push_back({name, Kind::format, fmt5994, 0, 0, d});
    }
  }
  return cases;
}

std::map<std::string, std::string> read_misses(const std::string& path) {
  std::map<std::string, std::string> misses;
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "cannot read %s\n", path.c_str());
    std::exit(2);
  }
  std::string text;
  while (std::getline(file, text)) {
    if (text.empty() || text[0] == '#') continue;
    std::istringstream row(text);
    std::string name;
    row >> name;
    std::string reason;
    std::getline(row, reason);
    misses[name] = reason;
  }
  return misses;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool full = false;
  bool list = false;
  int shard = 0;
  int shards = 1;
  std::string misses_path;
  std::set<std::string> only;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--full") full = true;
    else if (arg == "--list") list = true;
    else if (arg == "--misses" && i + 1 < argc) misses_path = argv[++i];
    else if (arg == "--shard" && i + 1 < argc) std::sscanf(argv[++i], "%d/%d", &shard, &shards);
    else if (arg == "--case" && i + 1 < argc) {
      only.insert(argv[++i]);
      full = true;
    } else if (arg.rfind("+verilator", 0) != 0) {
      std::fprintf(stderr, "usage: %s [--full] [--list] [--shard i/n] [--misses file] [--case name]...\n", argv[0]);
      return 2;
    }
  }

  std::vector<Case> cases = make_cases(full);
  if (list) {
    for (const Case& c : cases) std::printf("%s\n", c.name.c_str());
    return 0;
  }
  std::map<std::string, std::string> misses;
  if (!misses_path.empty()) misses = read_misses(misses_path);
  std::set<std::string> names;
  for (const Case& c : make_cases(true)) names.insert(c.name);
  int unknown = 0;
  for (const auto& miss : misses)
    if (!names.count(miss.first)) {
      std::printf("listed miss %s is no case of the bench\n", miss.first.c_str());
      ++unknown;
    }

  int ran = 0;
  int passed = 0;
  int failed = 0;
  int known = 0;
  int fixed = 0;
  for (size_t i = 0; i < cases.size(); ++i) {
    const Case& c = cases[i];
    if (!only.empty() && !only.count(c.name)) continue;
    if (only.empty() && int(i % size_t(shards)) != shard) continue;
    ++ran;
    Bench bench(c);
    bool ok = bench.run();
    bool listed = misses.count(c.name) > 0;
    if (ok && !listed) {
      ++passed;
      if (!only.empty()) std::printf("%s: pass, %s\n", c.name.c_str(), bench.summary().c_str());
    } else if (ok) {
      ++fixed;
      std::printf("%s: listed miss passes, remove its row\n", c.name.c_str());
    } else if (listed) {
      ++known;
      std::printf("%s: known miss,%s\n  %s\n", c.name.c_str(), misses[c.name].c_str(), bench.errors().front().c_str());
    } else {
      ++failed;
      std::printf("%s: FAIL, %s\n", c.name.c_str(), bench.summary().c_str());
      for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
    }
    std::fflush(stdout);
  }
  std::printf("step bench: %d cases, %d passed, %d known misses, %d failed, %d listed misses passed\n", ran, passed,
              known, failed, fixed);
  return failed == 0 && fixed == 0 && unknown == 0 && ran > 0 ? 0 : 1;
}
