// TAP pattern set replay bench: Verilator C++ harness, no --timing.
//
// Function: applies a "rut-tap 1" file (doc/atpg_interface.rst, "TAP pattern file"; written by
//   scripts/atpg/tap_sim.py write) to a gate-level netlist compiled by Verilator with the kit's cell
//   models, and compares tdo at every cycle whose expected value is 0 or 1. Power-up: every input
//   port at 1 (trst_n too), then at its hold level (each asynchronous clear modelled as an edge sees
//   its edge), tck low; setup: the file's clk pulses with trst_n low; then one tester cycle per
//   line: tms, tdi, trst_n with tck low (one eval), tck high (one eval), tck low (one eval: the
//   falling edge), strobe tdo.
// Timing: zero-delay, cycle-based; the 40 ns period, the edges at 10 and 30 ns and the strobe at
//   38 ns of the file are orderings here, not delays.
// Interfaces: Vdut (the netlist's top, --prefix Vdut), atpg_ports.h (port tables written by
//   scripts/atpg/bench_gen.py; with --faults the atpg_fsel input selects one injected fault). X
//   sources (macros, flops) start from Verilator's random reset (--x-initial unique, rand-reset 2)
//   with the seed.
// Modes: without --jobs one run (fault --fsel, -1 none), per-mismatch lines (20 at most), a summary
//   and BENCH PASS / BENCH FAIL (exit 0 on pass; no strobe compared is a fail). With --jobs FILE each
//   line "job <name> <fsel> <watch cycle or -1>" is one run of the whole file with that fault
//   active, reported as "tap_job: <name> fsel <k> compared <n> mismatches <m> first <cycle or -1>
//   watch <1 mismatch at the watched cycle, 0 match, -1 none>"; the driver
//   (scripts/atpg/tap_validate.py) judges them. --watch K reports cycle K of a single run the same way.
// Watchdog: --timeout seconds of wall clock (default 600), then BENCH FAIL.

#include <csignal>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <unistd.h>
#include <vector>

#include "Vdut.h"
#include "verilated.h"
#include "atpg_ports.h"

namespace {

constexpr int REPORT_LIMIT = 20;
constexpr const char* FORMAT = "rut-tap 1";

struct Cycle {
  unsigned tck = 0, tms = 0, tdi = 0, trst = 0;
  char tdo = 'X';
  int line = 0;
};

struct TapFile {
  std::map<std::string, unsigned> holds;
  int setup = -1;
  std::vector<Cycle> cycles;
  std::vector<std::pair<int, std::string>> steps;  // first cycle, name
  long strobes = -1;
};

[[noreturn]] void fatal(const std::string& message) {
  std::printf("tap_bench: error: %s\nBENCH FAIL\n", message.c_str());
  std::fflush(stdout);
  std::exit(1);
}

void watchdog(int) {
  const char text[] = "tap_bench: watchdog: wall-clock limit reached\nBENCH FAIL\n";
  ssize_t ignored = write(1, text, sizeof(text) - 1);
  (void)ignored;
  _exit(1);
}

TapFile read_file(const std::string& path) {
  std::ifstream in(path);
  if (!in) fatal("cannot read " + path);
  TapFile file;
  std::string line;
  int number = 0;
  long count = -1;
  bool format_seen = false;
  bool ended = false;
  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    const size_t start = line.find_first_not_of(" \t");
    if (start == std::string::npos || line[start] == '#') continue;
    const std::string where = path + ":" + std::to_string(number);
    if (ended) fatal(where + ": text after 'end'");
    std::istringstream words(line);
    std::string key;
    words >> key;
    bool rest_allowed = false;
    if (key == "format") {
      std::string name, version;
      words >> name >> version;
      if (name + " " + version != FORMAT) fatal(where + ": format is not '" + FORMAT + "'");
      format_seen = true;
    } else if (!format_seen) {
      fatal(where + ": '" + key + "' before the format line");
    } else if (key == "tck_period_ns") {
      int period = 0;
      if (!(words >> period) || period != 40) fatal(where + ": tck period is not 40 ns");
    } else if (key == "timing_ns") {
      int a = -1, b = -1, c = -1, d = -1;
      if (!(words >> a >> b >> c >> d) || !(a < b && b < c && c < d)) fatal(where + ": timing is not input < rise < fall < strobe");
    } else if (key == "hold") {
      std::string name;
      int value = -1;
      if (!(words >> name >> value) || (value != 0 && value != 1)) fatal(where + ": bad hold line");
      if (file.holds.count(name)) fatal(where + ": hold of " + name + " repeated");
      file.holds[name] = static_cast<unsigned>(value);
    } else if (key == "setup") {
      std::string clock;
      if (!(words >> clock >> file.setup) || clock != "clk" || file.setup < 0) fatal(where + ": bad setup line");
    } else if (key == "step") {
      int first = -1, length = 0;
      std::string name;
      if (!(words >> first >> length >> name) || length <= 0) fatal(where + ": bad step line");
      file.steps.emplace_back(first, name);
      rest_allowed = true;
    } else if (key == "cycles") {
      if (!(words >> count) || count <= 0) fatal(where + ": bad cycles line");
    } else if (key == "strobes") {
      if (!(words >> file.strobes) || file.strobes < 0) fatal(where + ": bad strobes line");
    } else if (key == "cycle") {
      long index = -1;
      Cycle cycle;
      std::string tdo;
      if (!(words >> index >> cycle.tck >> cycle.tms >> cycle.tdi >> cycle.trst >> tdo)) fatal(where + ": bad cycle line");
      if (index != static_cast<long>(file.cycles.size())) fatal(where + ": cycle out of order");
      if (cycle.tck > 1 || cycle.tms > 1 || cycle.tdi > 1 || cycle.trst > 1) fatal(where + ": pin value not 0 or 1");
      if (tdo != "0" && tdo != "1" && tdo != "X") fatal(where + ": expected tdo not 0, 1 or X");
      cycle.tdo = tdo[0];
      cycle.line = number;
      file.cycles.push_back(cycle);
    } else if (key == "end") {
      ended = true;
    } else {
      fatal(where + ": unknown line '" + key + "'");
    }
    if (!rest_allowed) {
      std::string extra;
      if (words >> extra) fatal(where + ": extra text '" + extra + "'");
    }
  }
  if (!ended) fatal(path + ": no final 'end' (truncated file?)");
  if (file.setup < 0) fatal(path + ": no setup line");
  if (count != static_cast<long>(file.cycles.size())) fatal(path + ": 'cycles' differs from the cycle lines");
  long known = 0;
  for (const Cycle& cycle : file.cycles) known += cycle.tdo != 'X';
  if (known != file.strobes) fatal(path + ": 'strobes' differs from the cycles with an expected 0 or 1");
  return file;
}

