// Memory BIST pattern set replay bench (DR-13): Verilator C++ harness, no --timing.
//
// Function: puts a gate-level netlist in the state the stuck-at set leaves, then applies the memory
//   BIST pattern file (format rut-bist 1, doc/atpg_interface.rst "BIST pattern file") and compares
//   every non-X tdo strobe.
//   (1) stuck-at part, as the stuck-at protocol of the rut-patterns 1 file: power-up (every forced
//       input high, then low), the load of one pattern (default the last) in lmax shift cycles with
//       scan_en = 1, test_mode = 1, trst_n = 0, tck = 0, its force, measure and pulse, then its unload
//       in lmax shift cycles with scan_in at the fill (--fill 0, 1, or 'repeat': the same load again);
//       measure and unload compared as the stuck-at bench does;
//   (2) the BIST set: levels and rst_n at time 0, then the clk and tck streams on one time base.
//   --protocol set applies the file; the planted DR-13 protocols leave out the reset phase:
//   'no-reset' holds rst_n high (test_mode and scan_en as the file), 'scan-levels' also keeps
//   test_mode = 1 as the stuck-at set leaves it.
// Timing: zero-delay. The grid is half the clk period; at each instant the edges of both streams are
//   applied and the model evaluated once. The file must put every tck edge on a clk falling edge (no
//   order is defined between a tck edge and a clk rising edge at one instant; the bench refuses it).
//   tdo is sampled after the evaluation of the last instant at or before each strobe time.
// Interfaces: Vdut (the netlist's top, --prefix Vdut), atpg_ports.h (port tables of
//   scripts/atpg/bench_gen.py); tb/atpg/bist_fault_hook.sv takes +bist_stuck_a / +bist_stuck_b.
//   Non-scan state and macro contents start from Verilator's random reset with --seed.
// Output: the stuck-at part's counts, every read decoded (MBIST_STATUS fields), mismatches (first 20),
//   a summary and BENCH PASS / BENCH FAIL; fails on zero compared strobes. Exit 0 on pass.
// Documentation: doc/test.rst "Memory BIST pattern set".

#include <chrono>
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

[[noreturn]] void fatal(const std::string& message) {
  std::printf("bist_bench: error: %s\nBENCH FAIL\n", message.c_str());
  std::fflush(stdout);
  std::exit(1);
}

void watchdog(int) {
  const char text[] = "bist_bench: watchdog: wall-clock limit reached\nBENCH FAIL\n";
  ssize_t ignored = write(1, text, sizeof(text) - 1);
  (void)ignored;
  _exit(1);
}

int find_input(const std::string& name) {
  for (int i = 0; i < ATPG_N_INPUTS; ++i) {
    if (name == ATPG_INPUT_NAMES[i]) return i;
  }
  return -1;
}

int find_output(const std::string& name) {
  for (int i = 0; i < ATPG_N_OUTPUTS; ++i) {
    if (name == ATPG_OUTPUT_NAMES[i]) return i;
  }
  return -1;
}

// ---------------------------------------------------------------------------------------------
// stuck-at pattern file: header and one pattern

struct Chain {
  std::string in_name;
  std::string out_name;
  int length = 0;
  int in_port = -1;
  int out_port = -1;
};

struct StuckAt {
  int lmax = 0;
  std::vector<Chain> chains;
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  std::vector<std::pair<std::string, int>> constraints;
  int number = -1;
  std::string proc;
  std::vector<std::string> load;
  std::vector<std::string> unload;
  std::string force;
  std::string measure;
  int patterns = 0;
};

