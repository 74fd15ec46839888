#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <limits>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "dve_model.h"

namespace tb {

constexpr int kLinks = 4;
constexpr int kPairs = 8;
constexpr double kTapPs = 25.0;
constexpr int kDelayLines = 5;
constexpr int kPRing = 300;
// the output word for reference sample k + 5 * H_TOTAL is launched by genlock edge k and is
// on the pins when edge k + 1 samples them
constexpr int kLaunch = 1;
// case frame 0 of a handover case is reference frame 5, the first that the links are sure to
// be in lock; the lock is read this many samples ahead of the event that needs it
constexpr int64_t kCaseFrame = 5;
constexpr int kLockReadLead = 1000;

int64_t floor_div(int64_t a, int64_t b);

// raster position of a global sample index (frame 0, line 1, sample 0 is index 0)
struct Position {
  int64_t frame = 0;
  int line = 1;
  int sample = 0;
};

struct Timing {
  dve::Raster raster{};
  bool fmt5994 = false;
  double sample_ps = 0;

  Timing(bool fmt5994, bool full);
  // the house format changes to the other one from reference frame `frame` on
  void change_format(int64_t frame);
  bool changed() const { return change_frame_ >= 0; }
  int64_t change_frame() const { return change_frame_; }
  bool fmt_of(int64_t frame) const { return changed() && frame >= change_frame_ ? !fmt5994 : fmt5994; }
  const dve::Raster& raster_of(int64_t frame) const {
    return changed() && frame >= change_frame_ ? after_ : raster;
  }
  int h_total(int64_t frame) const { return raster_of(frame).h_total; }
  int h_max() const { return std::max(raster.h_total, after_.h_total); }
  int64_t frame_samples() const { return int64_t(raster.h_total) * raster.v_total; }
  int64_t frame_samples(int64_t frame) const { return int64_t(h_total(frame)) * raster.v_total; }
  int64_t frame_start(int64_t frame) const;
  int64_t index(int64_t frame, int line, int sample) const;
  Position position(int64_t index) const;
  double period(double index) const { return changed() && index >= double(change_index_) ? after_ps_ : sample_ps; }
  // start of sample u, continuous and piecewise linear in u, and its inverse
  double start_time(double u) const;
  double start_index(double t) const;
  // genlock rising edge k samples reference sample k
  double edge_time(int64_t k) const { return start_time(double(k) + 0.5); }
  double index_time(double index) const { return start_time(index + 0.5); }
  double time_index(double t) const { return start_index(t) - 0.5; }
  // core frame setup of output frame f, in reference samples
  int64_t setup_index(int64_t frame) const;

