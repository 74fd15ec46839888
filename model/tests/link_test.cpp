#include <array>
#include <cstdint>
#include <cstring>
#include <string>
#include <vector>

#include "dve_model.h"

namespace runner {
bool add(const char* name, void (*body)());
bool expect(bool ok, const std::string& what);
bool expect_equal(int64_t got, int64_t want, const std::string& what);
int64_t uniform(uint64_t& state, int64_t low, int64_t high);
}  // namespace runner

using runner::expect;
using runner::expect_equal;

namespace {

constexpr int kBlankY = 0x040;
constexpr int kBlankC = 0x200;

std::string at(const char* what, int64_t a) { return std::string(what) + " " + std::to_string(a); }

// line crc as polynomial division: the first bit fed is the highest power,
// and C(n) is the coefficient of x^(17 - n)
uint32_t expected_crc18(const std::vector<int>& words) {
  uint32_t remainder = 0;
  for (int word : words) {
    for (int bit = 0; bit < 10; ++bit) {
      uint32_t top = ((remainder >> 17) ^ (static_cast<uint32_t>(word) >> bit)) & 1u;
      remainder = (remainder << 1) & 0x3FFFFu;
      if (top) remainder ^= 0x31u;  // x^5 + x^4 + 1
    }
  }
  uint32_t crc = 0;
  for (int n = 0; n < 18; ++n) crc |= ((remainder >> (17 - n)) & 1u) << n;
  return crc;
}

uint32_t model_crc18(const std::vector<int>& words) {
  uint32_t crc = 0;
  for (int word : words) crc = dve::crc18_step(crc, word);
  return crc;
}

std::array<int, 2> expected_crc_words(uint32_t crc) {
  int c8 = (crc >> 8) & 1;
  int c17 = (crc >> 17) & 1;
  return {((1 - c8) << 9) | static_cast<int>(crc & 0x1FF), ((1 - c17) << 9) | static_cast<int>((crc >> 9) & 0x1FF)};
}

uint16_t expected_crc16(const uint8_t* bytes, int count) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < count; ++i) {
    for (int bit = 7; bit >= 0; --bit) {
      int in = (bytes[i] >> bit) & 1;
      int top = (crc >> 15) & 1;
      crc = static_cast<uint16_t>(crc << 1);
      if (in ^ top) crc ^= 0x1021;
    }
  }
  return crc;
}

std::array<int, 2> expected_line_number(int ln) {
  int low = ln & 0x7F;
  int l6 = (ln >> 6) & 1;
  int high = (ln >> 7) & 0xF;
  return {(!l6) << 9 | low << 2, 1 << 9 | high << 2};
}

int popcount(uint32_t v) {
  int n = 0;
  for (; v; v >>= 1) n += v & 1;
  return n;
}

uint32_t expected_word(int y, int c, int k, bool marker) {
  uint32_t word = static_cast<uint32_t>(y) | static_cast<uint32_t>(c) << 10 | static_cast<uint32_t>(k) << 20 |
                  (marker ? 1u << 31 : 0u);
  if (popcount(word) % 2 == 0) word |= 1u << 30;
  return word;
}

int header_field(int byte) {
  int parity = popcount(static_cast<uint32_t>(byte)) & 1;
  return byte | parity << 8 | (1 - parity) << 9;
}

// XYZ for F = 0, from the ST 274 table
int expected_xyz(bool v, bool h) {
  if (!v && !h) return 0x200;
  if (!v && h) return 0x274;
  if (v && !h) return 0x2AC;
  return 0x2D8;
}

bool active_line(const dve::Raster& r, int ln) { return ln >= r.v_first && ln <= r.v_last; }