StuckAt read_stuck_at(const std::string& path, const std::string& which) {
  std::ifstream in(path);
  if (!in) fatal("cannot read " + path);
  StuckAt file;
  std::string line;
  int number = 0;
  bool format_seen = false;
  bool ended = false;
  bool inside = false;
  bool keep = false;
  StuckAt current;
  const int wanted = which == "last" ? -1 : std::atoi(which.c_str());
  auto where = [&]() { return path + ":" + std::to_string(number); };
  while (std::getline(in, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "format") {
      std::string name;
      int version = 0;
      words >> name >> version;
      if (name != "rut-patterns" || version != 1) fatal(where() + ": format is not 'rut-patterns 1'");
      format_seen = true;
    } else if (!format_seen) {
      fatal(where() + ": '" + key + "' before the format line");
    } else if (key == "lmax") {
      words >> file.lmax;
    } else if (key == "chain") {
      int index = 0;
      int invert = 0;
      Chain chain;
      if (!(words >> index >> chain.in_name >> chain.out_name >> chain.length >> invert)) fatal(where() + ": bad chain line");
      if (index != static_cast<int>(file.chains.size())) fatal(where() + ": chains out of order");
      file.chains.push_back(chain);
    } else if (key == "inputs" || key == "outputs") {
      int count = 0;
      words >> count;
      std::vector<std::string>& names = key == "inputs" ? file.inputs : file.outputs;
      std::string name;
      while (words >> name) names.push_back(name);
      if (static_cast<int>(names.size()) != count) fatal(where() + ": " + key + " count does not match the names");
    } else if (key == "constraint") {
      std::string name;
      int value = -1;
      if (!(words >> name >> value)) fatal(where() + ": bad constraint");
      file.constraints.emplace_back(name, value);
    } else if (key == "pattern") {
      if (inside) fatal(where() + ": pattern without 'end'");
      current = StuckAt();
      if (!(words >> current.number >> current.proc)) fatal(where() + ": bad pattern line");
      current.load.resize(file.chains.size());
      current.unload.resize(file.chains.size());
      inside = true;
      ++file.patterns;
      keep = wanted < 0 || current.number == wanted;
    } else if (key == "load" || key == "unload") {
      if (!inside) fatal(where() + ": " + key + " outside a pattern");
      if (!keep) continue;
      int chain = -1;
      std::string text;
      if (!(words >> chain >> text) || chain < 0 || chain >= static_cast<int>(file.chains.size()) ||
          static_cast<int>(text.size()) != file.lmax)
        fatal(where() + ": bad " + key + " line");
      (key == "load" ? current.load : current.unload)[chain] = text;
    } else if (key == "force" || key == "measure") {
      if (!inside) fatal(where() + ": " + key + " outside a pattern");
      if (!keep) continue;
      std::string text;
      words >> text;
      (key == "force" ? current.force : current.measure) = text;
    } else if (key == "end") {
      if (inside) {
        inside = false;
        if (keep) {
          file.number = current.number;
          file.proc = current.proc;
          file.load = current.load;
          file.unload = current.unload;
          file.force = current.force;
          file.measure = current.measure;
        }
      }
    } else {
      fatal(where() + ": unknown line '" + key + "'");
    }
    // the last pattern's 'end' closes the file too (rut-patterns 1)
    ended = key == "end";
  }
  if (!ended || inside) fatal(path + ": no final 'end' (truncated file?)");
  if (file.number < 0) fatal(path + ": pattern " + which + " not in the file");
  if (file.force.size() != file.inputs.size() || file.measure.size() != file.outputs.size())
    fatal(path + ": pattern " + std::to_string(file.number) + " lacks its force or measure line");
  for (size_t c = 0; c < file.chains.size(); ++c) {
    if (file.load[c].empty() || file.unload[c].empty())
      fatal(path + ": pattern " + std::to_string(file.number) + " lacks the load or unload of chain " + std::to_string(c));
  }
  if (file.proc != "capture_clk" && file.proc != "capture_ring" && file.proc != "shift")
    fatal(path + ": unknown procedure " + file.proc);
  return file;
}

// ---------------------------------------------------------------------------------------------
// BIST pattern file, format rut-bist 1

struct TckCycle {
  int trst_n = 1;
  int tms = 0;
  int tdi = 0;
  char tdo = 'X';
};

struct Read {
  std::string name;
  std::string kind;
  std::string ir;
  int first = 0;
  int bits = 0;
  std::string expected;
};