 private:
  int64_t change_frame_ = -1;
  int64_t change_index_ = 0;
  dve::Raster after_{};
  double after_ps_ = 0;
};

// scene description

struct KeyShape {
  enum Kind { Fill, Rect, Ellipse, Noise } kind = Fill;
  double x0 = 0, y0 = 0, x1 = 0, y1 = 0;
  int value = 0;
  double soft = 0;
  double vx = 0, vy = 0;
  uint32_t seed = 0;
  int low = 0, high = 0;
};

struct VideoSpec {
  enum Kind { Flat, Ramp, Noise } kind = Ramp;
  int y = 0x200, cb = 0x200, cr = 0x200;
  uint32_t seed = 1;
};

struct LayerSpec {
  VideoSpec video;
  std::vector<KeyShape> keys;
  dve::Plane plane{};
  int64_t step_a = 0, step_b = 0, step_c = 0;
  std::map<int64_t, dve::Plane> plane_at;
};

struct LinkSpec {
  int align = 0;
  std::optional<double> phase_ps;
  double drift_ps = 0;
  double drift_period_us = 1000;
  int clock_polarity = -1;
  std::optional<std::array<double, kPairs>> skew_ps;
};

struct SpiOp {
  int64_t frame = 0;
  int line = 1;
  int sample = 0;
  bool read = false;
  int address = 0;
  int data = 0;
  int expect = 0;
  int mask = 0xFFFF;
  bool check = false;
  bool print = false;
  std::string label;
  // spi_cs_n falls in this control cycle after the release of reset_n number reset_index,
  // 1 being the first cycle out of reset and 0 the last one in it
  std::optional<int> after_reset;
  int reset_index = -1;
};

struct LinkError {
  int link = 0;
  int64_t frame = 0;
  int line = 0;
  int sample = 0;
  std::string kind;
};

struct ClockStop {
  int link = 0;
  int64_t frame = 0;
  int line = 0;
  int sample = 0;
  double duration_us = 0;
  std::optional<Position> until = std::nullopt;
};

struct RefLoss {
  int64_t frame = 0;
  int line = 0;
  int lines = 0;
};

struct BoardReset {
  int64_t frame = 0;
  int line = 0;
  int sample = 0;
  double duration_us = 1;
};

struct StatusCheck {
  int64_t frame = 0;
  int line = 0;
  int bit = 0;
  int value = 0;
  int sample = 0;
};

// the link's alignment moves linearly to `align` over `lines` lines from the start of link
// line (frame, line), its clock and data stretched together
struct Glide {
  int link = 0;
  int64_t frame = 0;
  int line = 0;
  int align = 0;
  int lines = 1;
};

// the reference moves by `samples` from reference sample 0 of (frame, line) on
struct RefMove {
  int64_t frame = 0;
  int line = 0;
  int samples = 0;
};

struct GenlockStop {
  int64_t frame = 0;
  int line = 0;
  int lines = 0;
};

// output offset from the start of a frame between `first` and `last`
struct Realign {
  int64_t first = 0, last = 0;
  int offset = 0;
};

// frames checked from the output's own timing reference codes
struct StreamSpan {
  int64_t first = 0, last = 0;
  bool blank = false;
  bool reset = false;
};

// frames whose lines are read from their own codes and checked against SMPTE ST 274 and ST 292
struct StandardSpan {
  int64_t first = 0, last = 0;
};

// releases of one domain's reset counted from the first checked frame
struct ResetCount {
  std::string domain;
  int low = 0, high = 0;
};

struct FirstCycle {
  std::string domain;
  std::string signal;
  uint32_t value = 0;
};

// a property of the expected picture: the layer's shadow, or its border, changes one of the
// samples x0 to x1 of active line y, or none of them
struct PictureCheck {
  int64_t frame = 0;
  int layer = 0;
  bool visible = true;
  int x0 = 0, x1 = 0, y = 0;
  bool border = false;
  bool mixed = false;
};

// handover case files, on link and layer 0
struct HeaderPlan {
  int line = 0;
  bool good = true;
  int buffer = 0;
  bool sent = true;
};

struct AlignStep {
  int64_t frame = 0;
  int line = 0;
  int align = 0;
  int link = 0;
};

struct LayerExpect {
  int64_t frame = 0;
  int first = 0, last = 0;
  std::optional<int64_t> source;
  std::string where;
};

struct Scene {
  std::string name;
  bool fmt5994 = false;
  bool full = false;
  int64_t frames = 4;
  int64_t check_first = 2;
  int64_t check_last = 3;
  uint32_t seed = 1;
  bool expect_fail = false;
  std::string reason;
  std::array<LinkSpec, kLinks> links;
  std::array<LayerSpec, kLinks> layers;
  std::vector<SpiOp> spi;
  std::vector<LinkError> errors;
  std::vector<ClockStop> stops;
  std::vector<RefLoss> ref_losses;
  std::vector<BoardReset> resets;
  std::vector<StatusCheck> status_checks;
  std::vector<std::pair<int64_t, int64_t>> nocheck;
  double ref_h_offset_ps = 0;
  int ref_h_width = 44;
  double window_ps = 300;
  double relock_frames = 2;
  std::set<int> offsets{0};
  double osc_ppm = 37;
  bool handover = false;
  std::map<int64_t, HeaderPlan> headers;
  std::vector<AlignStep> align_steps;
  std::vector<LayerExpect> layer_expects;
  std::vector<std::string> lock_checks;
  std::vector<Glide> glides;
  std::vector<RefMove> ref_moves;
  std::vector<GenlockStop> genlock_stops;
  std::optional<int> delay;
  std::vector<Realign> realigns;
  std::vector<std::pair<int64_t, int64_t>> timing_only;
  std::vector<StreamSpan> streams;
  std::vector<StandardSpan> standards;
  std::optional<int64_t> format_change;
  std::vector<ResetCount> reset_counts;
  std::vector<FirstCycle> first_cycles;
  std::vector<PictureCheck> picture_checks;

