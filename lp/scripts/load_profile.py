#!/usr/bin/env python3
"""Register load profile of one bench run.

Builds the bench on an RTL tree with a dump of the block, runs one test and
counts, for every register group (instance and register name), the clk
cycles on which any of its bits takes a new value. The registers are taken
from the always_ff blocks of the RTL, and the class of each group from its
load condition and from when it changes.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

INSTANCE = re.compile(r"\b(rsu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
ALWAYS_FF = re.compile(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)\s*begin\b")
ASSIGN = re.compile(r"^\s*(\w+)\s*(?:\[[^;]*?\]\s*)*<=")
TOKEN = re.compile(r"\b(begin|end)\b")

CLASSES = ("every cycle", "on a valid", "only at frame end", "only at configuration")


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def block_text(text, start):
    depth = 0
    for match in TOKEN.finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:match.end()]
    raise ValueError("always_ff block without its end")


def condition_of(line):
    match = re.search(r"\bif\s*\((.*)\)\s*begin", line)
    return match.group(1) if match else None


def reset_like(condition):
    if condition in ("loop", "after reset", "case"):
        return False
    return "reset" in condition or condition.startswith("!mem_ready")


def neutral(condition):
    # the branch after a reset, or a loop, does not make a load enable
    return condition in ("loop", "after reset")


def parse_module(text):
    """Registers of a module: name -> (clock, free running)."""
    registers = {}
    for match in ALWAYS_FF.finditer(text):
        clock = match.group(1)
        body = block_text(text, match.end() - len("begin"))
        stack = []
        for line in body.splitlines()[1:]:
            stripped = line.strip()
            if re.match(r"end\s+else\s+if\b", stripped):
                stack[-1] = condition_of(stripped) or "cond"
                continue
            if re.match(r"end\s+else\s+begin", stripped):
                previous = stack[-1]
                stack[-1] = "after reset" if reset_like(previous) else "else " + previous
                continue
            if re.match(r"if\b", stripped):
                stack.append(condition_of(stripped) or "cond")
                continue
            if re.match(r"for\b", stripped) and stripped.endswith("begin"):
                stack.append("loop")
                continue
            if re.match(r"[\w']+\s*:\s*begin$", stripped) or re.match(r"case\b", stripped):
                stack.append("case")
                continue
            if re.match(r"(end|endcase)\b", stripped):
                if stack:
                    stack.pop()
                continue
            assign = ASSIGN.match(line)
            if assign:
                name = assign.group(1)
                if any(reset_like(c) for c in stack):
                    registers.setdefault(name, (clock, False))
                    continue
                free = all(neutral(c) for c in stack)
                old = registers.get(name, (clock, False))
                registers[name] = (clock, old[1] or free)
    return registers


def parse_rtl(folder):
    modules = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        text = strip_comments(open(os.path.join(folder, name)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            # an instance name can repeat in two generate blocks, told apart by the block label
            instances = {}
            clocks = {}
            for instance in INSTANCE.finditer(body):
                if instance.group(1) == "rsu_pkg":
                    continue
                labels = re.findall(r"begin\s*:\s*(\w+)", body[:instance.start()])
                label = labels[-1] if labels else ""
                ports = body[instance.end():body.find(");", instance.end())]
                name = instance.group(2)
                instances.setdefault(name, {})[label] = instance.group(1)
                clocks.setdefault(name, {})[label] = dict(re.findall(r"\.(\w*clk)\(\s*(\w+)\s*\)", ports))
            modules[match.group(1)] = {"registers": parse_module(body), "instances": instances,
                                       "clocks": clocks}
    return modules


def build_and_run(tree, work, test, cases):
    files = [os.path.join(tree, "rtl", "rsu_pkg.sv")]
    files += [os.path.join(tree, "rtl", f) for f in sorted(os.listdir(os.path.join(tree, "rtl")))
              if f.endswith(".sv") and f != "rsu_pkg.sv"]
    models = os.path.join(tree, "tb", "models")
    files += [os.path.join(models, f) for f in sorted(os.listdir(models))]
    files += [os.path.join(tree, "tb", "rsu_tb.sv"), os.path.join(HERE, "load_dump.sv")]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-width", "4096",
               "--trace-max-array", "4096", "-Wno-fatal", "-j", "3",
               "--top-module", "rsu_tb", "-Mdir", objects, '-DRSU_CASES="%s/"' % cases,
               "-o", "rsu_tb"] + files
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("load_profile: the bench does not build, see %s/build.log" % work)
    dump = os.path.abspath(os.path.join(work, "run.vcd"))
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call([os.path.join(objects, "rsu_tb"), "+test=%s" % test, "+period_ns=1",
                                  "+load_dump=%s" % dump], stdout=log, stderr=subprocess.STDOUT)
    lines = open(os.path.join(work, "run.log")).read().splitlines()
    result = [l for l in lines if not l.startswith("- ")]
    if status != 0 or not result or result[-1] != "BENCH PASS":
        sys.exit("load_profile: the %s run did not pass, see %s/run.log" % (test, work))
    return dump


def read_dump(path, modules, period_ps):
    """Change cycles of every register group, and the cycles of the solve window."""
    codes = collections.defaultdict(list)
    groups = {}
    scope = []
    types = []
    clock_maps = []
    window_codes = {}
    gate_codes = {}
    reset_code = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                name = words[2]
                parent = types[-1] if types else None
                clock_map = {}
                if parent is None:
                    kind = "rsu" if name == "dut" else None
                    clock_map = {"clk": "clk", "cfg_clk": "cfg_clk"}
                elif parent in modules and name in modules[parent]["instances"]:
                    label = re.sub(r"[\[(].*$", "", scope[-1]) if len(scope) > 1 else ""
                    choices = modules[parent]["instances"][name]
                    label = label if label in choices else sorted(choices)[-1]
                    kind = choices[label]
                    for port, net in modules[parent]["clocks"][name][label].items():
                        clock_map[port] = clock_maps[-1].get(net, net)
                else:
                    kind = parent
                    clock_map = dict(clock_maps[-1]) if clock_maps else {}
                scope.append(name)
                types.append(kind)
                clock_maps.append(clock_map)
            elif words[0] == "$upscope":
                scope.pop()
                types.pop()
                clock_maps.pop()
            elif words[0] == "$var":
                code, name = words[3], re.sub(r"[\[(].*$", "", words[4])
                width = int(words[2])
                kind = types[-1] if types else None
                path_name = ".".join(scope[scope.index("dut"):]) if "dut" in scope else None
                if path_name == "dut" and name == "core_reset":
                    reset_code = code
                if kind == "rsu_clock_gate" and name == "gclk":
                    # gates on equal enables share one code in the dump
                    gate_codes.setdefault(code, []).append((path_name, clock_maps[-1].get("clk", "clk")))
                if path_name == "dut.u_solver" and name == "state":
                    window_codes[code] = "solver"
                if path_name == "dut.u_smoother" and name == "busy":
                    window_codes[code] = "smoother"
                if kind in modules and name in modules[kind]["registers"]:
                    clock, free = modules[kind]["registers"][name]
                    clock = clock_maps[-1].get(clock, clock)
                    key = (path_name, name)
                    if key not in groups:
                        groups[key] = {"bits": 0, "clock": clock, "free": free, "module": kind,
                                       "cycles": set(), "codes": set()}
                    if code not in groups[key]["codes"]:
                        groups[key]["bits"] += width
                        groups[key]["codes"].add(code)
                    codes[code].append(key)
            elif words[0] == "$enddefinitions":
                break
        time = 0
        levels = {}
        run_pulses = collections.Counter()
        first = {}
        window = set()
        active = {}
        reset_active = True
        reset_cycles = set()
        last_cycle = 0
        for line in dump:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] == "b":
                value, code = line[1:].split()
            elif line[0] in "01xz":
                value, code = line[0], line[1:].strip()
            else:
                continue
            cycle = time // period_ps
            last_cycle = max(last_cycle, cycle)
            if code == reset_code:
                reset_active = value != "0"
            if code in gate_codes:
                if value == "1" and levels.get(code) == "0":
                    if not reset_active:
                        run_pulses[code] += 1
                levels[code] = value
            if code in window_codes:
                active[window_codes[code]] = value not in ("0", "b0") and int(value.replace("x", "0"), 2) != 0
            if code in codes:
                if code not in first:
                    first[code] = True
                    continue
                for key in codes[code]:
                    groups[key]["cycles"].add(cycle)
            if any(active.values()):
                window.add(cycle)
            if reset_active:
                reset_cycles.add(cycle)
    # The dump holds no edges of clk itself, so the gates count against the
    # cycles, and a gate on cfg_clk against half of them.
    run_cycles = last_cycle + 1 - len(reset_cycles)
    gates = {}
    for code, paths in gate_codes.items():
        for path_name, clock in paths:
            edges = run_cycles / 2 if clock == "cfg_clk" else run_cycles
            gates[path_name] = (clock, run_pulses[code] / edges)
    return groups, window, reset_cycles, last_cycle + 1, gates


def classify(group, window, cycles):
    changes = group["cycles"]
    if group["free"]:
        return "every cycle"
    if group["clock"] == "cfg_clk" and group["module"] in ("rsu_regs", "rsu_axil_slice"):
        return "only at configuration"
    if changes and len(changes & window) >= 0.99 * len(changes):
        return "only at frame end"
    return "on a valid"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="source tree with rtl/, tb/ and tests/cases")
    parser.add_argument("--work", required=True, help="folder for the build and the dump")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dump", help="use this dump instead of building and running")
    parser.add_argument("--label", help="name of the RTL in the first line")
    args = parser.parse_args()

    tree = os.path.abspath(args.tree)
    os.makedirs(args.work, exist_ok=True)
    modules = parse_rtl(os.path.join(tree, "rtl"))
    if "rsu" not in modules:
        sys.exit("load_profile: no module rsu in %s/rtl" % tree)
    dump = args.dump or build_and_run(tree, args.work, args.test, os.path.join(tree, "tests", "cases"))
    groups, window, reset_cycles, cycles, gates = read_dump(dump, modules, 1000)
    if not groups or cycles < 1000:
        sys.exit("load_profile: the dump holds no register changes")
    if not window:
        sys.exit("load_profile: the dump shows no solve")

    # fractions of the cycles after the core reset
    run_cycles = cycles - len(reset_cycles)
    rows = []
    for (path, name), group in groups.items():
        loads = len(group["cycles"] - reset_cycles)
        rows.append((path, name, group["bits"], group["clock"], loads / run_cycles,
                     classify(group, window, cycles)))
    rows.sort()

    units = collections.OrderedDict()
    for row in rows:
        unit = ".".join(row[0].split(".")[:2])
        units.setdefault(unit, []).append(row)

    out = []
    out.append("# made by lp/scripts/load_profile.py from the +test=%s run of the bench in Verilator on %s, "
               "%d clk cycles after the core reset" % (args.test, args.label or tree, run_cycles))
    out.append("# load = cycles on which a bit of the group takes a new value; the solve window "
               "(solver or smoother busy) covers %.1f%% of the cycles" % (100.0 * len(window) / cycles))
    out.append("")
    out.append("%-52s %6s %-7s %7s  %s" % ("group", "bits", "clock", "load", "class"))
    totals = collections.Counter()
    for unit, unit_rows in units.items():
        bits = sum(r[2] for r in unit_rows)
        out.append("%-52s %6d" % (unit, bits))
        for path, name, width, clock, fraction, kind in unit_rows:
            label = "  " + path[len(unit) + 1:] + ("." if path != unit else "") + name
            out.append("%-52s %6d %-7s %6.2f%%  %s" % (label.replace("..", "."), width, clock,
                                                      100 * fraction, kind))
            totals[kind] += width
    out.append("")
    out.append("%-52s %6s" % ("class", "bits"))
    for kind in CLASSES:
        out.append("%-52s %6d" % (kind, totals[kind]))
    out.append("%-52s %6d" % ("all", sum(totals.values())))
    out.append("")
    out.append("%-52s %-7s %7s" % ("clock gate (open = share of its clock's edges passed)", "clock", "open"))
    for path in sorted(gates):
        out.append("%-52s %-7s %6.2f%%" % (path, gates[path][0], 100 * gates[path][1]))
    if not gates:
        sys.exit("load_profile: the dump shows no clock gate")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