struct Op {
  int first = 0;
  int count = 0;
  std::string name;
};

struct BistSet {
  long clk_period = 0, clk_rise = 0;
  long tck_period = 0, tck_start = 0, tck_rise = 0, tck_strobe = 0;
  std::vector<std::pair<std::string, std::string>> levels;  // port, bits MSB first
  int before_trst_n = 0, before_tms = 1, before_tdi = 0;
  std::vector<std::pair<long, int>> rst_n;  // (count, value) runs from clk cycle 0
  long clk_cycles = 0;
  long tck_cycles = 0;
  long bist_run = 0;
  std::vector<TckCycle> tck;
  std::vector<Op> ops;
  std::vector<Read> reads;
};

BistSet read_bist(const std::string& path) {
  std::ifstream in(path);
  if (!in) fatal("cannot read " + path);
  BistSet set;
  std::string raw;
  int number = 0;
  bool format_seen = false;
  bool ended = false;
  bool clk_seen = false, tck_seen = false, before_seen = false;
  long rst_covered = 0;
  auto where = [&]() { return path + ":" + std::to_string(number); };
  while (std::getline(in, raw)) {
    ++number;
    std::string line = raw.substr(0, raw.find('#'));
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;
    if (ended) fatal(where() + ": text after 'end'");
    bool ok = true;
    if (key == "format") {
      std::string name;
      int version = 0;
      words >> name >> version;
      if (name != "rut-bist" || version != 1) fatal(where() + ": format is not 'rut-bist 1'");
      format_seen = true;
      continue;
    }
    if (!format_seen) fatal(where() + ": '" + key + "' before the format line");
    if (key == "design" || key == "timescale") {
      std::string value;
      words >> value;
      if (key == "timescale" && value != "ps") fatal(where() + ": timescale must be ps");
    } else if (key == "clock") {
      std::string name, word;
      long value = 0;
      words >> name;
      std::map<std::string, long> fields;
      while (words >> word >> value) fields[word] = value;
      if (name == "clk") {
        if (!fields.count("period") || fields["fall"] != 0 || !fields.count("rise")) fatal(where() + ": bad clk clock line");
        set.clk_period = fields["period"];
        set.clk_rise = fields["rise"];
        clk_seen = true;
      } else if (name == "tck") {
        for (const char* need : {"period", "start", "rise", "strobe"}) {
          if (!fields.count(need)) fatal(where() + ": tck clock line lacks " + need);
        }
        if (fields["fall"] != 0) fatal(where() + ": tck must fall at the start of its cycle");
        set.tck_period = fields["period"];
        set.tck_start = fields["start"];
        set.tck_rise = fields["rise"];
        set.tck_strobe = fields["strobe"];
        tck_seen = true;
      } else {
        fatal(where() + ": unknown clock " + name);
      }
    } else if (key == "level") {
      std::string name, bits;
      int width = 0;
      ok = static_cast<bool>(words >> name >> width >> bits) && static_cast<int>(bits.size()) == width &&
           bits.find_first_not_of("01") == std::string::npos;
      set.levels.emplace_back(name, bits);
    } else if (key == "before_tck") {
      std::string a, b, c;
      ok = static_cast<bool>(words >> a >> set.before_trst_n >> b >> set.before_tms >> c >> set.before_tdi) &&
           a == "trst_n" && b == "tms" && c == "tdi";
      before_seen = true;
    } else if (key == "rst_n") {
      long first = 0, count = 0;
      int value = -1;
      ok = static_cast<bool>(words >> first >> count >> value) && first == rst_covered && count > 0 && (value == 0 || value == 1);
      rst_covered += count;
      set.rst_n.emplace_back(count, value);
    } else if (key == "clk_cycles") {
      ok = static_cast<bool>(words >> set.clk_cycles);
    } else if (key == "tck_cycles") {
      ok = static_cast<bool>(words >> set.tck_cycles);
    } else if (key == "bist_run") {
      ok = static_cast<bool>(words >> set.bist_run);
    } else if (key == "op") {
      Op op;
      ok = static_cast<bool>(words >> op.first >> op.count >> op.name);
      set.ops.push_back(op);
    } else if (key == "tck") {
      long first = 0, count = 0;
      TckCycle cycle;
      std::string tdo, extra;
      ok = static_cast<bool>(words >> first >> count >> cycle.trst_n >> cycle.tms >> cycle.tdi >> tdo) &&
           first == static_cast<long>(set.tck.size()) && count > 0 && tdo.size() == 1 &&
           std::string("01X").find(tdo[0]) != std::string::npos && !(words >> extra);
      for (int v : {cycle.trst_n, cycle.tms, cycle.tdi}) ok = ok && (v == 0 || v == 1);
      if (ok) {
        cycle.tdo = tdo[0];
        set.tck.insert(set.tck.end(), count, cycle);
      }
    } else if (key == "read") {
      Read read;
      ok = static_cast<bool>(words >> read.name >> read.kind >> read.ir >> read.first >> read.bits >> read.expected) &&
           static_cast<int>(read.expected.size()) == read.bits;
      set.reads.push_back(read);
    } else if (key == "end") {
      ended = true;
      continue;
    } else {
      fatal(where() + ": unknown line '" + key + "'");
    }
    if (!ok) fatal(where() + ": cannot parse '" + line + "'");
  }
  if (!ended) fatal(path + ": no final 'end' (truncated file?)");
  if (!clk_seen || !tck_seen || !before_seen) fatal(path + ": clock lines for clk and tck and a before_tck line needed");
  if (rst_covered != set.clk_cycles) fatal(path + ": the rst_n runs do not cover clk_cycles");
  if (set.tck_cycles != static_cast<long>(set.tck.size())) fatal(path + ": tck_cycles differs from the tck lines");
  const long half = set.clk_period / 2;
  if (set.clk_period <= 0 || set.clk_period % 2 || set.clk_rise != half) fatal(path + ": clk must rise at half its period");
  // every tck edge on a clk falling edge: the order of a tck edge and a clk rising edge is not defined
  if (set.tck_start % set.clk_period || set.tck_period % set.clk_period || set.tck_rise % set.clk_period)
    fatal(path + ": a tck edge falls off the clk falling edges");
  if (!(0 < set.tck_strobe && set.tck_strobe < set.tck_rise && set.tck_rise < set.tck_period))
    fatal(path + ": the tdo strobe must fall between the tck falling and rising edges");
  if (set.tck_start + set.tck_cycles * set.tck_period > set.clk_cycles * set.clk_period)
    fatal(path + ": the clk stream ends before the tck stream");
  for (const Read& read : set.reads) {
    if (read.first < 0 || read.first + read.bits > static_cast<int>(set.tck.size())) fatal(path + ": read " + read.name + " outside the tck stream");
    for (int i = 0; i < read.bits; ++i) {
      if (set.tck[read.first + i].tdo != read.expected[i])
        fatal(path + ": read " + read.name + " differs from the tdo column at tck cycle " + std::to_string(read.first + i));
    }
  }
  return set;
}