  static Scene load(const std::string& path);
  static Scene load_case(const std::string& path);
};

// layer content, rendered per frame

class Content {
 public:
  Content(const Scene& scene, const Timing& timing);
  const dve::LayerFrame& frame(int64_t frame, int layer);
  dve::Header header(int64_t frame, int layer) const;
  dve::Plane plane(int64_t frame, int layer) const;

 private:
  void render(int64_t frame, int layer, dve::LayerFrame& out) const;
  const Scene& scene_;
  const Timing& timing_;
  std::map<std::pair<int64_t, int>, dve::LayerFrame> cache_;
};

// pins of the top level, as the harness sees them

struct Pins {
  std::array<uint8_t, kLinks> link_d{};
  std::array<uint8_t, kLinks> link_clk{};
  uint8_t genlock_clk = 0;
  uint8_t ref_h = 0, ref_v = 0, ref_f = 0;
  uint8_t osc_25m = 0;
  uint8_t reset_n = 0;
  uint8_t spi_sck = 0, spi_mosi = 0, spi_cs_n = 1;
  uint8_t spi_miso = 0;
  uint8_t status = 0;
  uint32_t fill_d = 0, key_d = 0;
  uint8_t fill_clk = 0, key_clk = 0;
};

class Dut {
 public:
  virtual ~Dut() = default;
  virtual void eval(Pins& pins, double time_ps) = 0;
  virtual int tap(int link, int pair) const = 0;
  // time of the model's next delayed event (simulation models with # delays), in ps
  virtual double next_timed_event() const { return std::numeric_limits<double>::infinity(); }
  virtual void finish() {}
  // an internal one-bit signal for the reset checks, by the names of probe_names(); nullptr
  // when the model does not show it
  virtual const uint8_t* probe(const std::string&) { return nullptr; }
};

// internal signals that a scene may name: the reset and clock of each domain (ctrl, core, out,
// link0 to link3) as DOMAIN.rst and DOMAIN.clk, the requests of two handshakes, the PLL lock,
// and for a link domain "word", a link word on the pins, which the harness itself answers
const std::vector<std::string>& probe_names();

std::unique_ptr<Dut> make_verilated_dut(int argc, char** argv);

// link transmitter

class LinkTx {
 public:
  LinkTx(int index, const Scene& scene, const Timing& timing, Content& content, std::mt19937_64& rng);
  double next_edge() const { return next_time_; }
  // toggles the forwarded clock at next_edge(); prepare() then works out the data that the
  // following edge samples, with the tap counts left by this edge
  void edge(Pins& pins);
  void prepare(const Dut& dut);
  // the data pins move between edges, clear of the IDDRX2F setup and hold window, on
  // whichever evaluation falls there first; data_deadline() forces one when none does
  bool carry_data(Pins& pins, double t);
  double data_deadline() const;
  uint32_t word(int64_t sample);
  std::vector<uint32_t> line_words(int64_t frame, int line);
  double sample_time(double sample) const;
  double time_sample(double t) const;
  // where content sample `sample` starts, in reference samples after reference sample `sample`
  double alignment(double sample) const { return timing_.start_index(sample_time(sample)) - sample; }
  int bit_at(int pair, double pad_time);
  void add_stop(double from, double to) { stops_.push_back({from, to}); }
  int64_t random_samples() const { return random_samples_; }
  bool glides() const { return !knots_.empty(); }
  // the forwarded clock runs at t, so every link cycle then carries a word
  bool running(double t) const { return !stopped(t); }

 private:
  double drift(double t) const;
  double glide(double u) const;
  // link sample coordinate to time and back; a glide stretches both clock and data
  double link_time(double u) const;
  double link_sample(double t) const;
  double edge_time(int64_t j) const { return link_time((double(j) + 0.5) / 4); }
  int64_t shift_at(int64_t u) const;
  bool stopped(double t) const;
  uint32_t bit(int64_t b, int pair);

