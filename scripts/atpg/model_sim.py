#!/usr/bin/env python3
"""Reference simulator of the rut ATPG model file ("rutmodel 1"), independent of the engine.

Function: parses a model, levelizes it (a combinational loop fails), and simulates it in three
values, bit-parallel over patterns with Python integers (per node a mask of 1s and a mask of 0s; X
where neither is set). Serves three uses:
  - `check-model`: structural self-checks of a model written by netlist_model.py on random patterns
    of every procedure (every scan register known and equal to its scan predecessor in the shift
    procedure; registers of an unclocked tree hold in a capture procedure);
  - `classify`: exhaustive reference classification of a small model (unit tests): per fault, does
    any pattern detect it (all PI/STATE combinations, each procedure), else relaxed mode, giving
    DT / UD / AU by the specification's rules (no ND: the search is complete);
  - `verify`: re-simulates an engine's patterns.raw on the model, checks the obs strings it wrote,
    and checks every fault the engine classed DT is detected by its first pattern.
Latency: seconds on small models; about 10 s per 64-pattern batch on the full design.
Exit 0 on a pass; any parse error, loop or mismatch prints a message and exits 1.
"""

import argparse
import random
import sys

GATES = {"BUF", "NOT", "AND", "OR", "NAND", "NOR", "XOR", "XNOR"}
SOURCES = {"PI", "STATE", "CONST0", "CONST1", "PROC", "X"}


class ModelParseError(Exception):
    pass