// ---------------------------------------------------------------------------------------------

struct Counts {
  long compared = 0;
  long mismatches = 0;
};

class Bench {
 public:
  Bench(const StuckAt& sa, Vdut* top, VerilatedContext* context) : sa_(sa), top_(top), context_(context) {
    chains_ = sa.chains;
    for (Chain& chain : chains_) {
      chain.in_port = find_input(chain.in_name);
      chain.out_port = find_output(chain.out_name);
      if (chain.in_port < 0 || chain.out_port < 0) fatal("a chain names a port the netlist lacks");
    }
    for (size_t i = 0; i < sa.inputs.size(); ++i) {
      const int port = find_input(sa.inputs[i]);
      if (port < 0) fatal("forced input " + sa.inputs[i] + " is not an input of " ATPG_TOP_NAME);
      if (sa.inputs[i] == "scan_en") continue;
      force_ports_.push_back(port);
      force_columns_.push_back(static_cast<int>(i));
    }
    for (const auto& [name, value] : sa.constraints) {
      const int port = find_input(name);
      if (port < 0) fatal("constrained input " + name + " is not an input of " ATPG_TOP_NAME);
      constraint_ports_.emplace_back(port, value);
    }
    for (const std::string& name : sa.outputs) {
      const int port = find_output(name);
      if (port < 0) fatal("measured output " + name + " is not an output of " ATPG_TOP_NAME);
      measure_ports_.push_back(port);
    }
    clk_ = need_input("clk");
    ring_clk_ = need_input("ring_clk");
    scan_en_ = need_input("scan_en");
    rst_n_ = need_input("rst_n");
    tck_ = need_input("tck");
    trst_n_ = need_input("trst_n");
    tms_ = need_input("tms");
    tdi_ = need_input("tdi");
    test_mode_ = need_input("test_mode");
    tdo_ = find_output("tdo");
    if (tdo_ < 0) fatal("the netlist has no tdo output");
  }

