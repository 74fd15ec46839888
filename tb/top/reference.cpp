#include <cmath>

#include "bench.h"

namespace tb {

Reference::Reference(const Scene& scene, const Timing& timing, std::mt19937_64& rng)
    : scene_(scene), timing_(timing), rng_(rng) {
  for (const RefLoss& loss : scene.ref_losses) {
    int64_t from = timing.index(loss.frame, loss.line, 0);
    losses_.push_back({from, timing.index(loss.frame, loss.line + loss.lines, 0)});
  }
  int64_t total = 0;
  for (const RefMove& m : scene.ref_moves) {
    total += m.samples;
    moves_.push_back({timing.index(m.frame, m.line, 0), total});
  }
}

bool Reference::lost(int64_t k) const {
  for (auto& l : losses_)
    if (k >= l.first && k < l.second) return true;
  return false;
}

int64_t Reference::moved(int64_t k) const {
  int64_t shift = 0;
  for (auto& [from, total] : moves_)
    if (k >= from) shift = total;
  return shift;
}

// A transition sits a quarter sample before the rising edge of its sample, clear of both
// clock edges, and the scene's offset moves it. Within the window around a clock edge
// the level seen is random.
int Reference::seen(double t, int64_t at) {
  double edge = timing_.edge_time(at) - timing_.period(double(at)) / 4 + scene_.ref_h_offset_ps;
  if (std::fabs(t - edge) < scene_.window_ps / 2) return int(rng_() & 1);
  return t > edge ? 1 : 0;
}

// after a move the pins replay or skip the samples in between, so one line is longer or
// shorter by the move
void Reference::drive(double t, Pins& pins) {
  pins.ref_f = 0;
  int64_t now = int64_t(std::floor(timing_.time_index(t) + 0.5));
  if (lost(now)) {
    pins.ref_h = 0;
    pins.ref_v = 0;
    return;
  }
  int64_t shift = moved(now);
  Position p = timing_.position(now - shift);
  const dve::Raster& r = timing_.raster_of(p.frame);
  // positions count a line from its first active sample, so the H 192 samples before the end
  // of line n is 0H of line n + 1, and V changes with it
  int64_t rise = timing_.index(p.frame, p.line, r.h_total - 192) + shift;

  int rise_seen = seen(t, rise);
  pins.ref_h = uint8_t(rise_seen && !seen(t, rise + scene_.ref_h_width));

  int line = p.line;
  if (rise_seen) line = line == r.v_total ? 1 : line + 1;
  pins.ref_v = uint8_t(line > r.v_last || line < r.v_first);
}

}  // namespace tb