  int index_;
  const Scene& scene_;
  const Timing& timing_;
  Content& content_;
  std::mt19937_64& rng_;
  double align_ = 0;
  double phase_ps_ = 0;
  int polarity_ = 0;
  std::array<double, kPairs> skew_{};
  std::vector<std::pair<double, double>> stops_;
  // alignment steps as {first link sample, content shift}; a link sample u carries content
  // sample u - shift
  std::vector<std::pair<int64_t, int64_t>> shifts_;
  // glides as knots {link sample, added alignment}, linear in between
  std::vector<std::pair<double, double>> knots_;
  int64_t edge_ = 0;
  double next_time_ = 0;
  double last_time_ = -1e9;
  bool pending_ = false;
  uint8_t pending_data_ = 0;
  int64_t random_samples_ = 0;
  std::map<int64_t, std::vector<uint32_t>> lines_;
};

void corrupt_word(std::vector<uint32_t>& words, int sample, const std::string& kind);
void refresh_line_crc(std::vector<uint32_t>& words);

// reference generator

class Reference {
 public:
  Reference(const Scene& scene, const Timing& timing, std::mt19937_64& rng);
  // levels of the reference pins at time t, set before every genlock clock edge
  void drive(double t, Pins& pins);
  bool lost(int64_t k) const;
  // samples by which the reference has moved at sample k
  int64_t moved(int64_t k) const;

 private:
  int seen(double t, int64_t at);
  const Scene& scene_;
  const Timing& timing_;
  std::mt19937_64& rng_;
  std::vector<std::pair<int64_t, int64_t>> losses_;
  std::vector<std::pair<int64_t, int64_t>> moves_;
};

// spi host

struct SpiTransfer {
  double start = 0;
  bool read = false;
  int address = 0;
  int data = 0;
  bool check = false;
  int expect = 0;
  int mask = 0xFFFF;
  bool print = false;
  std::string where;
};

class SpiHost {
 public:
  static constexpr double kHalfPs = 80000;
  static constexpr double kGapPs = 320000;
  static constexpr double kTransferPs = kHalfPs * 66;

  void queue(const SpiTransfer& t) { pending_.push_back(t); }
  double next_event() const;
  void event(Pins& pins, double now);
  int errors() const { return errors_; }
  int reads() const { return reads_; }
  std::vector<int> values;

 private:
  std::deque<SpiTransfer> pending_;
  bool busy_ = false;
  SpiTransfer current_;
  int step_ = 0;
  double step_time_ = 0;
  double idle_until_ = 0;
  uint32_t shift_ = 0;
  uint32_t got_ = 0;
  int errors_ = 0;
  int reads_ = 0;
  int miso_edge_ = 0;
};

// output checker

struct ExpectedFrame {
  std::vector<std::string> names;
  std::vector<std::shared_ptr<dve::OutputFrame>> variants;
};

class Checker {
 public:
  Checker(const Timing& timing, const Scene& scene);
  // one sample of both buses as seen at genlock rising edge k
  void sample(int64_t k, uint32_t fill, uint32_t key);
  void want(int64_t frame, bool check) { wanted_[frame] = check; }
  bool wanted(int64_t frame) const {
    auto it = wanted_.find(frame);
    return it != wanted_.end() && it->second;
  }
  void expect(int64_t frame, ExpectedFrame e) { frames_[frame] = std::move(e); }
  bool has(int64_t frame) const { return frames_.count(frame) != 0; }
  // variant chosen for a finished frame, -1 while open
  int chosen(int64_t frame) const;
  int64_t mismatches() const { return mismatches_; }
  int64_t lines_checked() const { return lines_; }
  int64_t lines_failed() const { return lines_failed_; }
  std::optional<int> offset() const { return offset_; }
  int steps() const { return steps_; }
  int stream_errors() const { return stream_errors_; }
  // lines of stream-span frames that are checked in full because the raster loaded before them
  int64_t resumed_lines() const { return resumed_lines_; }
  // the output domain's reset rose or fell at genlock edge k
  void output_reset(bool asserted, int64_t k);
  // output samples that a line of the frame takes, at the latest allowed offset
  int64_t line_end(int64_t frame, int line) const;
  void finish_line(int64_t frame, int line);
  // ends the run: a line left waiting on a realignment is judged, and every stream span must
  // have reached its end
  void close();
  std::function<ExpectedFrame(int64_t)> provider;
  std::function<void(int64_t)> on_frame;
  // active row of an expected frame while the frame is being checked, nullptr when the frame
  // is not held or more than one variant is still open
  const dve::OutputLine* picture(int64_t frame, int row) const;
  // expected active line of a frame checked from its own timing codes; nullptr leaves the
  // picture to the range check
  std::function<const dve::OutputLine*(bool fmt5994, int line)> stream_line;