  static int need_input(const char* name) {
    const int port = find_input(name);
    if (port < 0) fatal(std::string("the netlist has no input ") + name);
    return port;
  }

  void set(int port, unsigned value) { atpg_set_input(top_, port, value); }
  void eval() {
    top_->eval();
    ++evals_;
    if (context_->gotFinish()) fatal("the model called $finish");
  }

  // ------------------------------------------------------------- stuck-at part
  void initialise() {
    atpg_set_fsel(top_, -1);
    set(clk_, 0);
    set(ring_clk_, 0);
    set(scan_en_, 1);
    for (int port : force_ports_) set(port, 1);
    for (const auto& [port, value] : constraint_ports_) {
      const std::string name = ATPG_INPUT_NAMES[port];
      set(port, name == "tck" ? 0 : (name == "test_mode" ? value : 1));
    }
    eval();
    for (int port : force_ports_) set(port, 0);
    for (const auto& [port, value] : constraint_ports_) set(port, value);
    eval();
  }

  void report(const std::string& text) {
    if (reported_ < REPORT_LIMIT) {
      ++reported_;
      std::printf("bist_bench: %s\n", text.c_str());
    }
  }

  // one shift cycle: falling edge with the scan inputs, strobe, rising edge
  void shift_cycle(int j, const std::string* fill, bool unload, Counts* counts) {
    set(clk_, 0);
    set(ring_clk_, 0);
    for (size_t c = 0; c < chains_.size(); ++c) {
      unsigned bit = 0;
      if (fill == nullptr) bit = static_cast<unsigned>(sa_.load[c][j] - '0');
      else if (*fill == "1") bit = 1;
      else if (*fill == "repeat") bit = static_cast<unsigned>(sa_.load[c][j] - '0');
      set(chains_[c].in_port, bit);
    }
    eval();
    if (unload) {
      for (size_t c = 0; c < chains_.size(); ++c) {
        const char expected = sa_.unload[c][j];
        if (expected == 'X') continue;
        ++counts->compared;
        const unsigned got = atpg_get_output(top_, chains_[c].out_port);
        if (got != static_cast<unsigned>(expected - '0')) {
          ++counts->mismatches;
          report("stuck-at pattern " + std::to_string(sa_.number) + " unload chain " + std::to_string(c) + " strobe " +
                 std::to_string(j + 1) + ": " + chains_[c].out_name + " = " + std::to_string(got) + ", expected " + expected);
        }
      }
    }
    set(clk_, 1);
    set(ring_clk_, 1);
    eval();
  }