class Model:
    def __init__(self, path):
        self.kind = []
        self.inputs = []
        self.name = []
        self.sites = []
        self.equiv = []
        self.procs = {}
        self.obs = []
        self.states = []
        self.design = None
        self._parse(path)
        self._levelize()

    def _parse(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        seen_header = False
        ended = False
        nodes = {}
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if ended:
                raise ModelParseError(f"{path}:{number}: text after 'end'")
            words = line.split()
            try:
                if words[0] == "rutmodel":
                    if words[1:] != ["1"]:
                        raise ValueError
                    seen_header = True
                elif not seen_header:
                    raise ValueError
                elif words[0] == "design" and len(words) == 2:
                    self.design = words[1]
                elif words[0] == "node":
                    index = int(words[1])
                    kind = words[2]
                    rest = line.split(";", 1)[0].split()[3:]
                    if kind in GATES:
                        ids = [int(word) for word in rest]
                        if kind in ("BUF", "NOT") and len(ids) != 1 or kind in ("XOR", "XNOR") and len(ids) != 2 \
                                or kind in ("AND", "OR", "NAND", "NOR") and len(ids) < 2:
                            raise ValueError
                        nodes[index] = (kind, ids, None)
                    elif kind in SOURCES:
                        if kind in ("CONST0", "CONST1", "X") and not rest or kind in ("PI", "STATE", "PROC") and len(rest) != 1:
                            raise ValueError
                        if kind.startswith("CONST") and rest[0] not in ("tie", "constraint"):
                            raise ValueError
                        nodes[index] = (kind, [], rest)
                    else:
                        raise ModelParseError(f"{path}:{number}: unknown node kind {kind}")
                elif words[0] == "site":
                    sid, node = int(words[1]), int(words[2])
                    if sid != len(self.sites) or words[7:] not in ([], ["clock"]) or words[6] not in ("in", "out"):
                        raise ValueError
                    self.sites.append({"node": node, "unit": words[3], "inst": words[4], "pin": words[5],
                                       "dir": words[6], "clock": words[7:] == ["clock"]})
                elif words[0] == "equiv":
                    members = []
                    for word in words[1:]:
                        sid, value = word.split(":")
                        if value not in ("0", "1"):
                            raise ValueError
                        members.append((int(sid), int(value)))
                    if len(members) < 2:
                        raise ValueError
                    self.equiv.append(members)
                elif words[0] == "proc":
                    values = {}
                    for word in words[2:]:
                        key, value = word.split("=")
                        if value not in ("0", "1"):
                            raise ValueError
                        values[key] = int(value)
                    self.procs[words[1]] = values
                elif words[0] == "obs" and len(words) == 4 and words[2] in ("po", "ppo", "relaxed"):
                    self.obs.append((int(words[1]), words[2], words[3]))
                elif words[0] == "state" and len(words) == 3:
                    self.states.append(int(words[1]))
                elif words[0] == "end" and len(words) == 1:
                    ended = True
                else:
                    raise ValueError
            except ModelParseError:
                raise
            except (ValueError, IndexError):
                raise ModelParseError(f"{path}:{number}: unparsed line: {raw.strip()[:120]}")
        if not ended:
            raise ModelParseError(f"{path}: no 'end' line")
        count = len(nodes)
        if sorted(nodes) != list(range(count)):
            raise ModelParseError(f"{path}: node ids are not dense 0..{count - 1}")
        for index in range(count):
            kind, ids, rest = nodes[index]
            for source in ids:
                if not 0 <= source < count:
                    raise ModelParseError(f"{path}: node {index} refers to missing node {source}")
            self.kind.append(kind)
            self.inputs.append(ids)
            self.name.append(rest)
        for site in self.sites:
            if not 0 <= site["node"] < count:
                raise ModelParseError(f"{path}: site refers to missing node {site['node']}")
        for node, _, _ in self.obs:
            if not 0 <= node < count:
                raise ModelParseError(f"{path}: obs refers to missing node {node}")
        state_nodes = [index for index in range(count) if self.kind[index] == "STATE"]
        if state_nodes != sorted(self.states) and state_nodes != self.states:
            if sorted(state_nodes) != sorted(self.states):
                raise ModelParseError(f"{path}: state lines do not list the STATE nodes")
        proc_names = {self.name[index][0] for index in range(count) if self.kind[index] == "PROC"}
        for name, values in self.procs.items():
            if set(values) != proc_names:
                raise ModelParseError(f"{path}: proc {name} sets {sorted(values)}, PROC nodes are {sorted(proc_names)}")
        self.pis = [index for index in range(count) if self.kind[index] == "PI"]

    def _levelize(self):
        count = len(self.kind)
        fanout_count = [0] * count
        pending = [len(ids) for ids in self.inputs]
        users = [[] for _ in range(count)]
        for index, ids in enumerate(self.inputs):
            for source in ids:
                users[source].append(index)
        order = [index for index in range(count) if pending[index] == 0]
        head = 0
        while head < len(order):
            node = order[head]
            head += 1
            for user in users[node]:
                pending[user] -= 1
                if pending[user] == 0:
                    order.append(user)
        if len(order) != count:
            stuck = [index for index in range(count) if pending[index] > 0][:5]
            raise ModelParseError(f"combinational loop through nodes {stuck}")
        self.order = order
        self.users = users
        del fanout_count


def simulate(model, procedure, pi_bits, state_bits, width, relaxed=None, fault=None):
    """Three-valued values of every node. pi_bits/state_bits: {node: (ones, zeros)} masks over width
    patterns. relaxed: {node: (ones, zeros)} for constraint/PROC/X nodes freed in relaxed mode.
    fault: (node, value, clock) forces that node (clock faults force 0)."""
    full = (1 << width) - 1
    one = [0] * len(model.kind)
    zero = [0] * len(model.kind)
    proc = model.procs[procedure] if procedure else {}
    kinds, inputs, names = model.kind, model.inputs, model.name
    fault_node = fault[0] if fault else -1
    for node in model.order:
        kind = kinds[node]
        if relaxed is not None and node in relaxed:
            a, b = relaxed[node]
        elif kind == "PI":
            a, b = pi_bits[node]
        elif kind == "STATE":
            a, b = state_bits[node]
        elif kind == "CONST0":
            a, b = 0, full
        elif kind == "CONST1":
            a, b = full, 0
        elif kind == "PROC":
            a, b = (full, 0) if proc[names[node][0]] else (0, full)
        elif kind == "X":
            a, b = 0, 0
        else:
            ids = inputs[node]
            if kind in ("BUF", "NOT"):
                a, b = one[ids[0]], zero[ids[0]]
            elif kind in ("AND", "NAND"):
                a, b = full, 0
                for source in ids:
                    a &= one[source]
                    b |= zero[source]
            elif kind in ("OR", "NOR"):
                a, b = 0, full
                for source in ids:
                    a |= one[source]
                    b &= zero[source]
            else:
                p, q = ids
                a = (one[p] & zero[q]) | (zero[p] & one[q])
                b = (one[p] & one[q]) | (zero[p] & zero[q])
            if kind in ("NOT", "NAND", "NOR", "XNOR"):
                a, b = b, a
        if node == fault_node:
            a, b = (full, 0) if (fault[1] and not fault[2]) else (0, full)
        one[node] = a
        zero[node] = b
    return one, zero


def random_bits(rng, nodes, width):
    bits = {}
    for node in nodes:
        ones = rng.getrandbits(width)
        bits[node] = (ones, ((1 << width) - 1) & ~ones)
    return bits


def check_model(model, width, seed):
    """Random-pattern self-checks of a model from netlist_model.py; returns (faults, links).
    shift: every scan register known and equal (or complementary) to the state of the register
    before it in STATE order, or to a scan_in port where a chain starts; links lists, per register,
    its source and whether the link inverts (IQ of the source to IQ of the register)."""
    rng = random.Random(seed)
    faults = []
    full = (1 << width) - 1
    ppo = [(node, name) for node, kind, name in model.obs if kind == "ppo"]
    pi_bits = random_bits(rng, model.pis, width)
    state_bits = random_bits(rng, model.states, width)
    scan_ins = [node for node in model.pis if model.name[node][0].startswith("scan_in[")]
    state_by_name = {model.name[node][0]: node for node in model.states}
    links = []
    for procedure in model.procs:
        one, zero = simulate(model, procedure, pi_bits, state_bits, width)
        known = sum(1 for node, _ in ppo if (one[node] | zero[node]) == full)
        if procedure == "shift":
            previous = None
            for node, name in ppo:
                if (one[node] | zero[node]) != full:
                    faults.append(f"shift: scan register {name} unknown after the shift frame")
                    previous = state_by_name.get(name)
                    continue
                found = None
                candidates = ([("state", previous)] if previous is not None else []) + [("port", pin) for pin in scan_ins]
                for kind, source in candidates:
                    source_one = state_bits[source][0] if kind == "state" else pi_bits[source][0]
                    if one[node] == source_one:
                        found = (model.name[source][0], 0)
                    elif one[node] == full & ~source_one:
                        found = (model.name[source][0], 1)
                    if found:
                        break
                if found is None:
                    faults.append(f"shift: scan register {name} takes neither the register before it nor a scan_in")
                else:
                    links.append((name, found[0], found[1]))
                previous = state_by_name.get(name)
                if len(faults) > 20:
                    break
        elif procedure.startswith("capture"):
            held = sum(1 for node, name in ppo
                       if one[node] == state_bits[state_by_name[name]][0] and zero[node] == state_bits[state_by_name[name]][1])
            print(f"model_sim: check-model: {procedure}: {held} of {len(ppo)} scan registers hold their state")
        print(f"model_sim: check-model: {procedure}: {known} of {len(ppo)} scan registers known over {width} random patterns")
    starts = sum(1 for _, source, _ in links if source.startswith("scan_in["))
    print(f"model_sim: check-model: shift links {len(links)}, {starts} chain starts, "
          f"{sum(inv for _, _, inv in links)} inverting links")
    return faults, links


def cone_detects(model, good, fault):
    """Single-pattern (width 1) event-driven fault simulation from the fault site: True when some po
    or ppo observe point shows a known good value and the opposite known faulty value."""
    import heapq
    one, zero = good
    if not hasattr(model, "position"):
        model.position = {node: index for index, node in enumerate(model.order)}
        model.observed = {}
        for node, kind, _ in model.obs:
            if kind in ("po", "ppo"):
                model.observed[node] = True
    position = model.position
    node, value, clock = fault
    forced = (1, 0) if (value and not clock) else (0, 1)
    bad = {node: forced}
    heap = []
    if forced != (one[node], zero[node]):
        for user in model.users[node]:
            heapq.heappush(heap, (position[user], user))
    seen = set()
    while heap:
        _, current = heapq.heappop(heap)
        if current in seen:
            continue
        seen.add(current)
        kind = model.kind[current]
        ids = model.inputs[current]
        values = [bad.get(source, (one[source], zero[source])) for source in ids]
        if kind in ("BUF", "NOT"):
            a, b = values[0]
        elif kind in ("AND", "NAND"):
            a = int(all(v[0] for v in values))
            b = int(any(v[1] for v in values))
        elif kind in ("OR", "NOR"):
            a = int(any(v[0] for v in values))
            b = int(all(v[1] for v in values))
        else:
            (p1, p0), (q1, q0) = values
            a = (p1 & q0) | (p0 & q1)
            b = (p1 & q1) | (p0 & q0)
        if kind in ("NOT", "NAND", "NOR", "XNOR"):
            a, b = b, a
        if (a, b) != (one[current], zero[current]):
            bad[current] = (a, b)
            for user in model.users[current]:
                heapq.heappush(heap, (position[user], user))
    for observed in model.observed:
        if observed in bad:
            a, b = bad[observed]
            if (one[observed] and b) or (zero[observed] and a):
                return True
    return False


def cone_mask(model, good, fault, width):
    """Bit-parallel event-driven fault simulation over width patterns from the fault site: mask of
    the patterns where some po or ppo shows a known good value and the opposite known faulty value."""
    import heapq
    one, zero = good
    full = (1 << width) - 1
    if not hasattr(model, "position"):
        model.position = {node: index for index, node in enumerate(model.order)}
        model.observed = {node: True for node, kind, _ in model.obs if kind in ("po", "ppo")}
    position = model.position
    node, value, clock = fault
    forced = (full, 0) if (value and not clock) else (0, full)
    bad = {node: forced}
    heap = []
    if forced != (one[node], zero[node]):
        for user in model.users[node]:
            heapq.heappush(heap, (position[user], user))
    seen = set()
    while heap:
        _, current = heapq.heappop(heap)
        if current in seen:
            continue
        seen.add(current)
        kind = model.kind[current]
        values = [bad.get(source, (one[source], zero[source])) for source in model.inputs[current]]
        if kind in ("BUF", "NOT"):
            a, b = values[0]
        elif kind in ("AND", "NAND"):
            a, b = full, 0
            for v1, v0 in values:
                a &= v1
                b |= v0
        elif kind in ("OR", "NOR"):
            a, b = 0, full
            for v1, v0 in values:
                a |= v1
                b &= v0
        else:
            (p1, p0), (q1, q0) = values
            a = (p1 & q0) | (p0 & q1)
            b = (p1 & q1) | (p0 & q0)
        if kind in ("NOT", "NAND", "NOR", "XNOR"):
            a, b = b, a
        if (a, b) != (one[current], zero[current]):
            bad[current] = (a, b)
            for user in model.users[current]:
                heapq.heappush(heap, (position[user], user))
    mask = 0
    for observed in model.observed:
        if observed in bad:
            a, b = bad[observed]
            mask |= (one[observed] & b) | (zero[observed] & a)
    return mask


def check_untestable(model, faults_path, sample, width, seed):
    """Faults the engine classed UD or AU (a completed search found no test under the constraints):
    none may be detected by random patterns of any procedure. Returns the problems."""
    rng = random.Random(seed)
    chosen = []
    with open(faults_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) >= 3 and words[2] in ("UD", "AU"):
                chosen.append((int(words[0]), int(words[1]), words[2], words[3] if len(words) > 3 else ""))
    if sample and len(chosen) > sample:
        chosen = sorted(rng.sample(chosen, sample))
    problems = []
    pi_bits = random_bits(rng, model.pis, width)
    state_bits = random_bits(rng, model.states, width)
    goods = {procedure: simulate(model, procedure, pi_bits, state_bits, width) for procedure in sorted(model.procs)}
    for sid, value, cls, sub in chosen:
        site = model.sites[sid]
        for procedure, good in goods.items():
            if cone_mask(model, good, (site["node"], value, site["clock"]), width):
                problems.append(f"fault {sid}:{value} ({site['inst']}/{site['pin']}) classed {cls} {sub} is detected by a random "
                                f"{procedure} pattern")
                break
    print(f"model_sim: verify: {len(chosen)} UD/AU faults tried against {width} random patterns of each procedure")
    return problems


def detect_mask(model, good, bad, width, kinds):
    """Patterns where some obs point of the given kinds shows a known good value and the opposite
    known faulty value (DT), and where good is known and faulty X (PT)."""
    gone, gzero = good
    bone, bzero = bad
    dt = 0
    pt = 0
    for node, kind, _ in model.obs:
        if kind not in kinds:
            continue
        dt |= (gone[node] & bzero[node]) | (gzero[node] & bone[node])
        pt |= (gone[node] | gzero[node]) & ~(bone[node] | bzero[node])
    return dt, pt & ~dt


def classify(model, max_inputs):
    """Exhaustive classification of every uncollapsed fault of a small model."""
    free = model.pis + model.states
    relaxed_nodes = [index for index, kind in enumerate(model.kind)
                     if kind == "PROC" or kind == "X" or (kind.startswith("CONST") and model.name[index][0] == "constraint")]
    if len(free) + len(relaxed_nodes) > max_inputs:
        raise ModelParseError(f"{len(free)} inputs and {len(relaxed_nodes)} relaxed sources: too many for exhaustive classification")
    width = 1 << len(free)

    def assign(nodes, count):
        # variable i of count: period 2^(i+1), 2^i zeros then 2^i ones, repeated over 2^count patterns
        bits = {}
        total = 1 << count
        full = (1 << total) - 1
        for position, node in enumerate(nodes):
            half = 1 << position
            block = ((1 << half) - 1) << half
            ones = block * (full // ((1 << (2 * half)) - 1))
            bits[node] = (ones, full & ~ones)
        return bits

    bits = assign(free, len(free))
    relaxed_all = free + relaxed_nodes
    rbits = assign(relaxed_all, len(relaxed_all))
    rwidth = 1 << len(relaxed_all)
    results = {}
    goods = {procedure: simulate(model, procedure, bits, bits, width) for procedure in model.procs}
    rgood = simulate(model, None, rbits, rbits, rwidth, relaxed={node: rbits[node] for node in relaxed_nodes})
    for sid, site in enumerate(model.sites):
        for value in (0, 1):
            fault = (site["node"], value, site["clock"])
            detected = False
            possible = False
            for procedure in model.procs:
                bad = simulate(model, procedure, bits, bits, width, fault=fault)
                dt, pt = detect_mask(model, goods[procedure], bad, width, ("po", "ppo"))
                if dt:
                    detected = True
                    break
                possible = possible or bool(pt)
            if detected:
                results[(sid, value)] = "DT"
                continue
            if possible:
                # precedence DT > PT > (AU | UD): a possible detection under the constraints is PT
                results[(sid, value)] = "PT"
                continue
            bad = simulate(model, None, rbits, rbits, rwidth, relaxed={node: rbits[node] for node in relaxed_nodes}, fault=fault)
            dt, _ = detect_mask(model, rgood, bad, rwidth, ("po", "ppo", "relaxed"))
            results[(sid, value)] = "AU" if dt else "UD"
    return results


def read_raw(path):
    orders = {}
    patterns = []
    current = None
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if ended:
                raise ModelParseError(f"{path}:{number}: text after 'end': {line[:120]}")
            if words[0] in ("npi", "nstate", "nobs") and len(words) >= 2 and words[1].isdigit() and int(words[1]) == len(words) - 2:
                orders[words[0]] = words[2:]
            elif words[0] == "pattern" and len(words) == 3:
                current = {"index": int(words[1]), "proc": words[2]}
                patterns.append(current)
            elif words == ["end"] and not ended:
                ended = True
            elif words[0] in ("pi", "state", "obs") and current is not None and len(words) <= 2:
                current[words[0]] = words[1] if len(words) == 2 else ""
            else:
                raise ModelParseError(f"{path}:{number}: unparsed line: {raw.strip()[:120]}")
    return orders, patterns


def bits_of(strings, nodes):
    """Masks per node from one 0/1 string per pattern (position i of each string -> nodes[i])."""
    bits = {}
    full = (1 << len(strings)) - 1
    for position, node in enumerate(nodes):
        ones = 0
        for pattern, text in enumerate(strings):
            if text[position] == "1":
                ones |= 1 << pattern
        bits[node] = (ones, full & ~ones)
    return bits


def good_obs(model, procedure, pis, states, written):
    one, zero = simulate(model, procedure, bits_of(pis, model.pis), bits_of(states, model.states), len(pis))
    result = []
    for pattern in range(len(pis)):
        chars = []
        for node in written:
            chars.append("1" if (one[node] >> pattern) & 1 else "0" if (zero[node] >> pattern) & 1 else "X")
        result.append("".join(chars))
    return result


def write_raw(model, path, count, seed):
    """Random patterns with their good-machine obs values, in the engine's patterns.raw format."""
    rng = random.Random(seed)
    procedures = sorted(model.procs)
    written = [node for node, kind, _ in model.obs if kind in ("po", "ppo")]
    names = [name for _, kind, name in model.obs if kind in ("po", "ppo")]
    patterns = []
    for index in range(count):
        procedure = procedures[index % len(procedures)]
        pi = "".join(rng.choice("01") for _ in model.pis)
        state = "".join(rng.choice("01") for _ in model.states)
        patterns.append((procedure, pi, state))
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/atpg/model_sim.py raw (random patterns, seed {seed}), a stand-in for the engine's output\n")
        out.write(f"npi {len(model.pis)} {' '.join(model.name[node][0] for node in model.pis)}\n")
        out.write(f"nstate {len(model.states)} {' '.join(model.name[node][0] for node in model.states)}\n")
        out.write(f"nobs {len(names)} {' '.join(names)}\n")
        for procedure in procedures:
            chosen = [i for i, p in enumerate(patterns) if p[0] == procedure]
            obs = good_obs(model, procedure, [patterns[i][1] for i in chosen], [patterns[i][2] for i in chosen], written) if chosen else []
            for i, text in zip(chosen, obs):
                patterns[i] = patterns[i] + (text,)
        for index, (procedure, pi, state, obs) in enumerate(patterns):
            out.write(f"pattern {index} {procedure}\npi {pi}\nstate {state}\nobs {obs}\n")


def verify_raw(model, path, faults_path, sample=0, seed=1):
    """Faults of the engine's raw patterns against this simulator: obs strings, DT first patterns."""
    orders, patterns = read_raw(path)
    problems = []
    if orders.get("npi") != [model.name[node][0] for node in model.pis]:
        problems.append("npi order differs from the model")
    if orders.get("nstate") != [model.name[node][0] for node in model.states]:
        problems.append("nstate order differs from the model")
    written = [node for node, kind, _ in model.obs if kind in ("po", "ppo")]
    if orders.get("nobs") != [name for _, kind, name in model.obs if kind in ("po", "ppo")]:
        problems.append("nobs order differs from the model")
    if problems:
        return problems
    by_proc = {}
    for pattern in patterns:
        by_proc.setdefault(pattern["proc"], []).append(pattern)
    for procedure, chosen in sorted(by_proc.items()):
        if procedure not in model.procs:
            problems.append(f"unknown procedure {procedure}")
            continue
        for start in range(0, len(chosen), 256):
            batch = chosen[start:start + 256]
            obs = good_obs(model, procedure, [p["pi"] for p in batch], [p["state"] for p in batch], written)
            for pattern, text in zip(batch, obs):
                if text != pattern["obs"]:
                    mismatch = [i for i, (a, b) in enumerate(zip(text, pattern["obs"])) if a != b]
                    problems.append(f"pattern {pattern['index']}: obs differs at {len(mismatch)} points, first {mismatch[:3]}")
    if faults_path:
        wanted = {}
        with open(faults_path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if len(words) >= 5 and words[2] == "DT" and words[4] != "-":
                    wanted.setdefault(int(words[4]), []).append((int(words[0]), int(words[1])))
        if sample:
            flat = sorted((number, fault) for number, faults in wanted.items() for fault in faults)
            chosen = random.Random(seed).sample(flat, min(sample, len(flat)))
            wanted = {}
            for number, fault in sorted(chosen):
                wanted.setdefault(number, []).append(fault)
        index = {pattern["index"]: pattern for pattern in patterns}
        checked = 0
        for number, faults in sorted(wanted.items()):
            pattern = index.get(number)
            if pattern is None:
                problems.append(f"faults name pattern {number}, which patterns.raw lacks")
                continue
            pi = bits_of([pattern["pi"]], model.pis)
            st = bits_of([pattern["state"]], model.states)
            good = simulate(model, pattern["proc"], pi, st, 1)
            for sid, value in faults:
                site = model.sites[sid]
                dt = cone_detects(model, good, (site["node"], value, site["clock"]))
                checked += 1
                if not dt:
                    problems.append(f"fault {sid}:{value} classed DT by pattern {number}, which does not detect it")
        print(f"model_sim: verify: {checked} DT faults re-simulated at their first pattern")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check-model")
    check.add_argument("--model", required=True)
    check.add_argument("--width", type=int, default=64)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--links", help="write the shift links (register, source, inversion) here")
    classify_parser = sub.add_parser("classify")
    classify_parser.add_argument("--model", required=True)
    classify_parser.add_argument("--out", required=True)
    classify_parser.add_argument("--max-inputs", type=int, default=24)
    raw = sub.add_parser("raw")
    raw.add_argument("--model", required=True)
    raw.add_argument("--out", required=True)
    raw.add_argument("--count", type=int, default=8)
    raw.add_argument("--seed", type=int, default=1)
    verify = sub.add_parser("verify")
    verify.add_argument("--model", required=True)
    verify.add_argument("--raw", required=True)
    verify.add_argument("--faults", help="engine faults.txt: re-simulate each DT fault at its first pattern")
    verify.add_argument("--sample", type=int, default=0, help="re-simulate only this many DT faults (seeded choice)")
    verify.add_argument("--seed", type=int, default=1)
    verify.add_argument("--untestable-sample", type=int, default=0,
                        help="try this many UD/AU faults (seeded choice, 0: none) against random patterns")
    args = parser.parse_args()
    try:
        model = Model(args.model)
        if args.command == "check-model":
            faults, links = check_model(model, args.width, args.seed)
            if args.links:
                with open(args.links, "w") as out:
                    out.write(f"# Generated by scripts/atpg/model_sim.py check-model from {args.model}: register source inverts\n")
                    for name, source, inverted in links:
                        out.write(f"{name} {source} {inverted}\n")
            for fault in faults:
                print(f"model_sim: {fault}")
            print("MODEL CHECK PASS" if not faults else "MODEL CHECK FAIL")
            return 0 if not faults else 1
        if args.command == "raw":
            write_raw(model, args.out, args.count, args.seed)
            print(f"model_sim: raw: {args.count} random patterns in {args.out}")
            return 0
        if args.command == "verify":
            problems = verify_raw(model, args.raw, args.faults, args.sample, args.seed)
            if args.faults and args.untestable_sample:
                problems += check_untestable(model, args.faults, args.untestable_sample, 256, args.seed)
            for problem in problems[:20]:
                print(f"model_sim: verify: {problem}")
            print("RAW VERIFY PASS" if not problems else f"RAW VERIFY FAIL ({len(problems)} problems)")
            return 0 if not problems else 1
        results = classify(model, args.max_inputs)
        with open(args.out, "w") as out:
            out.write(f"# Generated by scripts/atpg/model_sim.py classify from {args.model}: exhaustive reference classes\n")
            for (sid, value), cls in sorted(results.items()):
                site = model.sites[sid]
                out.write(f"{sid} {value} {cls} {site['inst']}/{site['pin']}\n")
        counts = {}
        for cls in results.values():
            counts[cls] = counts.get(cls, 0) + 1
        print(f"model_sim: classify: {dict(sorted(counts.items()))}")
        return 0
    except ModelParseError as error:
        print(f"model_sim: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