 private:
  struct Stream {
    StreamSpan span;
    bool started = false, done = false;
    int64_t pos = 0, end = 0;
    int last_line = 0;
    bool fmt = false;
    int lines = 0;
    enum Phase { Running, InReset, Unloaded } phase = Running;
    size_t reset = 0;
    int64_t resume = 0;
  };
  struct Deferred {
    int64_t frame = 0;
    int64_t bad = 0;
    int offset = 0;
  };
  // the line that a full load ends with the new raster's SAV, and where the new raster goes on
  struct LoadStep {
    int64_t next = 0;
    int next_line = 0;
    int64_t frame_start = 0;
  };
  const std::vector<uint32_t>& words(int64_t frame, int variant, int line, bool key);
  int64_t count(int64_t frame, int variant, int line, int offset, bool print);
  int64_t loose_count(const dve::Raster& r, int line, int64_t first, bool print, int length);
  std::string hint(int64_t frame, int variant, int line, int offset);
  int64_t line_start(int64_t frame, int line, int offset) const;
  uint32_t ring(int64_t k, bool key) const;
  void judge_line(int64_t frame, int line);
  bool held(int64_t frame) const;
  void stream_step(Stream& st, int64_t k);
  void reset_step(Stream& st, int64_t k);
  void resume(Stream& st, int64_t frame);
  bool stream_line_at(bool background, int64_t at, bool fmt, int line, int length, int64_t* bad, bool print);
  int64_t legal_prefix(bool background, int64_t at, const std::vector<bool>& formats, int line, int64_t most);
  bool black(int64_t k) const;
  std::optional<int> eav_line(int64_t at) const;
  std::optional<LoadStep> load_step(int64_t at, const dve::Raster& r, int64_t most,
                                    const std::function<bool(int)>& own) const;
  bool first_line_step(int64_t frame, size_t realign);

  const Timing& timing_;
  std::set<int> offsets_;
  std::optional<int> offset_;
  int latest_ = 0;
  std::vector<Realign> realigns_;
  std::vector<bool> realigned_;
  std::set<int64_t> timing_only_;
  std::vector<Stream> streams_;
  // output resets as {rise, fall} in pin samples, fall -1 while the reset is asserted
  std::vector<std::pair<int64_t, int64_t>> resets_;
  // finished lines held back while a reset span has not yet shown where the raster loads
  std::deque<std::pair<int64_t, int>> waiting_;
  int64_t resumed_lines_ = 0;
  std::optional<Deferred> deferred_;
  // line 1 of a frame in a realignment window, held until line 2 shows whether it was the step
  std::optional<int64_t> held_first_;
  bool judging_held_ = false;
  // frames whose line 1 a stream span found to be the step of a load
  std::set<int64_t> stepped_first_;
  std::map<int64_t, bool> wanted_;
  std::map<int64_t, ExpectedFrame> frames_;
  std::map<int64_t, std::set<int>> live_;
  std::map<int64_t, int> chosen_;
  std::map<std::tuple<int64_t, int, int, bool>, std::vector<uint32_t>> formatted_;
  std::vector<uint32_t> fill_ring_, key_ring_;
  int64_t cursor_frame_ = 0;
  int cursor_line_ = 1;
  int64_t cursor_end_ = 0;
  int64_t mismatches_ = 0;
  int64_t lines_ = 0;
  int64_t lines_failed_ = 0;
  int printed_ = 0;
  int steps_ = 0;
  int stream_errors_ = 0;
};

// the lines of standard spans, found from their EAVs

class StandardCheck {
 public:
  StandardCheck(const Timing& timing, const Scene& scene);
  void sample(int64_t k, uint32_t fill, uint32_t key);
  void close();
  int errors() const { return errors_; }
  int64_t lines() const { return lines_; }
  std::function<const dve::OutputLine*(int64_t frame, int row)> picture;