  Counts stuck_at(const std::string& fill) {
    Counts measure, unload;
    initialise();
    set(scan_en_, 1);
    for (int j = 0; j < sa_.lmax; ++j) shift_cycle(j, nullptr, false, nullptr);
    set(clk_, 0);
    set(ring_clk_, 0);
    eval();
    const bool shift_proc = sa_.proc == "shift";
    set(scan_en_, shift_proc ? 1 : 0);
    for (size_t i = 0; i < force_ports_.size(); ++i) set(force_ports_[i], static_cast<unsigned>(sa_.force[force_columns_[i]] - '0'));
    eval();
    for (size_t o = 0; o < measure_ports_.size(); ++o) {
      const char expected = sa_.measure[o];
      if (expected == 'X') continue;
      ++measure.compared;
      const unsigned got = atpg_get_output(top_, measure_ports_[o]);
      if (got != static_cast<unsigned>(expected - '0')) {
        ++measure.mismatches;
        report("stuck-at pattern " + std::to_string(sa_.number) + " measure " + sa_.outputs[o] + " = " + std::to_string(got) +
               ", expected " + expected);
      }
    }
    if (sa_.proc == "capture_clk" || shift_proc) set(clk_, 1);
    if (sa_.proc == "capture_ring" || shift_proc) set(ring_clk_, 1);
    eval();
    set(clk_, 0);
    set(ring_clk_, 0);
    eval();
    set(scan_en_, 1);
    for (int j = 0; j < sa_.lmax; ++j) shift_cycle(j, &fill, true, &unload);
    set(clk_, 0);
    set(ring_clk_, 0);
    eval();
    std::printf("bist_bench: stuck-at pattern %d %s: measure %ld compared %ld mismatches, unload %ld compared %ld mismatches, "
                "fill %s\n", sa_.number, sa_.proc.c_str(), measure.compared, measure.mismatches, unload.compared,
                unload.mismatches, fill.c_str());
    Counts total;
    total.compared = measure.compared + unload.compared;
    total.mismatches = measure.mismatches + unload.mismatches;
    return total;
  }

  // ------------------------------------------------------------- BIST set
  struct Result {
    Counts tdo;
    long skipped = 0;
    std::vector<char> got;
  };

  std::string op_at(const BistSet& set_file, int cycle) const {
    for (const Op& op : set_file.ops) {
      if (op.first <= cycle && cycle < op.first + op.count) return op.name;
    }
    return "-";
  }

