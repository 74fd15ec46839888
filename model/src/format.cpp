#include "dve_model.h"

#include <algorithm>

namespace dve {

namespace {

constexpr int kBlankY = 0x040;
constexpr int kBlankC = 0x200;
constexpr int kCrcEnd = 1926;

int parity8(int v) {
  v &= 0xFF;
  v ^= v >> 4;
  v ^= v >> 2;
  v ^= v >> 1;
  return v & 1;
}

bool vertical_blank(const Raster& r, int ln) { return ln < r.v_first || ln > r.v_last; }

uint16_t crc16_byte(uint16_t crc, int byte) {
  crc ^= static_cast<uint16_t>(byte << 8);
  for (int bit = 0; bit < 8; ++bit)
    crc = static_cast<uint16_t>((crc & 0x8000) ? (crc << 1) ^ 0x1021 : crc << 1);
  return crc;
}

}  // namespace

// raster

Raster Raster::full(bool fmt5994) {
  return Raster{fmt5994 ? 2200 : 2640, 1125, 42, 1121, 10, 14};
}

Raster Raster::short_frame(bool fmt5994) {
  return Raster{fmt5994 ? 2200 : 2640, 40, 16, 37, 2, 6};
}

// checks

uint32_t crc18_step(uint32_t crc, int word10) {
  for (int bit = 0; bit < 10; ++bit) {
    uint32_t feedback = (crc ^ static_cast<uint32_t>(word10 >> bit)) & 1u;
    crc >>= 1;
    if (feedback) crc ^= 0x23000u;
  }
  return crc & 0x3FFFFu;
}

uint16_t crc16_ccitt(const uint16_t* words, int count) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < count; ++i) {
    crc = crc16_byte(crc, words[i] >> 8);
    crc = crc16_byte(crc, words[i] & 0xFF);
  }
  return crc;
}

// timing reference and line number

int trs_xyz(bool f, bool v, bool h) {
  int p3 = v ^ h;
  int p2 = f ^ h;
  int p1 = f ^ v;
  int p0 = f ^ v ^ h;
  return (1 << 9) | (f << 8) | (v << 7) | (h << 6) | (p3 << 5) | (p2 << 4) | (p1 << 3) | (p0 << 2);
}

std::array<int, 2> line_number_words(int ln) {
  int l6 = (ln >> 6) & 1;
  return {((l6 ^ 1) << 9) | ((ln & 0x7F) << 2), (1 << 9) | (((ln >> 7) & 0xF) << 2)};
}

std::array<int, 2> crc_words(uint32_t crc) {
  int low = static_cast<int>(crc & 0x1FF);
  int high = static_cast<int>((crc >> 9) & 0x1FF);
  return {((~low >> 8) & 1) << 9 | low, ((~high >> 8) & 1) << 9 | high};
}

// output bus

OutputLine absent_line(const Config& cfg) {
  auto limit = [](int code) { return static_cast<uint16_t>(std::clamp(code, 4, 1019)); };
  OutputLine line;
  for (int x = 0; x < kActive; ++x) {
    line.y[x] = limit(cfg.bg_y);
    line.c[x] = limit(x % 2 == 0 ? cfg.bg_cb : cfg.bg_cr);
    line.k[x] = kBlankY;
  }
  return line;
}

std::vector<uint32_t> format_line(const Raster& r, int ln, const OutputLine* line, bool key_bus) {
  std::vector<int> luma(r.h_total, kBlankY);
  std::vector<int> chroma(r.h_total, kBlankC);

  bool vblank = vertical_blank(r, ln);
  if (!vblank && line) {
    for (int x = 0; x < kActive; ++x) {
      luma[x] = (key_bus ? line->k[x] : line->y[x]) & 0x3FF;
      chroma[x] = key_bus ? kBlankC : line->c[x] & 0x3FF;
    }
  }

  // timing reference and line number, on both channels; the blanking after the active samples
  // of line ln opens line ln + 1, so its EAV, LN and SAV are that line's
  const int next = ln == r.v_total ? 1 : ln + 1;
  const bool next_vblank = vertical_blank(r, next);
  const int eav[4] = {0x3FF, 0x000, 0x000, trs_xyz(false, next_vblank, true)};
  const int sav[4] = {0x3FF, 0x000, 0x000, trs_xyz(false, next_vblank, false)};
  std::array<int, 2> number = line_number_words(next);
  for (int i = 0; i < 4; ++i) {
    luma[kActive + i] = chroma[kActive + i] = eav[i];
    luma[r.h_total - 4 + i] = chroma[r.h_total - 4 + i] = sav[i];
  }
  for (int i = 0; i < 2; ++i) luma[kActive + 4 + i] = chroma[kActive + 4 + i] = number[i];

  // line crc per channel
  uint32_t crc_luma = 0;
  uint32_t crc_chroma = 0;
  for (int x = 0; x < kCrcEnd; ++x) {
    crc_luma = crc18_step(crc_luma, luma[x]);
    crc_chroma = crc18_step(crc_chroma, chroma[x]);
  }
  std::array<int, 2> crc_y = crc_words(crc_luma);
  std::array<int, 2> crc_c = crc_words(crc_chroma);
  for (int i = 0; i < 2; ++i) {
    luma[kCrcEnd + i] = crc_y[i];
    chroma[kCrcEnd + i] = crc_c[i];
  }

  std::vector<uint32_t> words(r.h_total);
  for (int x = 0; x < r.h_total; ++x)
    words[x] = static_cast<uint32_t>(luma[x]) << 10 | static_cast<uint32_t>(chroma[x]);
  return words;
}