 private:
  struct Line {
    int64_t at = 0, frame = 0, previous_at = -1;
    int number = 0, previous_number = 0, span = -1;
  };
  uint32_t word(int64_t k, int channel) const;
  bool blank(int64_t k) const;
  void judge(const Line& line);
  void error(const std::string& text);

  const Timing& timing_;
  std::vector<StandardSpan> spans_;
  std::vector<int64_t> seen_;
  int h_ = 0, total_ = 0, first_ = 0, last_ = 0;
  std::vector<uint32_t> fill_, key_;
  std::deque<Line> found_;
  int64_t last_at_ = -1;
  int last_number_ = 0;
  std::optional<int64_t> zero_h_;
  int64_t lines_ = 0, lines_failed_ = 0, compared_ = 0;
  int errors_ = 0, printed_ = 0;
};

// the whole bench

Timing scene_timing(const Scene& scene);

struct Result {
  int64_t mismatches = 0;
  int64_t lines = 0;
  int64_t lines_expected = 0;
  int spi_errors = 0;
  int status_errors = 0;
  int clock_errors = 0;
  int setup_errors = 0;
  int reset_errors = 0;
  int property_errors = 0;
  int stream_errors = 0;
  int standard_errors = 0;
  std::array<int64_t, kLinks> window_samples{};
  bool pass() const;
};

class Bench {
 public:
  Bench(const Scene& scene, Dut& dut);
  Result run();
  int setup_errors() const { return setup_errors_; }

 private:
  struct Down {
    double from, to;
  };
  // one domain's reset as the model shows it, with the first-cycle checks of the domain
  struct Watch {
    std::string domain;
    const uint8_t* rst = nullptr;
    const uint8_t* clk = nullptr;
    uint8_t last_rst = 1, last_clk = 0;
    bool armed = false;
    std::vector<double> releases;
    std::vector<std::pair<const FirstCycle*, const uint8_t*>> firsts;
    std::vector<uint8_t> before;
  };
  // a uncertain part of an expected frame: a returning layer, or one line near the edge of
  // its link's alignment window
  struct Uncertain {
    int layer = 0;
    size_t down = 0;
    int line = -1;
  };
  void plan();
  void plan_spi();
  void prepare_watches();
  void update_watches(double t);
  void judge_watches();
  ExpectedFrame expected(int64_t frame);
  void check_pictures(int64_t frame, const dve::Config& cfg, const std::array<dve::LayerFrame, kLinks>& layers,
                     const dve::OutputFrame& out);
  const dve::OutputLine* background(bool fmt5994);
  dve::LayerFrame case_layer(int64_t frame);
  void apply_write(std::array<int, 0x200>& regs, int address, int data);
  dve::Config config_from(const std::array<int, 0x200>& regs) const;
  bool checked(int64_t frame) const;
  bool genlock_stopped(double t) const;
  int64_t sample_at(double t) const { return int64_t(std::ceil(timing_.time_index(t))); }
  double control_cycle_after(size_t reset, int cycle) const;
  std::string where(double t) const;

  const Scene& scene_;
  Dut& dut_;
  Timing timing_;
  std::mt19937_64 rng_;
  Content content_;
  std::vector<std::unique_ptr<LinkTx>> links_;
  Reference reference_;
  SpiHost spi_;
  Checker checker_;
  StandardCheck standard_;
  Pins pins_;
  std::map<int64_t, dve::Config> configs_;
  std::array<std::vector<Down>, kLinks> downs_;
  std::vector<std::pair<double, double>> board_resets_;
  std::vector<std::pair<double, double>> genlock_stops_;
  std::vector<Watch> watches_;
  const uint8_t* out_reset_ = nullptr;
  uint8_t out_reset_level_ = 0;
  std::map<bool, dve::OutputLine> backgrounds_;
  double osc_half_ = 0;
  double osc_first_ = 0;
  double reset_first_ = 0;
  std::array<size_t, kLinks> returned_{};
  std::map<int64_t, std::vector<Uncertain>> uncertain_;
  int setup_errors_ = 0;
  int reset_errors_ = 0;
  int property_errors_ = 0;
};

}  // namespace tb
