#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace dve {

struct Raster {
  int h_total;
  int v_total;
  int v_first;
  int v_last;
  int header_line;
  int setup_line;
  int active_lines() const { return v_last - v_first + 1; }
  static Raster full(bool fmt5994);
  static Raster short_frame(bool fmt5994);
};

constexpr int kActive = 1920;
constexpr int kPairs = 960;
constexpr int kLayers = 4;
constexpr int kItems = 8;

struct LayerCfg {
  bool enable = true;
  bool border_en = false;
  bool shadow_en = false;
  int clip = 0;
  int gain = 256;
  int border_width = 0;
  int border_y = 0x3AC, border_cb = 0x200, border_cr = 0x200;
  int softness = 0;
  int dx = 0;
  int dy = 0;
  int density = 512;
  int shadow_y = 0x040, shadow_cb = 0x200, shadow_cr = 0x200;
  int bias = 256;
};

struct Config {
  bool fmt5994 = false;
  int bg_y = 0x040, bg_cb = 0x200, bg_cr = 0x200;
  std::array<LayerCfg, kLayers> layer;
};

struct Plane {
  int32_t a = 0;  // 24-bit signed, W32 units per sample
  int32_t b = 0;  // 24-bit signed, W32 units per line
  int32_t c = 0;
};

// one active line of one layer as it leaves the link: y, c (Cb even, Cr odd), k
// a line that is not valid but was started is still the lowest window row of output
// line y - 4 when line y - 1 is valid, with its first `pairs` pairs and zero after them
struct LayerLine {
  bool valid = true;
  bool started = false;
  int pairs = kPairs;
  std::array<uint16_t, kActive> y{}, c{}, k{};
};

// one frame of one layer: coefficients and the active lines, index y = LN - v_first
struct LayerFrame {
  bool coeff_valid = true;
  Plane plane;
  std::vector<LayerLine> lines;
};

// one composited active line: fill Y, fill C (Cb even, Cr odd), key code
struct OutputLine {
  std::array<uint16_t, kActive> y{}, c{}, k{};
};

struct OutputFrame {
  std::vector<OutputLine> lines;  // index y = LN - v_first
};

// per-frame derived values of the frame setup
struct GradEntry {
  bool never = true;
  uint32_t gm = 0;
  int ge = 0;
};

struct FrameSetup {
  std::array<bool, kLayers> present{};
  std::array<int64_t, kLayers> delta{};   // W32 units, added to the layer plane
  std::array<uint32_t, kLayers> m{};      // shadow scale
  std::array<std::array<GradEntry, kItems>, kItems> grad{};  // symmetric
};

// stage functions, each exactly as the specification gives it
int key_expand(int k);
int ring_expand(int q);
int key_gain(int k, int clip, int gain);
uint32_t isqrt64(uint64_t v);
GradEntry grad_entry(int32_t ap, int32_t bp, int32_t aq, int32_t bq);
FrameSetup frame_setup(const Config& cfg, const std::array<LayerFrame, kLayers>& layers);
uint32_t shadow_scale(int density, int softness);
// shadow placement: a shadow between its front and rear layer, when the two are in reach, takes
// the rearmost depth in reach where the rear layer's weight in front of the front layer exceeds
// the shadow's weight through and in front of it
struct Placement {
  std::array<uint32_t, kItems> d{};
  std::array<bool, kItems> placed{};
};
bool in_reach(uint32_t d_p, uint32_t d_q, const GradEntry& g);
// share class 0..4 of a line from the magnitude of its depth difference
int share_class(uint32_t magnitude, const GradEntry& g);
Placement place_shadows(const std::array<uint32_t, kItems>& d, const std::array<int, kItems>& key,
                        const FrameSetup& setup);
// sort: returns item indices front to back
std::array<int, kItems> depth_sort(const std::array<uint32_t, kItems>& d);
int aa_share(uint32_t d_front, uint32_t d_back, int k_front, int k_back, const GradEntry& g);

struct LaneResult {
  std::array<int, 3> fill{};  // codes; lane 1 uses [0] only
  int key = 0;                // key code
};
// one pixel's blend: keys (0..1024), fills F18 per channel, depths after placement, gradient table,
// background codes and the placed shadows
LaneResult blend_pixel(int nch, const std::array<int, kItems>& key,
                       const std::array<std::array<int32_t, 3>, kItems>& f18,
                       const std::array<uint32_t, kItems>& d, const FrameSetup& setup,
                       const std::array<int, 3>& bg, const std::array<bool, kItems>& placed = {});

// the whole composite of one frame
OutputFrame composite_frame(const Raster& r, const Config& cfg,
                            const std::array<LayerFrame, kLayers>& layers);

// active line of a frame with every layer absent, which the output carries while its
// raster is unloaded
OutputLine absent_line(const Config& cfg);

// line formatting: 20-bit words {luma, chroma} for samples 0..h_total-1 counted from the first
// active sample of line ln, so the active samples of line ln (from `line`, nullptr on blanking
// lines) followed by the EAV, LN, CRC and SAV of line ln + 1
std::vector<uint32_t> format_line(const Raster& r, int ln, const OutputLine* line, bool key_bus);