  Result bist(const BistSet& file, const std::string& protocol) {
    Result result;
    result.got.assign(file.tck.size(), '?');
    // levels at time 0; the planted protocols override rst_n and test_mode
    std::vector<int> role(ATPG_N_INPUTS, 0);
    for (int port : {clk_, rst_n_, tck_, trst_n_, tms_, tdi_}) role[port] = 2;
    for (const auto& [name, bits] : file.levels) {
      const int width = static_cast<int>(bits.size());
      for (int i = 0; i < width; ++i) {
        const std::string bit_name = width == 1 && find_input(name) >= 0 ? name : name + "[" + std::to_string(i) + "]";
        const int port = find_input(bit_name);
        if (port < 0) fatal("level " + name + ": " + bit_name + " is not an input of " ATPG_TOP_NAME);
        if (role[port]) fatal("input " + bit_name + " has a level and " + (role[port] == 2 ? "a stream" : "another level"));
        role[port] = 1;
        unsigned value = static_cast<unsigned>(bits[width - 1 - i] - '0');
        if (port == test_mode_ && protocol == "scan-levels") value = 1;
        set(port, value);
      }
    }
    for (int port = 0; port < ATPG_N_INPUTS; ++port) {
      if (std::string(ATPG_INPUT_NAMES[port]) == "atpg_fsel") continue;
      if (!role[port]) fatal(std::string("input ") + ATPG_INPUT_NAMES[port] + " is given no level by the BIST file");
    }
    const bool reset_phase = protocol == "set";
    auto rst_value = [&](long cycle) {
      if (!reset_phase) return 1;
      long covered = 0;
      for (const auto& [count, value] : file.rst_n) {
        covered += count;
        if (cycle < covered) return value;
      }
      return 1;
    };
    set(clk_, 0);
    set(tck_, 0);
    set(trst_n_, static_cast<unsigned>(file.before_trst_n));
    set(tms_, static_cast<unsigned>(file.before_tms));
    set(tdi_, static_cast<unsigned>(file.before_tdi));
    set(rst_n_, static_cast<unsigned>(rst_value(0)));
    eval();
    const long half = file.clk_period / 2;
    const long steps = file.clk_cycles * 2;
    long next_strobe_cycle = 0;
    for (long h = 0; h < steps; ++h) {
      const long t = h * half;
      if (h % 2 == 0) {
        set(clk_, 0);
        set(rst_n_, static_cast<unsigned>(rst_value(h / 2)));
      } else {
        set(clk_, 1);
      }
      if (t >= file.tck_start) {
        const long offset = (t - file.tck_start) % file.tck_period;
        const long k = (t - file.tck_start) / file.tck_period;
        if (k < static_cast<long>(file.tck.size())) {
          if (offset == 0) {
            set(tck_, 0);
            set(trst_n_, static_cast<unsigned>(file.tck[k].trst_n));
            set(tms_, static_cast<unsigned>(file.tck[k].tms));
            set(tdi_, static_cast<unsigned>(file.tck[k].tdi));
          } else if (offset == file.tck_rise) {
            set(tck_, 1);
          }
        }
      }
      eval();
      // strobe of tck cycle k when its strobe time lies in [t, t + half)
      while (next_strobe_cycle < static_cast<long>(file.tck.size())) {
        const long strobe_t = file.tck_start + next_strobe_cycle * file.tck_period + file.tck_strobe;
        if (strobe_t >= t + half) break;
        if (strobe_t < t) fatal("a strobe time was passed over");
        const TckCycle& cycle = file.tck[next_strobe_cycle];
        const unsigned got = atpg_get_output(top_, tdo_);
        result.got[next_strobe_cycle] = static_cast<char>('0' + got);
        if (cycle.tdo == 'X') {
          ++result.skipped;
        } else {
          ++result.tdo.compared;
          if (got != static_cast<unsigned>(cycle.tdo - '0')) {
            ++result.tdo.mismatches;
            std::string in_read;
            for (const Read& read : file.reads) {
              if (read.first <= next_strobe_cycle && next_strobe_cycle < read.first + read.bits)
                in_read = ", read " + read.name + " bit " + std::to_string(next_strobe_cycle - read.first);
            }
            report("tck cycle " + std::to_string(next_strobe_cycle) + " (op " + op_at(file, static_cast<int>(next_strobe_cycle)) +
                   in_read + "): tdo = " + std::to_string(got) + ", expected " + cycle.tdo);
          }
        }
        ++next_strobe_cycle;
      }
    }
    if (next_strobe_cycle != static_cast<long>(file.tck.size())) fatal("not every tck cycle was strobed");
    return result;
  }

  long evals() const { return evals_; }

 private:
  const StuckAt& sa_;
  Vdut* top_;
  VerilatedContext* context_;
  std::vector<Chain> chains_;
  std::vector<int> force_ports_;
  std::vector<int> force_columns_;
  std::vector<int> measure_ports_;
  std::vector<std::pair<int, int>> constraint_ports_;
  int clk_ = -1, ring_clk_ = -1, scan_en_ = -1, rst_n_ = -1, tck_ = -1, trst_n_ = -1, tms_ = -1, tdi_ = -1, test_mode_ = -1;
  int tdo_ = -1;
  long evals_ = 0;
  int reported_ = 0;
};

unsigned long field(const std::vector<char>& got, int first, int low, int width) {
  unsigned long value = 0;
  for (int i = 0; i < width; ++i) value |= static_cast<unsigned long>(got[first + low + i] == '1') << i;
  return value;
}