// every field of the link line, then the words
std::vector<uint32_t> expected_link_line(const dve::Raster& r, int ln, const dve::LayerLine* line,
                                         const dve::Header* header) {
  int total = r.h_total;
  std::vector<int> y(total, kBlankY), c(total, kBlankC), k(total, 0);
  std::vector<bool> marker(total, false);

  if (active_line(r, ln) && line) {
    for (int x = 0; x < dve::kActive; ++x) {
      y[x] = line->y[x];
      c[x] = line->c[x];
      k[x] = line->k[x];
    }
  }

  if (ln == r.header_line && header) {
    uint32_t a = static_cast<uint32_t>(header->plane.a) & 0xFFFFFF;
    if (a & 0x800000) a |= 0xFF000000u;
    uint32_t b = static_cast<uint32_t>(header->plane.b) & 0xFFFFFF;
    if (b & 0x800000) b |= 0xFF000000u;
    uint32_t cc = static_cast<uint32_t>(header->plane.c);
    uint16_t payload[9] = {0xD5E1,
                           static_cast<uint16_t>((header->frame_count & 0x7FFF) * 2 + header->buffer_bit),
                           static_cast<uint16_t>(a & 0xFFFF),
                           static_cast<uint16_t>(a >> 16),
                           static_cast<uint16_t>(b & 0xFFFF),
                           static_cast<uint16_t>(b >> 16),
                           static_cast<uint16_t>(cc & 0xFFFF),
                           static_cast<uint16_t>(cc >> 16),
                           0};
    uint8_t bytes[16];
    for (int i = 0; i < 8; ++i) {
      bytes[2 * i] = static_cast<uint8_t>(payload[i] >> 8);
      bytes[2 * i + 1] = static_cast<uint8_t>(payload[i] & 0xFF);
    }
    payload[8] = expected_crc16(bytes, 16);
    for (int i = 0; i < 9; ++i) {
      y[i] = header_field(payload[i] & 0xFF);
      c[i] = header_field(payload[i] >> 8);
      k[i] = 0x200;
      marker[i] = true;
    }
  }

  bool v = !active_line(r, ln);
  std::array<int, 2> number = expected_line_number(ln);
  int trs[8] = {0x3FF, 0, 0, expected_xyz(v, true), 0x3FF, 0, 0, expected_xyz(v, false)};
  for (int i = 0; i < 4; ++i) {
    y[1920 + i] = c[1920 + i] = k[1920 + i] = trs[i];
    y[total - 4 + i] = c[total - 4 + i] = k[total - 4 + i] = trs[4 + i];
    marker[1920 + i] = marker[total - 4 + i] = true;
  }
  for (int i = 0; i < 2; ++i) {
    y[1924 + i] = c[1924 + i] = k[1924 + i] = number[i];
    marker[1924 + i] = true;
  }

  std::vector<int>* fields[3] = {&y, &c, &k};
  for (std::vector<int>* field : fields) {
    std::vector<int> covered(field->begin(), field->begin() + 1926);
    std::array<int, 2> crc = expected_crc_words(expected_crc18(covered));
    (*field)[1926] = crc[0];
    (*field)[1927] = crc[1];
  }
  marker[1926] = marker[1927] = true;

  std::vector<uint32_t> words(total);
  for (int x = 0; x < total; ++x) words[x] = expected_word(y[x], c[x], k[x], marker[x]);
  for (int x = 1928; x < 1944; ++x) words[x] = 0x33333333u;
  return words;
}

std::vector<uint32_t> expected_output_line(const dve::Raster& r, int ln, const dve::OutputLine* line,
                                           bool key_bus) {
  int total = r.h_total;
  std::vector<int> luma(total, kBlankY), chroma(total, kBlankC);
  if (active_line(r, ln) && line) {
    for (int x = 0; x < dve::kActive; ++x) {
      luma[x] = key_bus ? line->k[x] : line->y[x];
      chroma[x] = key_bus ? kBlankC : line->c[x];
    }
  }

  // the samples after the active part open the next line, so they carry its number and V
  int next = ln == r.v_total ? 1 : ln + 1;
  bool v = !active_line(r, next);
  std::array<int, 2> number = expected_line_number(next);
  int trs[8] = {0x3FF, 0, 0, expected_xyz(v, true), 0x3FF, 0, 0, expected_xyz(v, false)};
  for (int i = 0; i < 4; ++i) {
    luma[1920 + i] = chroma[1920 + i] = trs[i];
    luma[total - 4 + i] = chroma[total - 4 + i] = trs[4 + i];
  }
  luma[1924] = chroma[1924] = number[0];
  luma[1925] = chroma[1925] = number[1];

  std::array<int, 2> crc_luma = expected_crc_words(expected_crc18({luma.begin(), luma.begin() + 1926}));
  std::array<int, 2> crc_chroma = expected_crc_words(expected_crc18({chroma.begin(), chroma.begin() + 1926}));
  luma[1926] = crc_luma[0];
  luma[1927] = crc_luma[1];
  chroma[1926] = crc_chroma[0];
  chroma[1927] = crc_chroma[1];

  std::vector<uint32_t> words(total);
  for (int x = 0; x < total; ++x) words[x] = static_cast<uint32_t>(luma[x]) << 10 | static_cast<uint32_t>(chroma[x]);
  return words;
}