int find_port(const char* const* names, int count, const std::string& name) {
  for (int i = 0; i < count; ++i) {
    if (name == names[i]) return i;
  }
  return -1;
}

struct Result {
  long compared = 0;
  long mismatches = 0;
  long first = -1;
  int watched = -1;  // at the watched cycle: 1 mismatch, 0 match, -1 not watched or X
};

class Bench {
 public:
  Bench(const TapFile& file, Vdut* top) : file_(file), top_(top) {
    tck_ = need_input("tck");
    tms_ = find_port(ATPG_INPUT_NAMES, ATPG_N_INPUTS, "tms");
    tdi_ = need_input("tdi");
    trst_ = need_input("trst_n");
    clk_ = need_input("clk");
    tdo_ = find_port(ATPG_OUTPUT_NAMES, ATPG_N_OUTPUTS, "tdo");
    if (tdo_ < 0) fatal("the netlist has no output tdo");
    for (const auto& [name, value] : file.holds) {
      const int port = find_port(ATPG_INPUT_NAMES, ATPG_N_INPUTS, name);
      if (port < 0) fatal("hold names " + name + ", which is not an input of " ATPG_TOP_NAME);
      if (port == tck_ || port == tms_ || port == tdi_ || port == trst_) fatal("hold names the TAP pin " + name);
      holds_.emplace_back(port, value);
    }
    for (int port = 0; port < ATPG_N_INPUTS; ++port) {
      const std::string name = ATPG_INPUT_NAMES[port];
      if (name == "atpg_fsel" || port == tck_ || port == tms_ || port == tdi_ || port == trst_) continue;
      if (!file.holds.count(name)) fatal("input " + name + " has no hold level in the file");
    }
  }

  int need_input(const char* name) {
    const int port = find_port(ATPG_INPUT_NAMES, ATPG_N_INPUTS, name);
    if (port < 0) fatal(std::string("the netlist has no input ") + name);
    return port;
  }

  void set(int port, unsigned value) {
    if (port >= 0) atpg_set_input(top_, port, value);
  }

  std::string step_of(size_t cycle) const {
    std::string name = "-";
    for (const auto& [first, label] : file_.steps) {
      if (static_cast<size_t>(first) <= cycle) name = label;
    }
    return name;
  }

