#include <cstdio>
#include <limits>

#include "bench.h"

namespace tb {

// steps of one transfer: 0 selects, then four per bit (before, rise, after, fall), then deselect
namespace {
constexpr int kSteps = 1 + 4 * 32 + 1;
constexpr double kBeforePs = 30000;
constexpr double kAfterPs = 60000;
}  // namespace

double SpiHost::next_event() const {
  if (busy_) return step_time_;
  if (pending_.empty()) return std::numeric_limits<double>::infinity();
  return std::max(pending_.front().start, idle_until_);
}

void SpiHost::event(Pins& pins, double now) {
  if (!busy_) {
    current_ = pending_.front();
    pending_.pop_front();
    busy_ = true;
    step_ = 0;
    step_time_ = now;
    shift_ = uint32_t(current_.read) << 31 | uint32_t(current_.address & 0x7FFF) << 16 | uint32_t(current_.data & 0xFFFF);
    got_ = 0;
  }

  auto report = [&](const char* what, int bit) {
    if (errors_ < 20)
      std::printf("spi: %s at bit %d of %s 0x%04x (%s)\n", what, bit, current_.read ? "read" : "write",
                  current_.address, current_.where.c_str());
    ++errors_;
  };

  if (step_ == 0) {
    pins.spi_cs_n = 0;
    pins.spi_sck = 0;
    pins.spi_mosi = uint8_t(shift_ >> 31);
    step_ = 1;
    step_time_ = now + kHalfPs - kBeforePs;
    return;
  }
  if (step_ < kSteps - 1) {
    int bit = (step_ - 1) / 4 + 1;
    int phase = (step_ - 1) % 4;
    bool data_phase = current_.read && bit > 16;
    double rise = now + (phase == 0 ? kBeforePs : phase == 2 ? -kAfterPs : 0);
    if (phase == 3) rise = now - kHalfPs;
    switch (phase) {
      case 0:
        miso_edge_ = pins.spi_miso;
        step_time_ = rise;
        break;
      case 1:
        pins.spi_sck = 1;
        if (data_phase) {
          got_ = got_ << 1 | pins.spi_miso;
          if (pins.spi_miso != miso_edge_) report("miso not stable before the sampling edge", bit);
        } else if (pins.spi_miso) {
          report("miso high outside the data phase", bit);
        }
        miso_edge_ = pins.spi_miso;
        step_time_ = rise + kAfterPs;
        break;
      case 2:
        if (bit < 32 && pins.spi_miso != miso_edge_) report("miso changed sooner than the launch delay", bit);
        step_time_ = rise + kHalfPs;
        break;
      case 3:
        pins.spi_sck = 0;
        if (bit < 32) pins.spi_mosi = uint8_t((shift_ >> (31 - bit)) & 1);
        step_time_ = bit < 32 ? rise + 2 * kHalfPs - kBeforePs : now + kHalfPs;
        break;
    }
    ++step_;
    return;
  }

  pins.spi_cs_n = 1;
  pins.spi_mosi = 0;
  busy_ = false;
  idle_until_ = now + kGapPs;
  if (current_.read) {
    ++reads_;
    values.push_back(int(got_));
    if (current_.print) std::printf("spi: 0x%04x reads 0x%04x at %s\n", current_.address, got_, current_.where.c_str());
    if (current_.check && (int(got_) & current_.mask) != (current_.expect & current_.mask)) {
      if (errors_ < 20)
        std::printf("spi: read 0x%04x (%s) gave 0x%04x, expected 0x%04x under mask 0x%04x\n", current_.address,
                    current_.where.c_str(), got_, current_.expect, current_.mask);
      ++errors_;
    }
  }
}

}  // namespace tb