int compare_lines(const std::vector<uint32_t>& got, const std::vector<uint32_t>& want, const std::string& what) {
  if (!expect_equal(static_cast<int64_t>(got.size()), static_cast<int64_t>(want.size()), what + " length"))
    return 1;
  int differences = 0;
  for (size_t x = 0; x < got.size(); ++x)
    if (got[x] != want[x]) {
      ++differences;
      expect_equal(got[x], want[x], what + " sample " + std::to_string(x));
    }
  return differences;
}

dve::LayerLine random_layer_line(uint64_t& seed) {
  dve::LayerLine line;
  for (int x = 0; x < dve::kActive; ++x) {
    line.y[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
    line.c[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
    line.k[x] = static_cast<uint16_t>(runner::uniform(seed, 0, 1023));
  }
  return line;
}

dve::OutputLine random_output_line(uint64_t& seed) {
  dve::OutputLine line;
  for (int x = 0; x < dve::kActive; ++x) {
    line.y[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
    line.c[x] = static_cast<uint16_t>(runner::uniform(seed, 4, 1019));
    line.k[x] = static_cast<uint16_t>(runner::uniform(seed, 64, 940));
  }
  return line;
}

// raster

void raster_parameters() {
  const dve::Raster full50 = dve::Raster::full(false);
  const dve::Raster full5994 = dve::Raster::full(true);
  const dve::Raster short50 = dve::Raster::short_frame(false);
  const dve::Raster short5994 = dve::Raster::short_frame(true);

  const dve::Raster* rasters[4] = {&full50, &full5994, &short50, &short5994};
  const int h_total[4] = {2640, 2200, 2640, 2200};
  const int v_total[4] = {1125, 1125, 40, 40};
  const int v_first[4] = {42, 42, 16, 16};
  const int v_last[4] = {1121, 1121, 37, 37};
  const int header[4] = {10, 10, 2, 2};
  const int setup[4] = {14, 14, 6, 6};
  for (int i = 0; i < 4; ++i) {
    expect_equal(rasters[i]->h_total, h_total[i], at("H_TOTAL, raster", i));
    expect_equal(rasters[i]->v_total, v_total[i], at("V_TOTAL, raster", i));
    expect_equal(rasters[i]->v_first, v_first[i], at("V_FIRST, raster", i));
    expect_equal(rasters[i]->v_last, v_last[i], at("V_LAST, raster", i));
    expect_equal(rasters[i]->header_line, header[i], at("HEADER_LINE, raster", i));
    expect_equal(rasters[i]->setup_line, setup[i], at("SETUP_LINE, raster", i));
  }
  expect_equal(full50.active_lines(), 1080, "full active lines");
  expect_equal(short50.active_lines(), 22, "short active lines");
}

// checks

void crc18_hand_cases() {
  // one word 0x001: x^9 * x^18 mod P = x^14 + x^13 + x^9, so C3, C4 and C8
  expect_equal(dve::crc18_step(0, 0x001), 0x00118, "crc of 0x001");
  expect_equal(expected_crc18({0x001}), 0x00118, "reference crc of 0x001");

  // one word 0x200: x^18 mod P = x^5 + x^4 + 1, so C17, C13 and C12
  expect_equal(dve::crc18_step(0, 0x200), 0x23000, "crc of 0x200");
  expect_equal(expected_crc18({0x200}), 0x23000, "reference crc of 0x200");

  // 0x001 then 0x200: (x^19 + 1) * x^18 mod P, worked by long division
  expect_equal(dve::crc18_step(dve::crc18_step(0, 0x001), 0x200), 0x33140, "crc of 0x001, 0x200");
  expect_equal(expected_crc18({0x001, 0x200}), 0x33140, "reference crc of 0x001, 0x200");

  expect_equal(dve::crc18_step(0, 0x000), 0, "zeros from zero");

  uint64_t seed = 21;
  for (int n = 0; n < 2000; ++n) {
    int count = static_cast<int>(runner::uniform(seed, 1, 40));
    std::vector<int> words(count);
    for (int& word : words) word = static_cast<int>(runner::uniform(seed, 0, 1023));
    expect_equal(model_crc18(words), expected_crc18(words), at("crc of random words, draw", n));
  }
}

void crc_words_sdi_convention() {
  std::array<int, 2> words = dve::crc_words(0x23000);
  expect_equal(words[0], 0x200, "CR0 of 0x23000 (C8 clear, so bit 9 set)");
  expect_equal(words[1], 0x118, "CR1 of 0x23000");

  words = dve::crc_words(0x00118);
  expect_equal(words[0], 0x118, "CR0 of 0x00118");
  expect_equal(words[1], 0x200, "CR1 of 0x00118");

  words = dve::crc_words(0x3FFFF);
  expect_equal(words[0], 0x1FF, "CR0 of all ones");
  expect_equal(words[1], 0x1FF, "CR1 of all ones");

  uint64_t seed = 22;
  for (int n = 0; n < 10000; ++n) {
    uint32_t crc = static_cast<uint32_t>(runner::uniform(seed, 0, 0x3FFFF));
    std::array<int, 2> got = dve::crc_words(crc);
    std::array<int, 2> want = expected_crc_words(crc);
    expect_equal(got[0], want[0], at("CR0 of", crc));
    expect_equal(got[1], want[1], at("CR1 of", crc));
    expect(((got[0] >> 9) ^ (got[0] >> 8)) & 1, at("CR0 bit 9 inverts bit 8,", crc));
    expect(((got[1] >> 9) ^ (got[1] >> 8)) & 1, at("CR1 bit 9 inverts bit 8,", crc));
  }
}

void crc16_check_value() {
  const char* check = "123456789";
  expect_equal(expected_crc16(reinterpret_cast<const uint8_t*>(check), 9), 0x29B1, "reference check value");

  // the model takes whole words high byte first, so compare on even lengths
  const uint16_t digits[4] = {0x3132, 0x3334, 0x3536, 0x3738};
  expect_equal(dve::crc16_ccitt(digits, 4), expected_crc16(reinterpret_cast<const uint8_t*>(check), 8),
               "crc of \"12345678\"");
  expect_equal(dve::crc16_ccitt(digits, 0), 0xFFFF, "crc of nothing");

  uint64_t seed = 23;
  for (int n = 0; n < 2000; ++n) {
    uint16_t words[8];
    uint8_t bytes[16];
    for (int i = 0; i < 8; ++i) {
      words[i] = static_cast<uint16_t>(runner::uniform(seed, 0, 0xFFFF));
      bytes[2 * i] = static_cast<uint8_t>(words[i] >> 8);
      bytes[2 * i + 1] = static_cast<uint8_t>(words[i]);
    }
    expect_equal(dve::crc16_ccitt(words, 8), expected_crc16(bytes, 16), at("crc16 of random words, draw", n));
  }
}

void line_number_coding() {
  std::array<int, 2> words = dve::line_number_words(1125);
  expect_equal(words[0], 0x194, "LN0 of 1125");
  expect_equal(words[1], 0x220, "LN1 of 1125");
  words = dve::line_number_words(42);
  expect_equal(words[0], 0x2A8, "LN0 of 42");
  expect_equal(words[1], 0x200, "LN1 of 42");
  words = dve::line_number_words(1);
  expect_equal(words[0], 0x204, "LN0 of 1");
  expect_equal(words[1], 0x200, "LN1 of 1");

  for (int ln = 1; ln <= 1125; ++ln) {
    words = dve::line_number_words(ln);
    std::array<int, 2> want = expected_line_number(ln);
    expect_equal(words[0], want[0], at("LN0 of", ln));
    expect_equal(words[1], want[1], at("LN1 of", ln));
  }
}

void xyz_coding() {
  expect_equal(dve::trs_xyz(false, false, false), 0x200, "SAV, active");
  expect_equal(dve::trs_xyz(false, false, true), 0x274, "EAV, active");
  expect_equal(dve::trs_xyz(false, true, false), 0x2AC, "SAV, vertical blanking");
  expect_equal(dve::trs_xyz(false, true, true), 0x2D8, "EAV, vertical blanking");
  expect_equal(dve::trs_xyz(true, false, false), 0x31C, "SAV, field 2");
  expect_equal(dve::trs_xyz(true, false, true), 0x368, "EAV, field 2");
  expect_equal(dve::trs_xyz(true, true, false), 0x3B0, "SAV, field 2 blanking");
  expect_equal(dve::trs_xyz(true, true, true), 0x3C4, "EAV, field 2 blanking");
}

// link words

void link_word_parity_and_marker() {
  expect_equal(dve::link_word(0, 0, 0, false), 0x40000000, "all zero sets P");
  expect_equal(dve::link_word(0x3FF, 0, 0, true), 0x800003FF, "eleven ones leave P clear");
  expect_equal(dve::link_word(0x040, 0x200, 0x000, false), 0x40080040, "blanking word");
  expect_equal(dve::link_word(0x3FF, 0x3FF, 0x3FF, true), 0xBFFFFFFF, "31 ones leave P clear");
  expect_equal(dve::link_word(0x001, 0x002, 0x004, false), 0x00400801, "fields in place");

  uint64_t seed = 24;
  for (int n = 0; n < 100000; ++n) {
    int y = static_cast<int>(runner::uniform(seed, 0, 1023));
    int c = static_cast<int>(runner::uniform(seed, 0, 1023));
    int k = static_cast<int>(runner::uniform(seed, 0, 1023));
    bool marker = runner::uniform(seed, 0, 1);
    uint32_t word = dve::link_word(y, c, k, marker);
    expect_equal(word, expected_word(y, c, k, marker), at("link word, draw", n));
    expect(popcount(word) % 2 == 1, at("odd parity over the word, draw", n));
  }
}

void header_word_field_parity() {
  // 0xE1 has four ones and 0xD5 five: Y 0x2E1, C 0x1D5, K 0x200, M, P clear
  expect_equal(dve::header_word(0xD5E1), 0xA00756E1, "identifier word");
  expect_equal(dve::header_word(0x0000), 0xE0080200, "zero payload");

  for (int payload = 0; payload < 0x10000; ++payload) {
    uint32_t word = dve::header_word(static_cast<uint16_t>(payload));
    uint32_t want = expected_word(header_field(payload & 0xFF), header_field(payload >> 8), 0x200, true);
    expect_equal(word, want, at("header word", payload));

    int y = word & 0x3FF;
    int c = (word >> 10) & 0x3FF;
    expect(y > 3 && y < 0x3FC && c > 3 && c < 0x3FC, at("header word imitates no TRS,", payload));
  }
}

void header_packet() {
  dve::Header header;
  header.buffer_bit = true;
  header.frame_count = 5;
  header.plane.a = -1;
  header.plane.b = 0x123456;
  header.plane.c = 0x01020304;

  std::array<uint16_t, 9> payload = dve::header_payload(header);
  const uint16_t want[8] = {0xD5E1, 0x000B, 0xFFFF, 0xFFFF, 0x3456, 0x0012, 0x0304, 0x0102};
  uint8_t bytes[16];
  for (int i = 0; i < 8; ++i) {
    expect_equal(payload[i], want[i], at("payload word", i));
    bytes[2 * i] = static_cast<uint8_t>(want[i] >> 8);
    bytes[2 * i + 1] = static_cast<uint8_t>(want[i]);
  }
  expect_equal(payload[8], expected_crc16(bytes, 16), "header crc");

  header.buffer_bit = false;
  header.frame_count = 0x7FFF;
  header.plane.a = -0x800000;
  header.plane.b = 0x7FFFFF;
  header.plane.c = INT32_MIN;
  payload = dve::header_payload(header);
  expect_equal(payload[1], 0xFFFE, "frame count and buffer bit");
  expect_equal(payload[2], 0x0000, "A low");
  expect_equal(payload[3], 0xFF80, "A high, sign extended");
  expect_equal(payload[4], 0xFFFF, "B low");
  expect_equal(payload[5], 0x007F, "B high");
  expect_equal(payload[6], 0x0000, "C low");
  expect_equal(payload[7], 0x8000, "C high");
}

void link_lines() {
  uint64_t seed = 25;
  for (int format = 0; format < 2; ++format) {
    const dve::Raster rasters[2] = {dve::Raster::full(format == 1), dve::Raster::short_frame(format == 1)};
    for (const dve::Raster& r : rasters) {
      std::string name = "link, h_total " + std::to_string(r.h_total) + ", v_total " + std::to_string(r.v_total);
      dve::LayerLine line = random_layer_line(seed);
      dve::Header header;
      header.buffer_bit = runner::uniform(seed, 0, 1);
      header.frame_count = static_cast<int>(runner::uniform(seed, 0, 0x7FFF));
      header.plane.a = static_cast<int32_t>(runner::uniform(seed, -0x800000, 0x7FFFFF));
      header.plane.b = static_cast<int32_t>(runner::uniform(seed, -0x800000, 0x7FFFFF));
      header.plane.c = static_cast<int32_t>(runner::uniform(seed, INT32_MIN, INT32_MAX));

      const int lines[4] = {r.v_first, r.v_last, r.v_first + 5, r.v_first - 1};
      for (int ln : lines)
        compare_lines(dve::link_line(r, ln, &line, nullptr), expected_link_line(r, ln, &line, nullptr),
                      name + ", line " + std::to_string(ln));
      compare_lines(dve::link_line(r, r.header_line, nullptr, &header),
                    expected_link_line(r, r.header_line, nullptr, &header), name + ", header line");
      compare_lines(dve::link_line(r, 1, nullptr, nullptr), expected_link_line(r, 1, nullptr, nullptr),
                    name + ", line 1");

      // hand positions of an active line
      std::vector<uint32_t> words = dve::link_line(r, r.v_first, &line, nullptr);
      if (!expect_equal(static_cast<int64_t>(words.size()), r.h_total, name + " length")) continue;
      expect_equal(words[0], expected_word(line.y[0], line.c[0], line.k[0], false), name + ", sample 0");
      expect_equal(words[1920], 0xBFFFFFFF, name + ", EAV 0x3FF");
      expect_equal(words[1921], 0x80000000, name + ", EAV 0x000");
      expect_equal(words[1923], expected_word(0x274, 0x274, 0x274, true), name + ", EAV XYZ");
      for (int x = 1928; x < 1944; ++x) expect_equal(words[x], 0x33333333, name + at(", burst", x));
      expect_equal(words[1944], 0x40080040, name + ", blanking after the burst");
      expect_equal(words[r.h_total - 5], 0x40080040, name + ", last blanking word");
      expect_equal(words[r.h_total - 4], 0xBFFFFFFF, name + ", SAV 0x3FF");
      expect_equal(words[r.h_total - 1], expected_word(0x200, 0x200, 0x200, true), name + ", SAV XYZ");

      // markers: TRS, LN, CRC and header words only
      std::vector<uint32_t> head = dve::link_line(r, r.header_line, nullptr, &header);
      for (int x = 0; x < r.h_total && x < static_cast<int>(head.size()); ++x) {
        bool want = x < 9 || (x >= 1920 && x < 1928) || x >= r.h_total - 4;
        expect_equal(head[x] >> 31, want, name + at(", marker on the header line at", x));
        if (x < 9) expect_equal((head[x] >> 20) & 0x3FF, 0x200, name + at(", header K at", x));
        if (x < 1928 || x >= 1944) expect(popcount(head[x]) % 2 == 1, name + at(", parity at", x));
      }
    }
  }
}

// output bus

void output_lines() {
  uint64_t seed = 26;
  for (int format = 0; format < 2; ++format) {
    const dve::Raster rasters[2] = {dve::Raster::full(format == 1), dve::Raster::short_frame(format == 1)};
    for (const dve::Raster& r : rasters) {
      dve::OutputLine line = random_output_line(seed);
      for (int key_bus = 0; key_bus < 2; ++key_bus) {
        std::string name = std::string(key_bus ? "key" : "fill") + " bus, h_total " + std::to_string(r.h_total) +
                           ", v_total " + std::to_string(r.v_total);
        const int lines[5] = {r.v_first, r.v_last, (r.v_first + r.v_last) / 2, r.v_last + 1, r.v_first - 1};
        for (int ln : lines)
          compare_lines(dve::format_line(r, ln, &line, key_bus), expected_output_line(r, ln, &line, key_bus),
                        name + ", line " + std::to_string(ln));
        const int blanking[3] = {1, r.header_line, r.v_total};
        for (int ln : blanking)
          compare_lines(dve::format_line(r, ln, nullptr, key_bus), expected_output_line(r, ln, nullptr, key_bus),
                        name + ", line " + std::to_string(ln));

        // hand positions
        std::vector<uint32_t> words = dve::format_line(r, r.v_first, &line, key_bus);
        if (!expect_equal(static_cast<int64_t>(words.size()), r.h_total, name + " length")) continue;
        uint32_t first = key_bus ? (static_cast<uint32_t>(line.k[0]) << 10 | 0x200)
                                 : (static_cast<uint32_t>(line.y[0]) << 10 | line.c[0]);
        expect_equal(words[0], first, name + ", sample 0");
        expect_equal(words[1920], 0xFFFFF, name + ", EAV 0x3FF");
        expect_equal(words[1921], 0, name + ", EAV 0x000");
        expect_equal(words[1923], 0x274u << 10 | 0x274, name + ", EAV XYZ");
        uint32_t ln0 = r.v_first == 42 ? 0x2AC : 0x244;
        expect_equal(words[1924], ln0 << 10 | ln0, name + ", LN0 of the line after the first active line");
        expect_equal(words[1928], 0x040u << 10 | 0x200, name + ", blanking after the CRC");
        expect_equal(words[r.h_total - 5], 0x040u << 10 | 0x200, name + ", last blanking sample");
        expect_equal(words[r.h_total - 1], 0x200u << 10 | 0x200, name + ", SAV XYZ");

        // the first active line opens with V = 0 and its own number, the first blanking line
        // after the picture with V = 1
        words = dve::format_line(r, r.v_first - 1, nullptr, key_bus);
        if (!expect_equal(static_cast<int64_t>(words.size()), r.h_total, name + " length")) continue;
        ln0 = r.v_first == 42 ? 0x2A8 : 0x240;
        expect_equal(words[1923], 0x274u << 10 | 0x274, name + ", EAV XYZ of the first active line");
        expect_equal(words[1924], ln0 << 10 | ln0, name + ", LN0 of the first active line");
        expect_equal(words[r.h_total - 1], 0x200u << 10 | 0x200, name + ", SAV XYZ of the first active line");
        words = dve::format_line(r, r.v_last, &line, key_bus);
        if (!expect_equal(static_cast<int64_t>(words.size()), r.h_total, name + " length")) continue;
        expect_equal(words[1923], 0x2D8u << 10 | 0x2D8, name + ", EAV XYZ after the last active line");
        expect_equal(words[r.h_total - 1], 0x2ACu << 10 | 0x2AC, name + ", SAV XYZ after the last active line");

        words = dve::format_line(r, 1, nullptr, key_bus);
        if (!expect_equal(static_cast<int64_t>(words.size()), r.h_total, name + " length")) continue;
        expect_equal(words[100], 0x040u << 10 | 0x200, name + ", blanking line sample 100");
        expect_equal(words[1923], 0x2D8u << 10 | 0x2D8, name + ", EAV XYZ in vertical blanking");
        expect_equal(words[r.h_total - 1], 0x2ACu << 10 | 0x2AC, name + ", SAV XYZ in vertical blanking");
      }
    }
  }
}

[[maybe_unused]] const bool registered[] = {
    runner::add("raster parameters", raster_parameters),
    runner::add("crc-18 hand cases and random words", crc18_hand_cases),
    runner::add("crc-18 words in the SDI convention", crc_words_sdi_convention),
    runner::add("crc-16/ccitt check value", crc16_check_value),
    runner::add("line number coding", line_number_coding),
    runner::add("xyz coding", xyz_coding),
    runner::add("link word parity and marker", link_word_parity_and_marker),
    runner::add("header word field parity", header_word_field_parity),
    runner::add("header packet", header_packet),
    runner::add("link lines: TRS, LN, CRC, training burst, header", link_lines),
    runner::add("format_line: TRS positions and blanking", output_lines),
};

}  // namespace
