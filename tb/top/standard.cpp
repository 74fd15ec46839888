#include <cstdio>

#include "bench.h"

namespace tb {

namespace {

constexpr int kBlankLuma = 0x040;
constexpr int kBlankChroma = 0x200;
constexpr int kRing = 8192;
constexpr int kMessages = 30;

// channels in bus order: fill Y, fill C, key Y, key C
constexpr int kChannels = 4;
const char* const kChannelNames[kChannels] = {"fill Y", "fill C", "key Y", "key C"};

// CRC of SMPTE ST 292, C(x) = x^18 + x^5 + x^4 + 1 from zero, the bits of each word least
// significant first. The register is kept in polynomial order here (bit 17 is the x^17 term)
// and C0, the first bit out, is the x^17 term.
uint32_t crc_push(uint32_t crc, uint32_t word) {
  for (int bit = 0; bit < 10; ++bit) {
    uint32_t feedback = ((word >> bit) ^ (crc >> 17)) & 1u;
    crc = (crc << 1) & 0x3FFFFu;
    if (feedback) crc ^= 0x31u;
  }
  return crc;
}

std::array<uint32_t, 2> crc_code(uint32_t crc) {
  uint32_t c = 0;
  for (int i = 0; i < 18; ++i) c |= ((crc >> (17 - i)) & 1u) << i;
  uint32_t low = c & 0x1FF, high = c >> 9;
  return {(~low & 0x100) << 1 | low, (~high & 0x100) << 1 | high};
}

struct Xyz {
  bool legal = false;
  int f = 0, v = 0, h = 0;
};

Xyz decode_xyz(uint32_t word) {
  Xyz x;
  x.f = (word >> 8) & 1;
  x.v = (word >> 7) & 1;
  x.h = (word >> 6) & 1;
  uint32_t parity = uint32_t((x.v ^ x.h) << 3 | (x.f ^ x.h) << 2 | (x.f ^ x.v) << 1 | (x.f ^ x.v ^ x.h));
  x.legal = (word >> 9) == 1 && ((word >> 2) & 0xF) == parity && (word & 3) == 0;
  return x;
}

// LN0 = {!L6, L6..L0, 0, 0} and LN1 = {1, 0, 0, 0, L10..L7, 0, 0}
int decode_line(uint32_t ln0, uint32_t ln1) {
  int low = int(ln0 >> 2) & 0x7F, high = int(ln1 >> 2) & 0xF;
  bool legal = ((ln0 >> 9) & 1) != ((ln0 >> 8) & 1) && (ln0 & 3) == 0 && (ln1 & 0x3C3) == 0x200;
  return legal ? high << 7 | low : 0;
}

}  // namespace

// lines of SMPTE ST 274 at 1080p, and of the short test frame, which gives them the same roles
StandardCheck::StandardCheck(const Timing& timing, const Scene& scene)
    : timing_(timing), spans_(scene.standards), seen_(scene.standards.size(), 0) {
  h_ = scene.fmt5994 ? 2200 : 2640;
  total_ = scene.full ? 1125 : 40;
  first_ = scene.full ? 42 : 16;
  last_ = scene.full ? 1121 : 37;
  if (spans_.empty()) return;
  fill_.assign(kRing, 0);
  key_.assign(kRing, 0);
}

uint32_t StandardCheck::word(int64_t k, int channel) const {
  uint32_t both = channel < 2 ? fill_[size_t(k % kRing)] : key_[size_t(k % kRing)];
  return channel % 2 == 0 ? (both >> 10) & 0x3FF : both & 0x3FF;
}

bool StandardCheck::blank(int64_t k) const {
  return word(k, 0) == kBlankLuma && word(k, 1) == kBlankChroma && word(k, 2) == kBlankLuma &&
         word(k, 3) == kBlankChroma;
}

void StandardCheck::error(const std::string& text) {
  if (printed_ < kMessages) std::printf("standard: %s\n", text.c_str());
  ++printed_;
  ++errors_;
}

void StandardCheck::sample(int64_t k, uint32_t fill, uint32_t key) {
  if (spans_.empty()) return;
  fill_[size_t(k % kRing)] = fill;
  key_[size_t(k % kRing)] = key;

  // an EAV is a timing reference code whose fill Y XYZ has its leading one and H set
  if (k >= 3) {
    bool code = false;
    for (int c = 0; c < kChannels; ++c)
      code = code || (word(k - 3, c) == 0x3FF && word(k - 2, c) == 0 && word(k - 1, c) == 0);
    if (code && (word(k, 0) & 0x240) == 0x240) {
      Line line;
      line.at = k - 3;
      found_.push_back(line);
    }
  }

  // its line number, the frame it belongs to, and the EAV before it
  for (Line& line : found_) {
    if (line.at + 5 != k) continue;
    line.number = decode_line(word(line.at + 4, 0), word(line.at + 5, 0));
    line.previous_at = last_at_;
    line.previous_number = last_number_;
    last_at_ = line.at;
    last_number_ = line.number;
    Position p = timing_.position(line.at - int64_t(kDelayLines) * h_ - kLaunch);
    line.frame = p.frame;
    if (line.number > 0) {
      if (p.line - line.number > total_ / 2) ++line.frame;
      if (line.number - p.line > total_ / 2) --line.frame;
    }
    for (size_t s = 0; s < spans_.size(); ++s)
      if (line.frame >= spans_[s].first && line.frame <= spans_[s].last) {
        line.span = int(s);
        ++seen_[s];
      }
  }

  while (!found_.empty() && found_.front().at + 5 <= k && found_.front().span < 0) found_.pop_front();
  while (!found_.empty() && found_.front().at + h_ + 7 <= k) {
    if (found_.front().span >= 0) judge(found_.front());
    found_.pop_front();
  }
}

void StandardCheck::judge(const Line& line) {
  const int64_t at = line.at;
  const int64_t sav = at + h_ - 1924;
  const int64_t row = at + h_ - 1920;
  const int n = line.number;
  char where[96];
  if (n > 0)
    std::snprintf(where, sizeof where, "line %d of frame %lld (EAV at sample %lld)", n, (long long)line.frame,
                  (long long)at);
  else
    std::snprintf(where, sizeof where, "EAV at sample %lld of frame %lld", (long long)at, (long long)line.frame);
  const int64_t errors_before = errors_;
  ++lines_;

  // EAV
  const uint32_t xyz = word(at + 3, 0);
  for (int c = 0; c < kChannels; ++c)
    if (word(at, c) != 0x3FF || word(at + 1, c) != 0 || word(at + 2, c) != 0 || word(at + 3, c) != xyz)
      error(std::string(where) + ": the EAV on " + kChannelNames[c] + " is not 3FF 000 000 and the XYZ of fill Y");
  Xyz eav = decode_xyz(xyz);
  if (!eav.legal) {
    char text[48];
    std::snprintf(text, sizeof text, ": EAV XYZ 0x%03x is not a legal code", xyz);
    error(where + std::string(text));
  }
  if (eav.f != 0) error(std::string(where) + ": F is 1 in the EAV of a progressive frame");

  // line number
  for (int c = 1; c < kChannels; ++c)
    if (word(at + 4, c) != word(at + 4, 0) || word(at + 5, c) != word(at + 5, 0))
      error(std::string(where) + ": the LN words on " + kChannelNames[c] + " differ from fill Y");
  if (n < 1 || n > total_) {
    char text[64];
    std::snprintf(text, sizeof text, "LN words 0x%03x 0x%03x", word(at + 4, 0), word(at + 5, 0));
    error(std::string(where) + ": " + text + " are not a legal line number");
  }
  if (line.previous_at < 0) {
    error(std::string(where) + ": no EAV before it");
  } else {
    if (at - line.previous_at != h_)
      error(std::string(where) + ": " + std::to_string(at - line.previous_at) + " samples after the EAV before it");
    if (line.previous_number > 0 && n != line.previous_number % total_ + 1)
      error(std::string(where) + ": follows line " + std::to_string(line.previous_number));
  }

  // V of the line's number
  const int want_v = n < first_ || n > last_;
  if (n > 0 && eav.v != want_v)
    error(std::string(where) + ": V is " + std::to_string(eav.v) + " in the EAV, and line " + std::to_string(n) +
          " has V " + std::to_string(want_v));

  // line CRC over the 1920 samples before the EAV, the EAV and the LN words
  for (int c = 0; c < kChannels; ++c) {
    uint32_t crc = 0;
    for (int64_t x = at - 1920; x < at + 6; ++x) crc = crc_push(crc, word(x, c));
    std::array<uint32_t, 2> want = crc_code(crc);
    if (word(at + 6, c) != want[0] || word(at + 7, c) != want[1]) {
      char text[96];
      std::snprintf(text, sizeof text, ": %s CRC words 0x%03x 0x%03x, expected 0x%03x 0x%03x", kChannelNames[c],
                    word(at + 6, c), word(at + 7, c), want[0], want[1]);
      error(where + std::string(text));
    }
  }

  // horizontal blanking, SAV
  int64_t hanc = 0;
  for (int64_t x = at + 8; x < sav; ++x) hanc += !blank(x);
  if (hanc) error(std::string(where) + ": " + std::to_string(hanc) + " horizontal blanking samples are not blanking");
  const uint32_t sav_xyz = word(sav + 3, 0);
  bool sav_words = true;
  for (int c = 0; c < kChannels; ++c)
    sav_words = sav_words && word(sav, c) == 0x3FF && word(sav + 1, c) == 0 && word(sav + 2, c) == 0 &&
                word(sav + 3, c) == sav_xyz;
  Xyz sav_code = decode_xyz(sav_xyz);
  if (!sav_words || !sav_code.legal || sav_code.h != 0 || sav_code.f != 0)
    error(std::string(where) + ": no legal SAV with F 0 at sample " + std::to_string(sav));
  else if (sav_code.v != eav.v)
    error(std::string(where) + ": V is " + std::to_string(sav_code.v) + " in the SAV and " + std::to_string(eav.v) +
          " in the EAV");

  // the row after the SAV: blanking where V is 1, a picture row where V is 0
  auto reference_row = [&](int index) -> const dve::OutputLine* {
    return picture && index >= 0 && index <= last_ - first_ ? picture(line.frame, index) : nullptr;
  };
  auto differing = [&](const dve::OutputLine& reference) {
    int64_t differ = 0;
    for (int x = 0; x < 1920; ++x)
      differ += word(row + x, 0) != reference.y[size_t(x)] || word(row + x, 1) != reference.c[size_t(x)] ||
                word(row + x, 2) != reference.k[size_t(x)];
    return differ;
  };
  // a row that belongs to the next line is named, because it points at a picture sent a line early
  auto next_row = [&]() -> std::string {
    const dve::OutputLine* next = reference_row(n + 1 - first_);
    if (!next || differing(*next) != 0) return "";
    return ", and they equal row " + std::to_string(n + 1 - first_) + " of the reference picture";
  };
  int64_t blanks = 0, illegal = 0;
  for (int64_t x = row; x < row + 1920; ++x) {
    blanks += blank(x);
    for (int c = 0; c < 3; ++c) illegal += word(x, c) < 4 || word(x, c) > 1019;
    illegal += word(x, 3) != kBlankChroma;
  }
  if (eav.v == 1 && blanks != 1920) {
    error(std::string(where) + ": V is 1 and " + std::to_string(1920 - blanks) +
          " of the 1920 samples after its SAV are not blanking" + next_row());
  } else if (eav.v == 0) {
    if (blanks == 1920) error(std::string(where) + ": V is 0 and the 1920 samples after its SAV are blanking");
    if (illegal)
      error(std::string(where) + ": " + std::to_string(illegal) +
            " words of the row after its SAV lie outside 4 to 1019 or have key chroma other than 0x200");
    const dve::OutputLine* reference = n >= first_ && n <= last_ ? reference_row(n - first_) : nullptr;
    if (reference) {
      int64_t differ = differing(*reference);
      if (differ)
        error(std::string(where) + ": " + std::to_string(differ) + " samples after its SAV differ from row " +
              std::to_string(n - first_) + " of the reference picture" + next_row());
      ++compared_;
    }
  }

  // where the next line begins
  if (word(at + h_, 0) != 0x3FF || word(at + h_ + 1, 0) != 0 || word(at + h_ + 2, 0) != 0 ||
      (word(at + h_ + 3, 0) & 0x240) != 0x240)
    error(std::string(where) + ": no EAV " + std::to_string(h_) + " samples after it");

  // 0H, 192 samples before the first active sample, against the reference's 0H of the same
  // line, which lies 192 samples before sample 0 of the bench's raster line n; the output
  // must launch it exactly the specification's delay later
  if (n > 0) {
    int64_t zero_h = row - 192 - (timing_.index(line.frame, n, 0) - 192);
    if (!zero_h_) zero_h_ = zero_h;
    if (*zero_h_ != zero_h)
      error(std::string(where) + ": 0H lies " + std::to_string(zero_h) + " samples after the reference's, not " +
            std::to_string(*zero_h_));
    else if (zero_h != int64_t(kDelayLines) * h_ + kLaunch)
      error(std::string(where) + ": 0H is launched " + std::to_string(zero_h - kLaunch) +
            " samples after the reference's 0H of the same line, not " + std::to_string(kDelayLines * h_));
  }
  if (errors_ != errors_before) ++lines_failed_;
}

void StandardCheck::close() {
  if (spans_.empty()) return;
  for (const Line& line : found_)
    if (line.span >= 0) error("the run ended before line " + std::to_string(line.number) + " of frame " +
                              std::to_string(line.frame) + " was judged");
  for (size_t s = 0; s < spans_.size(); ++s) {
    const int64_t expected = (spans_[s].last - spans_[s].first + 1) * total_;
    std::printf("standard: frames %lld to %lld, %lld EAVs seen of %lld\n", (long long)spans_[s].first,
                (long long)spans_[s].last, (long long)seen_[s], (long long)expected);
    if (seen_[s] != expected) error("frames " + std::to_string(spans_[s].first) + " to " +
                                    std::to_string(spans_[s].last) + " do not hold " + std::to_string(expected) +
                                    " EAVs");
  }
  if (lines_ == 0) error("no line was checked");
  std::printf("standard: %lld lines checked against SMPTE ST 274 and ST 292, %lld failed, %lld rows compared with the "
              "reference picture",
              (long long)lines_, (long long)lines_failed_, (long long)compared_);
  if (zero_h_) {
    int64_t launched = *zero_h_ - kLaunch;
    std::printf(", 0H launched %lld lines and %lld samples after the reference's 0H of the same line",
                (long long)(launched / h_), (long long)(launched % h_));
  }
  std::printf("\n");
}

}  // namespace tb
