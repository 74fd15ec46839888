#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <string>

#include "bench.h"

int main(int argc, char** argv) {
  std::string path;
  for (int i = 1; i < argc; ++i)
    if (argv[i][0] != '+' && argv[i][0] != '-') path = argv[i];
  if (path.empty()) {
    std::fprintf(stderr, "usage: %s SCENE [+coverage=FILE] [+verilator+seed+N]\n", argv[0]);
    return 2;
  }

  auto started = std::chrono::steady_clock::now();
  try {
    bool case_file = path.size() > 4 && path.compare(path.size() - 4, 4, ".txt") == 0;
    tb::Scene scene = case_file ? tb::Scene::load_case(path) : tb::Scene::load(path);
    auto dut = tb::make_verilated_dut(argc, argv);
    tb::Bench bench(scene, *dut);
    tb::Result r = bench.run();
    for (int l = 0; l < tb::kLinks; ++l)
      std::printf("link %d: %lld samples taken inside the setup and hold window\n", l,
                  (long long)r.window_samples[size_t(l)]);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("%s: %s, %lld of %lld lines checked, %lld mismatching samples, %d spi, %d status, %d clock, "
                "%d reset, %d picture, %d stream, %d standard and %d scene errors, %.0f s\n",
                scene.name.c_str(), r.pass() ? "PASS" : "FAIL", (long long)r.lines, (long long)r.lines_expected,
                (long long)r.mismatches, r.spi_errors, r.status_errors, r.clock_errors, r.reset_errors,
                r.property_errors, r.stream_errors, r.standard_errors, r.setup_errors, seconds);
    return r.pass() ? 0 : 1;
  } catch (const std::exception& e) {
    std::printf("error: %s\n", e.what());
    return 1;
  }
}
