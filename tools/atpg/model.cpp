// rut_atpg: model reader, levelizer and per-mode static analysis.
//
// Function : reads the rutmodel 1 text file (doc/atpg_interface.rst, "Model file") record by record; checks
//            every record (unknown record or kind, wrong arity, unparsed number, dangling or
//            repeated id, ids not dense, missing end, PROC value missing in a procedure, a state
//            line on a non-STATE node or a STATE node without exactly one state line) and fails
//            with the line number; the state lines give the STATE order of the pattern vector;
//            levelizes by Kahn's algorithm and on a combinational loop prints the loop's nodes;
//            builds per-mode baseline values, SCOAP controllability (INF = impossible) and
//            distance to observe points.
// Inputs   : model path.
// Outputs  : Model, ModeData.
// Algorithms: CSR fanin/fanout; topological order; 4-valued baseline (free inputs U, X sources
//            XF); SCOAP CC0/CC1 saturating at INF; reverse-topological breadth distance to the
//            active observe points of the mode.
// Limits   : a line is at most what std::getline holds; ids are decimal int.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <unordered_map>

#include "atpg.hpp"

namespace rut {

[[noreturn]] static void fail_line(const std::string& path, long line, const std::string& msg) {
  fprintf(stderr, "rut_atpg: %s:%ld: %s\n", path.c_str(), line, msg.c_str());
  exit(1);
}

static bool parse_int(const std::string& s, long& v) {
  if (s.empty()) return false;
  char* e = nullptr;
  v = strtol(s.c_str(), &e, 10);
  return *e == 0;
}

static const std::unordered_map<std::string, Kind> kKinds = {
    {"PI", K_PI},     {"STATE", K_STATE}, {"CONST0", K_CONST0}, {"CONST1", K_CONST1},
    {"PROC", K_PROC}, {"X", K_X},         {"BUF", K_BUF},       {"NOT", K_NOT},
    {"AND", K_AND},   {"OR", K_OR},       {"NAND", K_NAND},     {"NOR", K_NOR},
    {"XOR", K_XOR},   {"XNOR", K_XNOR}};

void load_model(const std::string& path, Model& m) {
  std::ifstream in(path);
  if (!in) {
    fprintf(stderr, "rut_atpg: cannot read model %s\n", path.c_str());
    exit(1);
  }
  struct PNode { long line; int kind; bool defined; std::vector<long> ins; };
  std::vector<PNode> pn;
  std::vector<long> node_line;
  struct PSite { long line; long node; Site s; bool defined; };
  std::vector<PSite> ps;
  struct PObs { long line; long node; uint8_t kind; std::string name; };
  std::vector<PObs> pobs;
  struct PState { long line; long node; std::string name; };
  std::vector<PState> pstate;
  struct PEq { long line; std::vector<std::pair<long, int>> mem; };
  std::vector<PEq> peq;
  struct PProc { long line; std::string name; std::vector<std::pair<std::string, int>> v; };
  std::vector<PProc> pproc;

  std::string raw;
  long ln = 0;
  bool seen_header = false, seen_end = false;
  while (std::getline(in, raw)) {
    ++ln;
    std::string body = raw, label;
    size_t h = body.find('#');
    if (h != std::string::npos) body.resize(h);
    size_t sc = body.find(';');
    if (sc != std::string::npos) {
      label = body.substr(sc + 1);
      body.resize(sc);
    }
    std::istringstream ss(body);
    std::vector<std::string> t;
    std::string w;
    while (ss >> w) t.push_back(w);
    if (t.empty()) {
      if (!label.empty() && label.find_first_not_of(" \t\r") != std::string::npos)
        fail_line(path, ln, "label without a record");
      continue;
    }
    if (seen_end) fail_line(path, ln, "record after end");
    const std::string& r = t[0];
    if (!seen_header) {
      if (r != "rutmodel" || t.size() != 2 || t[1] != "1")
        fail_line(path, ln, "first record must be 'rutmodel 1'");
      seen_header = true;
      continue;
    }
    if (r == "design") {
      if (t.size() != 2) fail_line(path, ln, "design takes one name");
      m.design = t[1];
    } else if (r == "node") {
      if (t.size() < 3) fail_line(path, ln, "node needs an id and a kind");
      long id;
      if (!parse_int(t[1], id) || id < 0 || id > 2000000000L) fail_line(path, ln, "bad node id '" + t[1] + "'");
      auto k = kKinds.find(t[2]);
      if (k == kKinds.end()) fail_line(path, ln, "unknown node kind '" + t[2] + "'");
      if ((size_t)id >= pn.size()) pn.resize(id + 1, PNode{0, -1, false, {}});
      if (pn[id].defined) fail_line(path, ln, "node " + t[1] + " defined twice (first at line " + std::to_string(pn[id].line) + ")");
      PNode& p = pn[id];
      p.line = ln; p.kind = k->second; p.defined = true;
      if ((size_t)id >= m.arg.size()) { m.arg.resize(id + 1); m.constraint.resize(id + 1, 0); }
      Kind kd = k->second;
      if (is_gate(kd)) {
        for (size_t i = 3; i < t.size(); ++i) {
          long v;
          if (!parse_int(t[i], v) || v < 0) fail_line(path, ln, "bad input id '" + t[i] + "'");
          p.ins.push_back(v);
        }
        size_t ni = p.ins.size();
        if ((kd == K_BUF || kd == K_NOT) && ni != 1) fail_line(path, ln, t[2] + " takes one input");
        if (kd >= K_AND && ni < 2) fail_line(path, ln, t[2] + " takes two or more inputs");
      } else {
        if (t.size() < 4) fail_line(path, ln, t[2] + " needs a name or reason");
        if (kd == K_CONST0 || kd == K_CONST1) {
          if (t[3] == "tie") m.constraint[id] = 0;
          else if (t[3] == "constraint") m.constraint[id] = 1;
          else fail_line(path, ln, "CONST must say tie or constraint, not '" + t[3] + "'");
        }
        if ((kd == K_PI || kd == K_STATE || kd == K_PROC) && t.size() != 4)
          fail_line(path, ln, t[2] + " takes exactly one name");
        std::string a = t[3];
        for (size_t i = 4; i < t.size(); ++i) a += " " + t[i];
        m.arg[id] = a;
      }
    } else if (r == "site") {
      if (t.size() != 7 && t.size() != 8) fail_line(path, ln, "site: <sid> <node> <unit> <inst> <pin> <in|out> [clock]");
      long sid, nd;
      if (!parse_int(t[1], sid) || sid < 0) fail_line(path, ln, "bad site id '" + t[1] + "'");
      if (!parse_int(t[2], nd) || nd < 0) fail_line(path, ln, "bad site node '" + t[2] + "'");
      if (t[6] != "in" && t[6] != "out") fail_line(path, ln, "site direction must be in or out");
      if (t.size() == 8 && t[7] != "clock") fail_line(path, ln, "unknown site flag '" + t[7] + "'");
      if ((size_t)sid >= ps.size()) ps.resize(sid + 1, PSite{0, 0, Site{}, false});
      if (ps[sid].defined) fail_line(path, ln, "site " + t[1] + " defined twice");
      ps[sid] = PSite{ln, nd, Site{(int)nd, t[3], t[4], t[5], t[6] == "out", t.size() == 8}, true};
    } else if (r == "equiv") {
      if (t.size() < 3) fail_line(path, ln, "equiv needs two or more members");
      PEq e{ln, {}};
      for (size_t i = 1; i < t.size(); ++i) {
        size_t c = t[i].find(':');
        long s, v;
        if (c == std::string::npos || !parse_int(t[i].substr(0, c), s) || !parse_int(t[i].substr(c + 1), v) ||
            s < 0 || (v != 0 && v != 1))
          fail_line(path, ln, "bad equiv member '" + t[i] + "'");
        e.mem.push_back({s, (int)v});
      }
      peq.push_back(e);
    } else if (r == "proc") {
      if (t.size() < 2) fail_line(path, ln, "proc needs a name");
      PProc p{ln, t[1], {}};
      for (size_t i = 2; i < t.size(); ++i) {
        size_t c = t[i].find('=');
        long v;
        if (c == std::string::npos || !parse_int(t[i].substr(c + 1), v) || (v != 0 && v != 1))
          fail_line(path, ln, "bad proc value '" + t[i] + "'");
        p.v.push_back({t[i].substr(0, c), (int)v});
      }
      pproc.push_back(p);
    } else if (r == "obs") {
      if (t.size() != 4) fail_line(path, ln, "obs: <node> <po|ppo|relaxed> <name>");
      long nd;
      if (!parse_int(t[1], nd) || nd < 0) fail_line(path, ln, "bad obs node '" + t[1] + "'");
      uint8_t k;
      if (t[2] == "po") k = O_PO;
      else if (t[2] == "ppo") k = O_PPO;
      else if (t[2] == "relaxed") k = O_RELAXED;
      else fail_line(path, ln, "unknown obs kind '" + t[2] + "'");
      pobs.push_back({ln, nd, k, t[3]});
    } else if (r == "state") {
      if (t.size() != 3) fail_line(path, ln, "state: <node> <name>");
      long nd;
      if (!parse_int(t[1], nd) || nd < 0) fail_line(path, ln, "bad state node '" + t[1] + "'");
      pstate.push_back({ln, nd, t[2]});
    } else if (r == "end") {
      if (t.size() != 1) fail_line(path, ln, "end takes nothing");
      seen_end = true;
    } else {
      fail_line(path, ln, "unknown record '" + r + "'");
    }
  }
  if (!seen_header) fail_line(path, ln, "empty model");
  if (!seen_end) fail_line(path, ln, "missing end record (truncated model)");
  if (pn.empty()) fail_line(path, ln, "no nodes");
  // nodes dense
  m.n = (int)pn.size();
  m.arg.resize(m.n);
  m.constraint.resize(m.n, 0);
  m.kind.assign(m.n, 0);
  for (int i = 0; i < m.n; ++i) {
    if (!pn[i].defined) fail_line(path, ln, "node ids not dense: node " + std::to_string(i) + " missing");
    m.kind[i] = (uint8_t)pn[i].kind;
  }
  m.fi_off.assign(m.n + 1, 0);
  for (int i = 0; i < m.n; ++i) {
    for (long v : pn[i].ins)
      if (v >= m.n) fail_line(path, pn[i].line, "dangling input id " + std::to_string(v));
    m.fi_off[i + 1] = m.fi_off[i] + (int)pn[i].ins.size();
  }
  m.fi.resize(m.fi_off[m.n]);
  for (int i = 0; i < m.n; ++i)
    for (size_t j = 0; j < pn[i].ins.size(); ++j) m.fi[m.fi_off[i] + j] = (int)pn[i].ins[j];
  // fanout
  std::vector<int> cnt(m.n + 1, 0);
  for (int v : m.fi) cnt[v + 1]++;
  m.fo_off.assign(m.n + 1, 0);
  for (int i = 0; i < m.n; ++i) m.fo_off[i + 1] = m.fo_off[i] + cnt[i + 1];
  m.fo.resize(m.fo_off[m.n]);
  std::vector<int> pos(m.fo_off.begin(), m.fo_off.end() - 1);
  for (int i = 0; i < m.n; ++i)
    for (int j = m.fi_off[i]; j < m.fi_off[i + 1]; ++j) m.fo[pos[m.fi[j]]++] = i;
  // levelize
  std::vector<int> indeg(m.n);
  m.level.assign(m.n, 0);
  m.topo.clear();
  m.topo.reserve(m.n);
  for (int i = 0; i < m.n; ++i) {
    indeg[i] = m.fi_off[i + 1] - m.fi_off[i];
    if (indeg[i] == 0) m.topo.push_back(i);
  }
  for (size_t h2 = 0; h2 < m.topo.size(); ++h2) {
    int x = m.topo[h2];
    for (int j = m.fo_off[x]; j < m.fo_off[x + 1]; ++j) {
      int y = m.fo[j];
      m.level[y] = std::max(m.level[y], m.level[x] + 1);
      if (--indeg[y] == 0) m.topo.push_back(y);
    }
  }
  if ((int)m.topo.size() != m.n) {
    // find one loop: walk fanins among unfinished nodes until a node repeats
    int start = -1;
    for (int i = 0; i < m.n; ++i) if (indeg[i] > 0) { start = i; break; }
    std::vector<int> seenpos(m.n, -1), loop;
    int x = start;
    while (seenpos[x] < 0) {
      seenpos[x] = (int)loop.size();
      loop.push_back(x);
      int nx = -1;
      for (int j = m.fi_off[x]; j < m.fi_off[x + 1]; ++j)
        if (indeg[m.fi[j]] > 0) { nx = m.fi[j]; break; }
      x = nx;
    }
    std::string s;
    for (size_t i = seenpos[x]; i < loop.size(); ++i)
      s += " " + std::to_string(loop[i]) + "(line " + std::to_string(pn[loop[i]].line) + ")";
    fprintf(stderr, "rut_atpg: %s: combinational loop through %zu nodes:%s\n", path.c_str(),
            loop.size() - seenpos[x], s.c_str());
    exit(1);
  }
  m.max_level = 0;
  for (int i = 0; i < m.n; ++i) m.max_level = std::max(m.max_level, m.level[i]);
  // source lists
  m.proc_index.assign(m.n, -1);
  m.pat_index.assign(m.n, -1);
  std::unordered_map<std::string, int> proc_by_name;
  for (int i = 0; i < m.n; ++i) {
    switch (m.kind[i]) {
      case K_PI: m.pi_nodes.push_back(i); break;
      case K_STATE: m.state_nodes.push_back(i); break;
      case K_PROC:
        if (proc_by_name.count(m.arg[i])) fail_line(path, pn[i].line, "PROC name '" + m.arg[i] + "' used twice");
        proc_by_name[m.arg[i]] = (int)m.proc_nodes.size();
        m.proc_index[i] = (int)m.proc_nodes.size();
        m.proc_nodes.push_back(i);
        break;
      case K_X: m.x_nodes.push_back(i); break;
      default: break;
    }
  }
  // state lines
  if (pstate.size() != m.state_nodes.size())
    fail_line(path, ln, "state lines (" + std::to_string(pstate.size()) + ") differ from STATE nodes (" +
                            std::to_string(m.state_nodes.size()) + ")");
  // STATE order = state line order (each STATE node exactly once); the pattern vector and the
  // nstate line of patterns.raw follow it
  {
    std::vector<uint8_t> seen(m.n, 0);
    m.state_nodes.clear();
    for (size_t i = 0; i < pstate.size(); ++i) {
      long x = pstate[i].node;
      if (x >= m.n || m.kind[x] != K_STATE) fail_line(path, pstate[i].line, "state line names a node that is not STATE");
      if (seen[x]) fail_line(path, pstate[i].line, "STATE node " + std::to_string(x) + " in two state lines");
      seen[x] = 1;
      m.state_nodes.push_back((int)x);
      m.state_names.push_back(pstate[i].name);
    }
  }
  for (size_t i = 0; i < m.pi_nodes.size(); ++i) m.pat_index[m.pi_nodes[i]] = (int)i;
  for (size_t i = 0; i < m.state_nodes.size(); ++i)
    m.pat_index[m.state_nodes[i]] = (int)(m.pi_nodes.size() + i);
  // sites
  if (ps.empty()) fail_line(path, ln, "no sites");
  for (size_t i = 0; i < ps.size(); ++i) {
    if (!ps[i].defined) fail_line(path, ln, "site ids not dense: site " + std::to_string(i) + " missing");
    if (ps[i].node >= m.n) fail_line(path, ps[i].line, "site on dangling node " + std::to_string(ps[i].node));
    m.sites.push_back(ps[i].s);
  }
  // equivalence classes: representative = first member
  size_t nf = 2 * m.sites.size();
  m.rep.assign(nf, -1);
  for (auto& e : peq) {
    int r0 = -1;
    for (auto& mm : e.mem) {
      if ((size_t)mm.first >= m.sites.size()) fail_line(path, e.line, "equiv names unknown site " + std::to_string(mm.first));
      int fidx = 2 * (int)mm.first + mm.second;
      if (m.rep[fidx] >= 0) fail_line(path, e.line, "fault " + std::to_string(mm.first) + ":" + std::to_string(mm.second) + " in two equiv classes");
      if (r0 < 0) r0 = fidx;
      m.rep[fidx] = r0;
    }
  }
  m.n_equiv_lines = (int)peq.size();
  for (size_t f = 0; f < nf; ++f) if (m.rep[f] < 0) m.rep[f] = (int)f;
  // procedures
  for (auto& p : pproc) {
    Proc pr;
    pr.name = p.name;
    for (auto& q : m.procs) if (q.name == p.name) fail_line(path, p.line, "proc '" + p.name + "' defined twice");
    pr.val.assign(m.proc_nodes.size(), 2);
    for (auto& kv : p.v) {
      auto it = proc_by_name.find(kv.first);
      if (it == proc_by_name.end()) fail_line(path, p.line, "proc names unknown PROC node '" + kv.first + "'");
      if (pr.val[it->second] != 2) fail_line(path, p.line, "PROC node '" + kv.first + "' given twice");
      pr.val[it->second] = (uint8_t)kv.second;
    }
    for (size_t i = 0; i < pr.val.size(); ++i)
      if (pr.val[i] == 2) fail_line(path, p.line, "proc '" + p.name + "' gives no value for PROC '" + m.arg[m.proc_nodes[i]] + "'");
    m.procs.push_back(pr);
  }
  if (m.procs.empty()) fail_line(path, ln, "no proc records");
  // observe points
  m.obs_flags.assign(m.n, 0);
  std::vector<int> oc(m.n + 1, 0);
  for (auto& o : pobs) {
    if (o.node >= m.n) fail_line(path, o.line, "obs on dangling node " + std::to_string(o.node));
    m.obs.push_back(Obs{(int)o.node, o.kind, o.name});
    m.obs_flags[o.node] |= (o.kind == O_RELAXED) ? 2 : 1;
    oc[o.node + 1]++;
  }
  if (m.obs.empty()) fail_line(path, ln, "no obs records");
  m.obs_off.assign(m.n + 1, 0);
  for (int i = 0; i < m.n; ++i) m.obs_off[i + 1] = m.obs_off[i] + oc[i + 1];
  m.obs_list.resize(m.obs.size());
  std::vector<int> op(m.obs_off.begin(), m.obs_off.end() - 1);
  for (size_t i = 0; i < m.obs.size(); ++i) m.obs_list[op[m.obs[i].node]++] = (int)i;
}

static inline uint32_t sat(uint64_t v) { return v >= INF ? INF : (uint32_t)v; }

static uint8_t eval4(uint8_t k, const int* in, int nin, const std::vector<uint8_t>& v) {
  switch (k) {
    case K_BUF: return v[in[0]];
    case K_NOT: { uint8_t a = v[in[0]]; return a < 2 ? (uint8_t)(a ^ 1) : a; }
    case K_AND: case K_NAND: case K_OR: case K_NOR: {
      uint8_t ctl = (k == K_AND || k == K_NAND) ? 0 : 1;
      bool anyU = false, anyXF = false;
      for (int i = 0; i < nin; ++i) {
        uint8_t a = v[in[i]];
        if (a == ctl) { return (k == K_AND || k == K_OR) ? ctl : (uint8_t)(ctl ^ 1); }
        if (a == VU) anyU = true;
        else if (a == VXF) anyXF = true;
      }
      if (anyU) return VU;
      if (anyXF) return VXF;
      uint8_t r = ctl ^ 1;
      return (k == K_AND || k == K_OR) ? r : (uint8_t)(r ^ 1);
    }
    case K_XOR: case K_XNOR: {
      bool anyU = false, anyXF = false;
      uint8_t p = (k == K_XNOR) ? 1 : 0;
      for (int i = 0; i < nin; ++i) {
        uint8_t a = v[in[i]];
        if (a == VXF) anyXF = true;
        else if (a == VU) anyU = true;
        else p ^= a;
      }
      if (anyXF) return VXF;
      if (anyU) return VU;
      return p;
    }
  }
  return VXF;
}

void build_mode(const Model& m, int proc, bool relaxed, ModeData& md) {
  md.relaxed = relaxed;
  md.proc = proc;
  md.obs_mask = relaxed ? 3 : 1;
  md.base.assign(m.n, VU);
  md.freein.assign(m.n, 0);
  md.cc0.assign(m.n, INF);
  md.cc1.assign(m.n, INF);
  for (int x : m.topo) {
    uint8_t k = m.kind[x];
    if (!is_gate(k)) {
      bool fr = false;
      uint8_t v = VU;
      switch (k) {
        case K_PI: case K_STATE: fr = true; break;
        case K_CONST0: case K_CONST1:
          if (relaxed && m.constraint[x]) fr = true;
          else v = (k == K_CONST1) ? V1 : V0;
          break;
        case K_PROC:
          if (relaxed) fr = true;
          else v = m.procs[proc].val[m.proc_index[x]];
          break;
        case K_X:
          if (relaxed) fr = true;
          else v = VXF;
          break;
      }
      md.freein[x] = fr;
      md.base[x] = fr ? (uint8_t)VU : v;
      if (fr) { md.cc0[x] = 1; md.cc1[x] = 1; }
      else if (v == V0) md.cc0[x] = 0;
      else if (v == V1) md.cc1[x] = 0;
      continue;
    }
    const int* in = &m.fi[m.fi_off[x]];
    int nin = m.fi_off[x + 1] - m.fi_off[x];
    md.base[x] = eval4(k, in, nin, md.base);
    uint64_t c0, c1;
    switch (k) {
      case K_BUF: c0 = md.cc0[in[0]]; c1 = md.cc1[in[0]]; break;
      case K_NOT: c0 = md.cc1[in[0]]; c1 = md.cc0[in[0]]; break;
      case K_AND: case K_NAND: case K_OR: case K_NOR: {
        bool andt = (k == K_AND || k == K_NAND);
        uint64_t mn = INF, sum = 0;
        for (int i = 0; i < nin; ++i) {
          uint64_t cc = andt ? md.cc0[in[i]] : md.cc1[in[i]];   // controlling
          uint64_t cn = andt ? md.cc1[in[i]] : md.cc0[in[i]];   // non-controlling
          mn = std::min(mn, cc);
          sum = std::min<uint64_t>(INF, sum + cn);
        }
        uint64_t outc = mn, outn = sum;    // output at controlled value / at non-controlled value
        uint64_t a0 = andt ? outc : outn, a1 = andt ? outn : outc;
        if (k == K_NAND || k == K_NOR) std::swap(a0, a1);
        c0 = a0; c1 = a1;
        break;
      }
      default: {  // XOR / XNOR fold
        uint64_t e0 = md.cc0[in[0]], e1 = md.cc1[in[0]];
        for (int i = 1; i < nin; ++i) {
          uint64_t b0 = md.cc0[in[i]], b1 = md.cc1[in[i]];
          uint64_t n0 = std::min(e0 + b0, e1 + b1), n1 = std::min(e0 + b1, e1 + b0);
          e0 = std::min<uint64_t>(INF, n0); e1 = std::min<uint64_t>(INF, n1);
        }
        if (k == K_XNOR) std::swap(e0, e1);
        c0 = e0; c1 = e1;
      }
    }
    md.cc0[x] = (c0 >= INF) ? INF : sat(c0 + 1);
    md.cc1[x] = (c1 >= INF) ? INF : sat(c1 + 1);
  }
  md.odist.assign(m.n, INF);
  for (int i = m.n - 1; i >= 0; --i) {
    int x = m.topo[i];
    uint32_t d = (m.obs_flags[x] & md.obs_mask) ? 0 : INF;
    for (int j = m.fo_off[x]; j < m.fo_off[x + 1]; ++j) {
      uint32_t dy = md.odist[m.fo[j]];
      if (dy < INF) d = std::min(d, dy + 1);
    }
    md.odist[x] = d;
  }
}

}  // namespace rut