  Result run(int fsel, bool verbose, long watch) {
    atpg_set_fsel(top_, fsel);
    // power-up: every input high, then at its level, so that modelled asynchronous clears see an edge
    for (int port = 0; port < ATPG_N_INPUTS; ++port) {
      if (std::string(ATPG_INPUT_NAMES[port]) != "atpg_fsel") set(port, 1);
    }
    set(tck_, 0);
    set(clk_, 0);
    top_->eval();
    for (const auto& [port, value] : holds_) set(port, value);
    set(trst_, 0);
    set(tms_, 0);
    set(tdi_, 0);
    top_->eval();
    for (int pulse = 0; pulse < file_.setup; ++pulse) {
      set(clk_, 1);
      top_->eval();
      set(clk_, 0);
      top_->eval();
    }
    Result result;
    int reported = 0;
    for (size_t index = 0; index < file_.cycles.size(); ++index) {
      const Cycle& cycle = file_.cycles[index];
      set(tms_, cycle.tms);
      set(tdi_, cycle.tdi);
      set(trst_, cycle.trst);
      set(tck_, 0);
      top_->eval();
      if (cycle.tck) {
        set(tck_, 1);
        top_->eval();
        set(tck_, 0);
        top_->eval();
      }
      if (cycle.tdo == 'X') continue;
      ++result.compared;
      const unsigned got = atpg_get_output(top_, tdo_);
      if (static_cast<long>(index) == watch) result.watched = got != static_cast<unsigned>(cycle.tdo - '0') ? 1 : 0;
      if (got != static_cast<unsigned>(cycle.tdo - '0')) {
        ++result.mismatches;
        if (result.first < 0) result.first = static_cast<long>(index);
        if (verbose && reported < REPORT_LIMIT) {
          ++reported;
          std::printf("tap_bench: cycle %zu (step %s, line %d): tdo = %u, expected %c\n", index, step_of(index).c_str(),
                      cycle.line, got, cycle.tdo);
        }
      }
    }
    return result;
  }

 private:
  const TapFile& file_;
  Vdut* top_;
  std::vector<std::pair<int, unsigned>> holds_;
  int tck_ = -1, tms_ = -1, tdi_ = -1, trst_ = -1, clk_ = -1, tdo_ = -1;
};

}  // namespace

int main(int argc, char** argv) {
  std::string path;
  std::string jobs_path;
  unsigned seed = 1;
  int timeout = 600;
  int fsel = -1;
  long watch = -1;
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fatal("missing value after " + arg);
      return argv[++i];
    };
    if (arg == "--patterns") path = value();
    else if (arg == "--jobs") jobs_path = value();
    else if (arg == "--seed") seed = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--timeout") timeout = std::stoi(value());
    else if (arg == "--fsel") fsel = std::stoi(value());
    else if (arg == "--watch") watch = std::stol(value());
    else if (arg.rfind("+verilator", 0) == 0) continue;
    else fatal("unknown argument " + arg);
  }
  if (path.empty()) fatal("--patterns is required");
  std::signal(SIGALRM, watchdog);
  alarm(static_cast<unsigned>(timeout));

  const TapFile file = read_file(path);
  std::printf("tap_bench: %s: %zu cycles, %ld strobes, %zu held inputs, setup %d clk pulses\n", path.c_str(),
              file.cycles.size(), file.strobes, file.holds.size(), file.setup);
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vdut>(context.get(), "dut");
  Bench bench(file, top.get());

  int status = 0;
  if (jobs_path.empty()) {
    if (fsel >= ATPG_FAULT_COUNT) fatal("--fsel " + std::to_string(fsel) + " beyond the build's faults");
    if (fsel >= 0) std::printf("tap_bench: fault %d active\n", fsel);
    const Result result = bench.run(fsel, true, watch);
    std::printf("tap_bench: seed %u, %zu cycles, %ld strobes compared, %ld mismatches, first mismatch cycle %ld\n", seed,
                file.cycles.size(), result.compared, result.mismatches, result.first);
    if (watch >= 0) std::printf("tap_bench: watch cycle %ld: %s\n", watch, result.watched == 1 ? "mismatch" : result.watched == 0 ? "match" : "not compared");
    if (result.compared == 0) fatal("no strobe compared");
    if (result.compared != file.strobes) fatal("not every strobe was compared");
    status = result.mismatches ? 1 : 0;
  } else {
    std::ifstream jobs(jobs_path);
    if (!jobs) fatal("cannot read " + jobs_path);
    std::string line;
    int count = 0;
    while (std::getline(jobs, line)) {
      std::istringstream words(line);
      std::string key, name;
      int job_fsel = -1;
      long job_watch = -1;
      if (!(words >> key) || key[0] == '#') continue;
      if (key != "job" || !(words >> name >> job_fsel >> job_watch)) fatal("bad job line '" + line + "'");
      if (job_fsel >= ATPG_FAULT_COUNT) fatal("job " + name + " selects fault " + std::to_string(job_fsel) + " beyond the build's faults");
      const Result result = bench.run(job_fsel, false, job_watch);
      if (result.compared != file.strobes) fatal("job " + name + ": not every strobe was compared");
      std::printf("tap_job: %s fsel %d compared %ld mismatches %ld first %ld watch %d\n", name.c_str(), job_fsel,
                  result.compared, result.mismatches, result.first, result.watched);
      std::fflush(stdout);
      ++count;
    }
    if (!count) fatal("no job in " + jobs_path);
    std::printf("tap_bench: %d jobs done\n", count);
  }
  top->final();
  std::printf(status ? "BENCH FAIL\n" : "BENCH PASS\n");
  return status;
}