// every read as received; MBIST_STATUS by field (doc/interface.rst)
void print_reads(const BistSet& file, const std::vector<char>& got) {
  for (const Read& read : file.reads) {
    std::string bits(got.begin() + read.first, got.begin() + read.first + read.bits);
    if (read.kind == "dr" && read.ir == "0011" && read.bits == 272) {
      std::printf("bist_bench: read %s: done %lu running %lu aborted %lu pass %lu cycles %lu;", read.name.c_str(),
                  field(got, read.first, 0, 1), field(got, read.first, 1, 1), field(got, read.first, 2, 1),
                  field(got, read.first, 3, 1), field(got, read.first, 4, 16));
      for (int m = 0; m < 9; ++m) {
        const int base = 20 + 28 * m;
        std::printf(" m%d %lu %lu %04lx", m, field(got, read.first, base, 1), field(got, read.first, base + 1, 11),
                    field(got, read.first, base + 12, 16));
      }
      std::printf("\n");
    } else {
      unsigned long value = 0;
      for (int i = 0; i < read.bits && i < 64; ++i) value |= static_cast<unsigned long>(bits[i] == '1') << i;
      std::printf("bist_bench: read %s: %s %s 0x%lx (%d bits)\n", read.name.c_str(), read.kind.c_str(), read.ir.c_str(), value,
                  read.bits);
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string patterns_path;
  std::string which = "last";
  std::string bist_path;
  std::string fill = "0";
  std::string protocol = "set";
  unsigned seed = 1;
  int timeout = 1800;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fatal("missing value after " + arg);
      return argv[++i];
    };
    if (arg == "--patterns") patterns_path = value();
    else if (arg == "--pattern") which = value();
    else if (arg == "--bist") bist_path = value();
    else if (arg == "--fill") fill = value();
    else if (arg == "--protocol") protocol = value();
    else if (arg == "--seed") seed = static_cast<unsigned>(std::stoul(value()));
    else if (arg == "--timeout") timeout = std::stoi(value());
    else if (arg.rfind("+", 0) == 0) continue;
    else fatal("unknown argument " + arg);
  }
  if (patterns_path.empty() || bist_path.empty()) fatal("--patterns and --bist are required");
  if (fill != "0" && fill != "1" && fill != "repeat") fatal("--fill must be 0, 1 or repeat");
  if (protocol != "set" && protocol != "no-reset" && protocol != "scan-levels") fatal("--protocol must be set, no-reset or scan-levels");
  std::signal(SIGALRM, watchdog);
  alarm(static_cast<unsigned>(timeout));

  const auto started = std::chrono::steady_clock::now();
  StuckAt sa = read_stuck_at(patterns_path, which);
  BistSet file = read_bist(bist_path);
  std::printf("bist_bench: %s: pattern %d of %d, %zu chains, lmax %d; %s: %zu tck cycles, %ld clk cycles, run %ld clk "
              "cycles, %zu reads; protocol %s, seed %u\n",
              patterns_path.c_str(), sa.number, sa.patterns, sa.chains.size(), sa.lmax, bist_path.c_str(), file.tck.size(),
              file.clk_cycles, file.bist_run, file.reads.size(), protocol.c_str(), seed);

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vdut>(context.get(), "dut");
  Bench bench(sa, top.get(), context.get());

  Counts scan = bench.stuck_at(fill);
  Bench::Result result = bench.bist(file, protocol);
  print_reads(file, result.got);
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  std::printf("bist_bench: seed %u, fill %s, protocol %s: stuck-at part %ld compared %ld mismatches; BIST set %ld tdo strobes "
              "compared, %ld mismatches, %ld X not compared; %ld evals, %.1f s\n",
              seed, fill.c_str(), protocol.c_str(), scan.compared, scan.mismatches, result.tdo.compared, result.tdo.mismatches,
              result.skipped, bench.evals(), seconds);
  int status = 0;
  if (scan.compared == 0) fatal("the stuck-at part compared no bit");
  if (scan.mismatches) {
    std::printf("bist_bench: the stuck-at part mismatched: the netlist did not reach the stuck-at set's state\n");
    status = 1;
  }
  if (result.tdo.compared == 0) fatal("no tdo strobe compared");
  if (result.tdo.mismatches) status = 1;
  top->final();
  std::printf(status ? "BENCH FAIL\n" : "BENCH PASS\n");
  return status;
}
