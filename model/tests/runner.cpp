#include <cstdint>
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

namespace runner {

using Body = void (*)();

namespace {

struct Test {
  const char* name;
  Body body;
};

std::vector<Test>& registry() {
  static std::vector<Test> tests;
  return tests;
}

// failed checks of the running test, the first few with their text
int misses = 0;
std::vector<std::string> notes;
constexpr int kShown = 8;

}  // namespace

bool add(const char* name, Body body) {
  registry().push_back({name, body});
  return true;
}

bool expect(bool ok, const std::string& what) {
  if (!ok) {
    if (misses < kShown) notes.push_back(what);
    ++misses;
  }
  return ok;
}

bool expect_equal(int64_t got, int64_t want, const std::string& what) {
  if (got == want) return true;
  return expect(false, what + ": got " + std::to_string(got) + ", expected " + std::to_string(want));
}

// splitmix64, so a seed gives the same draws with every compiler
int64_t uniform(uint64_t& state, int64_t low, int64_t high) {
  state += 0x9E3779B97F4A7C15ull;
  uint64_t z = state;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  z ^= z >> 31;
  uint64_t span = static_cast<uint64_t>(high - low) + 1;
  return low + static_cast<int64_t>(span == 0 ? z : z % span);
}

}  // namespace runner

int main(int argc, char** argv) {
  std::string filter = argc > 1 ? argv[1] : "";
  int passed = 0;
  int failed = 0;

  for (const runner::Test& test : runner::registry()) {
    if (!filter.empty() && std::string(test.name).find(filter) == std::string::npos) continue;
    runner::misses = 0;
    runner::notes.clear();
    try {
      test.body();
    } catch (const std::exception& e) {
      runner::expect(false, std::string("exception: ") + e.what());
    } catch (...) {
      runner::expect(false, "unknown exception");
    }

    if (runner::misses == 0) {
      std::printf("pass  %s\n", test.name);
      ++passed;
    } else {
      std::printf("FAIL  %s (%d checks)\n", test.name, runner::misses);
      for (const std::string& note : runner::notes) std::printf("      %s\n", note.c_str());
      if (runner::misses > runner::kShown) std::printf("      and %d more\n", runner::misses - runner::kShown);
      ++failed;
    }
    std::fflush(stdout);
  }

  // an empty selection is a failure, never a pass
  if (passed + failed == 0) std::printf("no test matched\n");
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
