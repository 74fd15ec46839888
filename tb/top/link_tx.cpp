#include <cmath>
#include <limits>
#include <stdexcept>

#include "bench.h"

namespace tb {

namespace {

uint32_t with_parity(uint32_t word) {
  word &= ~(1u << 30);
  if ((__builtin_popcount(word) & 1) == 0) word |= 1u << 30;
  return word;
}

int field_with_parity(int byte) {
  int parity = __builtin_popcount(byte & 0xFF) & 1;
  return (byte & 0xFF) | parity << 8 | (parity ^ 1) << 9;
}

}  // namespace

void refresh_line_crc(std::vector<uint32_t>& words) {
  uint32_t crc[3] = {0, 0, 0};
  for (int x = 0; x < 1926; ++x)
    for (int field = 0; field < 3; ++field) crc[field] = dve::crc18_step(crc[field], int(words[x] >> (10 * field)) & 0x3FF);
  std::array<int, 2> parts[3];
  for (int field = 0; field < 3; ++field) parts[field] = dve::crc_words(crc[field]);
  for (int i = 0; i < 2; ++i) words[1926 + i] = dve::link_word(parts[0][i], parts[1][i], parts[2][i], true);
}

void corrupt_word(std::vector<uint32_t>& words, int sample, const std::string& kind) {
  if (sample < 0 || sample >= int(words.size())) throw std::runtime_error("error sample outside the line");
  uint32_t& w = words[sample];
  if (kind == "parity") {
    w ^= 1u;
  } else if (kind == "crc") {
    w = with_parity(w ^ 1u);
  } else if (kind == "header") {
    // flip one payload bit and repair every check but the header crc
    int low = int(w & 0xFF) ^ 1;
    w = (w & ~0x3FFu) | uint32_t(field_with_parity(low));
    w = with_parity(w);
    refresh_line_crc(words);
  } else if (kind == "lineno") {
    // the line number words sit at 1924 and 1925 whatever sample the scene names
    uint32_t& ln0 = words[1924];
    uint32_t flip = (1u << 2) | (1u << 12) | (1u << 22);
    ln0 = with_parity(ln0 ^ flip);
    refresh_line_crc(words);
  } else {
    throw std::runtime_error("unknown error kind " + kind);
  }
}

LinkTx::LinkTx(int index, const Scene& scene, const Timing& timing, Content& content, std::mt19937_64& rng)
    : index_(index), scene_(scene), timing_(timing), content_(content), rng_(rng) {
  const LinkSpec& spec = scene.links[index];
  std::uniform_real_distribution<double> phase(-0.5 * timing.sample_ps, 0.5 * timing.sample_ps);
  std::uniform_real_distribution<double> skew(-300.0, 300.0);
  double offset = spec.phase_ps ? *spec.phase_ps : phase(rng);
  base_ = spec.align * timing.sample_ps + offset;
  bit_ps_ = timing.sample_ps / 4;
  polarity_ = spec.clock_polarity >= 0 ? (spec.clock_polarity & 1) : int(rng() & 1);
  for (int p = 0; p < kPairs; ++p) skew_[p] = spec.skew_ps ? (*spec.skew_ps)[p] : skew(rng);

  // an alignment step takes effect where its line would start at the old alignment, so the
  // link repeats or skips the samples in between
  if (scene.handover && index == 0) {
    int64_t shift = 0;
    for (const AlignStep& a : scene.align_steps) {
      int64_t from = timing.index(a.frame, a.line, 0) + shift;
      shift = a.align - spec.align;
      shifts_.push_back({from, shift});
    }
  }

  edge_ = int64_t(std::floor(-base_ / bit_ps_)) - 4;
  while (edge_time(edge_) < 0) ++edge_;
  next_time_ = edge_time(edge_);
}

double LinkTx::drift(double t) const {
  const LinkSpec& spec = scene_.links[index_];
  if (spec.drift_ps == 0) return 0;
  double period = spec.drift_period_us * 1e6;
  return spec.drift_ps * 0.5 * (1.0 - std::cos(2.0 * M_PI * t / period));
}

double LinkTx::edge_time(int64_t j) const {
  double u = base_ + (double(j) + 0.5) * bit_ps_;
  return u + drift(u);
}

int64_t LinkTx::shift_at(int64_t u) const {
  int64_t shift = 0;
  for (auto& [from, s] : shifts_)
    if (u >= from) shift = s;
  return shift;
}

// a content sample sent twice is taken at its later time
double LinkTx::sample_time(double sample) const {
  double shift = 0;
  for (size_t k = shifts_.size(); k-- > 0;) {
    double u = sample + double(shifts_[k].second);
    if (u >= double(shifts_[k].first) && (k + 1 == shifts_.size() || u < double(shifts_[k + 1].first))) {
      shift = double(shifts_[k].second);
      break;
    }
  }
  double u = base_ + (sample + shift) * timing_.sample_ps;
  return u + drift(u);
}

double LinkTx::time_sample(double t) const {
  double u = t - drift(t - drift(t));
  double link_sample = (u - base_) / timing_.sample_ps;
  return link_sample - double(shift_at(int64_t(std::floor(link_sample))));
}

bool LinkTx::stopped(double t) const {
  for (auto& s : stops_)
    if (t >= s.first && t < s.second) return true;
  return false;
}

std::vector<uint32_t> LinkTx::line_words(int64_t frame, int line) {
  const dve::Raster& r = timing_.raster;
  const dve::LayerLine* active = nullptr;
  dve::Header header;
  const dve::Header* header_ptr = nullptr;
  if (line >= r.v_first && line <= r.v_last) active = &content_.frame(frame, index_).lines[line - r.v_first];
  if (line == r.header_line) {
    header = content_.header(frame, index_);
    header_ptr = &header;
  }

  // a handover case sends a header that is not good in every frame that lists none
  bool header_bad = false;
  if (scene_.handover && index_ == 0 && line == r.header_line) {
    auto plan = scene_.headers.find(frame);
    header_bad = plan == scene_.headers.end() || !plan->second.good;
    if (plan != scene_.headers.end()) header.buffer_bit = plan->second.buffer != 0;
  }
  std::vector<uint32_t> words = dve::link_line(r, line, active, header_ptr);
  if (header_bad) corrupt_word(words, 4, "header");
  for (const LinkError& e : scene_.errors)
    if (e.link == index_ && e.frame == frame && e.line == line) corrupt_word(words, e.sample, e.kind);
  return words;
}

uint32_t LinkTx::word(int64_t sample) {
  const dve::Raster& r = timing_.raster;
  sample -= shift_at(sample);
  int64_t line_index = floor_div(sample, r.h_total);
  auto it = lines_.find(line_index);
  if (it == lines_.end()) {
    if (lines_.size() > 4) lines_.erase(lines_.begin());
    Position p = timing_.position(line_index * r.h_total);
    it = lines_.emplace(line_index, line_words(p.frame, p.line)).first;
  }
  return it->second[size_t(sample - line_index * r.h_total)];
}

uint32_t LinkTx::bit(int64_t b, int pair) {
  int64_t sample = floor_div(b, 4);
  int nibble = int(b - 4 * sample);
  return (word(sample) >> (4 * pair + nibble)) & 1u;
}

int LinkTx::bit_at(int pair, double pad_time) {
  double v = pad_time - skew_[pair];
  double u = v - drift(v - drift(v));
  double position = (u - base_) / bit_ps_;
  int64_t b = int64_t(std::floor(position));
  double into = (position - double(b)) * bit_ps_;
  double half = scene_.window_ps / 2;
  uint32_t value = bit(b, pair);
  bool near_start = into < half && bit(b - 1, pair) != value;
  bool near_end = bit_ps_ - into < half && bit(b + 1, pair) != value;
  if (near_start || near_end) {
    ++random_samples_;
    return int(rng_() & 1);
  }
  return int(value);
}

namespace {
constexpr double kDataMarginPs = 200;
}  // namespace

void LinkTx::prepare(const Dut& dut) {
  double t = next_time_;
  uint8_t data = 0;
  for (int p = 0; p < kPairs; ++p) data |= uint8_t(bit_at(p, t - dut.tap(index_, p) * kTapPs) << p);
  pending_data_ = data;
  pending_ = true;
}

bool LinkTx::carry_data(Pins& pins, double t) {
  if (!pending_ || t < last_time_ + kDataMarginPs || t > next_time_ - kDataMarginPs) return false;
  pins.link_d[size_t(index_)] = pending_data_;
  pending_ = false;
  return true;
}

double LinkTx::data_deadline() const {
  return pending_ ? next_time_ - kDataMarginPs : std::numeric_limits<double>::infinity();
}

void LinkTx::edge(Pins& pins) {
  if (!stopped(next_time_)) pins.link_clk[size_t(index_)] = ((edge_ + polarity_) & 1) == 0 ? 1 : 0;
  last_time_ = next_time_;
  ++edge_;
  next_time_ = edge_time(edge_);
}

}  // namespace tb