// link

uint32_t link_word(int y, int c, int k, bool marker) {
  uint32_t word = static_cast<uint32_t>(y & 0x3FF) | static_cast<uint32_t>(c & 0x3FF) << 10 |
                  static_cast<uint32_t>(k & 0x3FF) << 20 | static_cast<uint32_t>(marker) << 31;
  bool odd = __builtin_popcount(word) & 1;
  if (!odd) word |= 1u << 30;
  return word;
}

std::array<uint16_t, 9> header_payload(const Header& header) {
  uint32_t a = static_cast<uint32_t>(sign_extend24(header.plane.a));
  uint32_t b = static_cast<uint32_t>(sign_extend24(header.plane.b));
  uint32_t c = static_cast<uint32_t>(header.plane.c);

  std::array<uint16_t, 9> payload{};
  payload[0] = 0xD5E1;
  payload[1] = static_cast<uint16_t>((header.frame_count & 0x7FFF) << 1 | (header.buffer_bit ? 1 : 0));
  payload[2] = static_cast<uint16_t>(a);
  payload[3] = static_cast<uint16_t>(a >> 16);
  payload[4] = static_cast<uint16_t>(b);
  payload[5] = static_cast<uint16_t>(b >> 16);
  payload[6] = static_cast<uint16_t>(c);
  payload[7] = static_cast<uint16_t>(c >> 16);
  payload[8] = crc16_ccitt(payload.data(), 8);
  return payload;
}

uint32_t header_word(uint16_t payload) {
  auto field = [](int byte) { return byte | parity8(byte) << 8 | (parity8(byte) ^ 1) << 9; };
  return link_word(field(payload & 0xFF), field(payload >> 8), 0x200, true);
}

std::vector<uint32_t> link_line(const Raster& r, int ln, const LayerLine* line, const Header* header) {
  std::vector<int> y(r.h_total, kBlankY);
  std::vector<int> c(r.h_total, kBlankC);
  std::vector<int> k(r.h_total, 0);
  std::vector<bool> marker(r.h_total, false);

  bool vblank = vertical_blank(r, ln);
  if (!vblank && line) {
    for (int x = 0; x < kActive; ++x) {
      y[x] = line->y[x] & 0x3FF;
      c[x] = line->c[x] & 0x3FF;
      k[x] = line->k[x] & 0x3FF;
    }
  }

  // header packet
  if (ln == r.header_line && header) {
    std::array<uint16_t, 9> payload = header_payload(*header);
    for (int i = 0; i < 9; ++i) {
      uint32_t word = header_word(payload[i]);
      y[i] = word & 0x3FF;
      c[i] = (word >> 10) & 0x3FF;
      k[i] = (word >> 20) & 0x3FF;
      marker[i] = true;
    }
  }

  // timing reference and line number, in every field
  const int eav[4] = {0x3FF, 0x000, 0x000, trs_xyz(false, vblank, true)};
  const int sav[4] = {0x3FF, 0x000, 0x000, trs_xyz(false, vblank, false)};
  std::array<int, 2> number = line_number_words(ln);
  auto put = [&](int x, int value) {
    y[x] = c[x] = k[x] = value;
    marker[x] = true;
  };
  for (int i = 0; i < 4; ++i) {
    put(kActive + i, eav[i]);
    put(r.h_total - 4 + i, sav[i]);
  }
  for (int i = 0; i < 2; ++i) put(kActive + 4 + i, number[i]);

  // line crc per field
  uint32_t crc_y = 0;
  uint32_t crc_c = 0;
  uint32_t crc_k = 0;
  for (int x = 0; x < kCrcEnd; ++x) {
    crc_y = crc18_step(crc_y, y[x]);
    crc_c = crc18_step(crc_c, c[x]);
    crc_k = crc18_step(crc_k, k[x]);
  }
  std::array<int, 2> words_y = crc_words(crc_y);
  std::array<int, 2> words_c = crc_words(crc_c);
  std::array<int, 2> words_k = crc_words(crc_k);
  for (int i = 0; i < 2; ++i) {
    y[kCrcEnd + i] = words_y[i];
    c[kCrcEnd + i] = words_c[i];
    k[kCrcEnd + i] = words_k[i];
    marker[kCrcEnd + i] = true;
  }

  std::vector<uint32_t> words(r.h_total);
  for (int x = 0; x < r.h_total; ++x) words[x] = link_word(y[x], c[x], k[x], marker[x]);
  for (int x = 1928; x < 1944; ++x) words[x] = kTrainingWord;
  return words;
}

}  // namespace dve