// link encoding: 32-bit words for samples 0..h_total-1 of link line ln
// line is the layer line on active lines, header words on the header line
struct Header {
  bool buffer_bit = false;
  int frame_count = 0;
  Plane plane;
};
std::vector<uint32_t> link_line(const Raster& r, int ln, const LayerLine* line, const Header* header);

uint32_t crc18_step(uint32_t crc, int word10);
uint16_t crc16_ccitt(const uint16_t* words, int count);

// output timing: the reference H marks 0H of its line, kZeroHBack samples before the line's
// first active sample, and output sample s of line n leaves kDelayLines * h_total samples after
// sample s of reference line n
constexpr int kDelayLines = 5;
constexpr int kZeroHBack = 192;
int zero_h(const Raster& r);
// samples from R of the reference frame start (line v_last + 1) to the output frame start
// at which a new raster takes over
int64_t load_wait(const Raster& r);

// the pin raster leads the output registers by this many samples
constexpr int kFmtPipe = 6;

// the step of a full load, for an old raster that would show sample s when the new raster
// begins its SAV before line 1: the step lands on that SAV or on the next one, before line 2,
// and the line that ends with it has length samples
struct PinStep {
  bool before_line1 = true;
  int length = 0;
};
PinStep full_load_step(int h_total, int s);

// result of the last completed measurement block, rounded with REF_PHASE; fine and fraction
// are in units of 2^-(block_log2 + 1) sample
struct BlockResult {
  int fine = 0;       // mean D
  int r = 0;          // R in the pin raster, 0 .. h_total - 1
  int fraction = 0;   // of M + 1 - REF_PHASE / 16
  int dist = 0;       // R less its expected position
  bool up = false;    // one sample later, past the margin
  bool down = false;  // one sample earlier, past the margin
  bool far = false;   // two samples or more away
};

enum class Decision { none, full, line, clear };

// reference alignment of the output timing, one detected H at a time. d is the position of
// the first sample that saw H in half samples of the pin raster, line the pin line there
class RefAlign {
 public:
  explicit RefAlign(const Raster& r, int block_log2 = 5);
  Decision h(int d, int line, bool frame_start, int ref_phase);
  void load();
  // the pin raster takes the new raster of a full load, at the load or a line later
  void pin_step();
  void format_change(const Raster& r);
  void lost();

  int expected() const;
  int line_position(int d, int ref_phase) const;
  bool loaded() const { return loaded_; }
  bool misaligned() const { return misaligned_; }
  bool meas_valid() const { return meas_valid_; }
  bool block_running() const { return block_running_; }
  int block_count() const { return block_count_; }
  int block_sum() const { return block_sum_; }
  int d_zero() const { return d_zero_; }
  Decision pending() const { return pending_; }
  int loads() const { return loads_; }
  const BlockResult& last() const { return last_; }
  bool frame_any() const { return frame_any_; }
  bool frame_up() const { return frame_up_; }
  bool frame_down() const { return frame_down_; }
  bool last_far() const { return last_far_; }
  // the pending full load corrects a one-sample slip alone
  bool one_sample() const { return one_sample_; }

 private:
  BlockResult round(int ref_phase) const;
  void discard();

  Raster raster_;
  int block_log2_;
  bool block_running_ = false;
  bool block_agrees_ = false;
  bool meas_valid_ = false;
  int d_zero_ = 0;
  int block_count_ = 0;
  int block_sum_ = 0;
  int meas_zero_ = 0;
  int meas_sum_ = 0;
  BlockResult last_;
  bool frame_any_ = false;
  bool frame_up_ = false;
  bool frame_down_ = false;
  bool last_far_ = false;
  bool loaded_ = false;
  bool misaligned_ = false;
  int bad_lines_ = 0;
  int bad_frames_ = 0;
  int loaded_phase_ = 12;
  Decision pending_ = Decision::none;
  int pending_phase_ = 12;
  bool one_sample_ = false;
  int loads_ = 0;
};

// settings as the registers hold them
LayerCfg applied_settings(const LayerCfg& cfg);

// plane and item depth
int32_t sign_extend24(int32_t v);
uint32_t plane_w32(const Plane& p, int x, int y);
uint32_t item_depth(int key, uint32_t w32);

// border and shadow keys from their window results
int border_key(int max9);
int shadow_key(uint64_t box_sum, uint32_t m);

// item formation; colour codes in channel order Y, Cb, Cr (lane 1 uses [0] only)
struct Item {
  int key = 0;
  uint32_t d = 0;
  std::array<int32_t, 3> f18{};
};
Item layer_item(int nch, int kg, int kb, const std::array<int, 3>& video,
                const std::array<int, 3>& border, uint32_t w32);
Item shadow_item(int nch, int ks, const std::array<int, 3>& colour, uint32_t w32);

// timing reference and ancillary words (10 bits)
int trs_xyz(bool f, bool v, bool h);
std::array<int, 2> line_number_words(int ln);
std::array<int, 2> crc_words(uint32_t crc);

// link words
uint32_t link_word(int y, int c, int k, bool marker);
std::array<uint16_t, 9> header_payload(const Header& header);
uint32_t header_word(uint16_t payload);
constexpr uint32_t kTrainingWord = 0x33333333u;

}  // namespace dve
