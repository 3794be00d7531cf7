#!/usr/bin/env python3
"""Clock gates of the low-power RTL against the register changes of revision 3."""

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
from pathlib import Path

SRAM_WRAPPERS = {"rsu_sram_tile", "rsu_sram_knot"}
TIMEOUT_STATUS = 124
IDENT = r"[A-Za-z_]\w*"
INDEX = r"\[(?:[^\[\]]|\[[^\[\]]*\])*\]"
LHS = re.compile(r"(\{[^{}]*\}|" + IDENT + r"(?:\s*(?:" + INDEX + r"|\.\w+))*)\s*$")


def strip_comments(text):
    """The source with comments blanked and line numbers kept."""
    out = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", out)


def modules(path):
    """Each module of a file as name, text without comments, offset of its text in the file, raw file text."""
    raw = Path(path).read_text()
    text = strip_comments(raw)
    found = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")\b(.*?)\bendmodule\b", text, flags=re.S):
        found[match.group(1)] = {"file": str(path), "text": match.group(0), "offset": match.start()}
    return found


def read_modules(files):
    found = {}
    for path in files:
        found.update(modules(path))
    return found


def closing(text, start, opening="(", close=")"):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for i in range(start, len(text)):
        if text[i] == opening:
            depth += 1
        elif text[i] == close:
            depth -= 1
            if depth == 0:
                return i
    raise ValueError("unbalanced brackets")


def block_depth(text, position):
    """Open begin blocks before position, to tell a generate block from module scope."""
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[:position]):
        depth += 1 if match.group(1) == "begin" else -1
    return depth


def connections(text):
    """Named port connections of an instance as name to expression text."""
    found = {}
    for match in re.finditer(r"\.(" + IDENT + r")\s*\(", text):
        start = match.end() - 1
        found[match.group(1)] = text[start + 1:closing(text, start)].strip()
    return found


def gates(module):
    """The rsu_clock_gate instances of a module."""
    text = module["text"]
    found = []
    for match in re.finditer(r"\brsu_clock_gate\s+(" + IDENT + r")\s*\(", text):
        start = match.end() - 1
        end = closing(text, start)
        ports = connections(text[start + 1:end])
        found.append({"instance": match.group(1), "enable": ports.get("enable", ""), "gclk": ports.get("gclk", ""),
                      "generate": block_depth(text, match.start()) > 0, "position": match.start(),
                      "line": text[:match.start()].count("\n") + 1})
    return found


def always_bodies(text, clock):
    """Bodies of the always blocks on the rising edge of clock, and whether any lies in a generate block."""
    bodies = []
    nested = False
    pattern = r"\balways(?:_ff)?\s*@\s*\(\s*posedge\s+" + re.escape(clock) + r"\b"
    for match in re.finditer(pattern, text):
        head = text.index("(", match.start())
        after = closing(text, head) + 1
        nested = nested or block_depth(text, match.start()) > 0
        rest = text[after:]
        first = re.match(r"\s*begin\b", rest)
        if first:
            depth = 0
            for word in re.finditer(r"\b(begin|end)\b", rest):
                depth += 1 if word.group(1) == "begin" else -1
                if depth == 0:
                    bodies.append(rest[:word.end()])
                    break
        else:
            bodies.append(rest[:rest.index(";") + 1])
    return bodies, nested


def assigned(body):
    """Names on the left of the nonblocking assignments of a block."""
    names = []
    for match in re.finditer(r"<=", body):
        before = body[:match.start()]
        if before.count("(") != before.count(")"):
            continue
        lhs = LHS.search(before)
        if not lhs:
            continue
        target = lhs.group(1)
        if target.startswith("{"):
            inner = re.sub(INDEX, "", target[1:-1])
            names.extend(re.findall(IDENT, inner))
        else:
            names.append(re.match(IDENT, target).group(0))
    return sorted(set(names))


def group_name(instance):
    match = re.fullmatch(r"u_(" + IDENT + r")_gate", instance)
    return match.group(1) if match else None


def generate_label(text, position):
    labels = re.findall(r"\bbegin\s*:\s*(" + IDENT + r")", text[:position])
    return labels[-1] if labels else ""


def children(text, clock, lp, rev3):
    """The instances whose clock port the gated clock drives, with the registers on that port."""
    found = []
    for match in re.finditer(r"\.(" + IDENT + r")\s*\(\s*" + re.escape(clock) + r"\s*\)", text):
        statement = text[text.rindex(";", 0, match.start()) + 1:match.start()]
        words = re.findall(IDENT, re.sub(r"#\s*\((?:[^()]|\([^()]*\))*\)", " ", statement))
        kinds = [word for word in words if word in lp]
        if not kinds or kinds[0] == "rsu_clock_gate":
            continue
        kind = kinds[0]
        instance = words[words.index(kind) + 1]
        bodies, nested = always_bodies(lp[kind]["text"], match.group(1))
        registers = sorted({reg for body in bodies for reg in assigned(body)})
        child = {"module": kind, "instance": instance, "port": match.group(1), "registers": [], "unchecked": [],
                 "fault": ""}
        old_text = rev3.get(kind, {"text": ""})["text"]
        for reg in registers:
            (child["registers"] if re.search(r"\b" + re.escape(reg) + r"\b", old_text) else
             child["unchecked"]).append(reg)
        if nested or not child["registers"]:
            child["fault"] = f"no register of {kind} on {match.group(1)} can be probed in revision 3"
        found.append(child)
    return found


def read_register_map(path):
    if not path or not Path(path).is_file():
        return []
    return [line.split() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def find_groups(lp_files, rev3_files, register_map=()):
    """Every gate of the patched RTL with the registers behind it, and the faults that stop the check."""
    lp = read_modules(lp_files)
    rev3 = read_modules(rev3_files)
    groups = []
    faults = []
    for name, module in sorted(lp.items()):
        old_gates = {gate["instance"] for gate in gates(rev3[name])} if name in rev3 else set()
        for gate in gates(module):
            entry = {"module": name, "gate": gate["instance"], "enable": gate["enable"], "gclk": gate["gclk"],
                     "new": gate["instance"] not in old_gates, "file": module["file"], "registers": [],
                     "unchecked": []}
            where = f"{name}.{gate['instance']}"
            if name in SRAM_WRAPPERS:
                if gate["instance"] != "u_gate" or not re.search(r"\.clk\s*\(\s*" + re.escape(gate["gclk"]) + r"\s*\)",
                                                                  module["text"]):
                    faults.append(f"{where}: the SRAM wrapper's gate is not u_gate driving the macro's clock")
                entry["kind"] = "sram"
                groups.append(entry)
                continue
            entry["kind"] = "registers"
            bodies, nested = always_bodies(module["text"], gate["gclk"])
            registers = sorted({reg for body in bodies for reg in assigned(body)})
            entry["children"] = children(module["text"], gate["gclk"], lp, rev3)
            split = [row for row in register_map if row[:2] == [name, gate["instance"]]]
            if split and gate["generate"] and sorted(row[2] for row in split) == registers:
                entry["split"] = {"scope": generate_label(module["text"], gate["position"]),
                                  "arrays": sorted(row[3] for row in split)}
                missing = [array for array in entry["split"]["arrays"]
                           if not re.search(r"\b" + re.escape(array) + r"\b", rev3.get(name, {"text": ""})["text"])]
                if missing:
                    faults.append(f"{where}: the mapped array {missing[0]} is not in revision 3")
                groups.append(entry)
                continue
            group = group_name(gate["instance"])
            if entry["new"]:
                if group is None or gate["gclk"] != f"{group}_clk" or gate["enable"] != f"{group}_open":
                    faults.append(f"{where}: a new gate must be u_GROUP_gate with GROUP_clk and GROUP_open, "
                                  f"found gclk {gate['gclk']} and enable {gate['enable']}")
                if registers and nested:
                    faults.append(f"{where}: registers in a generate block need a line in the register map")
                if not registers and not entry["children"]:
                    faults.append(f"{where}: no register is assigned on the rising edge of {gate['gclk']}")
                for child in entry["children"]:
                    if child["fault"]:
                        faults.append(f"{where}: {child['fault']}")
            elif nested:
                registers = []
            entry["conditional"] = gate["generate"] and bool(registers)
            old_text = rev3[name]["text"] if name in rev3 else ""
            renamed = {row[2]: row[3] for row in register_map if row[:2] == [name, gate["instance"]]}
            for reg in registers:
                if reg in renamed:
                    entry["registers"].append(renamed[reg])
                elif re.search(r"\b" + re.escape(reg) + r"\b", old_text):
                    entry["registers"].append(reg)
                else:
                    entry["unchecked"].append(reg)
            if registers and not entry["registers"]:
                faults.append(f"{where}: none of its registers exists in revision 3")
            groups.append(entry)
    return groups, faults


def write_bind(groups, out):
    """Probes of the revision-3 registers, one module of them for each patched module with gated registers."""
    lines = ["// written by tests/gating/gating.py bind", ""]
    by_module = {}
    for group in groups:
        if group["registers"]:
            by_module.setdefault(group["module"], []).append(group)
    for module, members in sorted(by_module.items()):
        registers = sorted({reg for group in members for reg in group["registers"]})
        probe = f"rsu_gating_changes_{module}"
        lines += probe_lines(probe, module, registers, [(group["gate"], group["registers"]) for group in members])
    for group in groups:
        for child in group.get("children", []):
            if child["registers"]:
                lines += probe_lines(f"rsu_gating_child_{child['module']}_{child['port']}", child["module"],
                                     child["registers"], [(f"@{group['gate']}", child["registers"])])
        if "split" in group:
            lines += split_lines(group)
    Path(out).write_text("\n".join(lines))


def moved(value, seen):
    """A change of a bit that was known, so that the first values after power-up do not count."""
    return f"((|(({value} ^ {seen}) & ~({seen} ^ {seen}))) === 1'b1)"


def probe_lines(probe, module, registers, members):
    """A probe module with one change record for each (key, registers), and its bind."""
    index = {reg: i for i, reg in enumerate(registers)}
    params = ", ".join(f"parameter int W{i} = 1" for i in range(len(registers)))
    ports = ",\n".join(["  input logic clk"] + [f"  input logic [W{i}-1:0] r{i}" for i in range(len(registers))])
    lines = [f"module {probe} #({params}) (", ports, ");", ""]
    lines += [f"  logic [W{i}-1:0] seen{i};" for i in range(len(registers))]
    lines += [f"  bit changed{k} [$];" for k in range(len(members))] + ["  int fd;", "", "  always @(negedge clk) begin"]
    for k, (_, regs) in enumerate(members):
        lines.append(f"    changed{k}.push_back({' || '.join(moved(f'r{index[r]}', f'seen{index[r]}') for r in regs)});")
    lines += [f"    seen{i} = r{i};" for i in range(len(registers))]
    lines += ["  end", "", "  final begin", "    fd = rsu_gating_pkg::open_record();"]
    for k, (key, _) in enumerate(members):
        lines.append(f'    rsu_gating_pkg::write_bits(fd, "change", {{$sformatf("%m"), ":{key}"}}, changed{k});')
    lines += ["    $fclose(fd);", "  end", "", "endmodule", ""]
    values = ", ".join(f".W{index[reg]}($bits({reg}))" for reg in registers)
    wires = ",\n".join(["  .clk(rsu_tb.clk)"] + [f"  .r{index[reg]}({{>>{{{reg}}}}})" for reg in registers])
    return lines + [f"bind {module} {probe} #({values}) u_{probe} (", wires, ");", ""]


def split_lines(group):
    """A probe of revision-3 arrays whose elements each sit behind a gate of their own in the patched RTL."""
    arrays = group["split"]["arrays"]
    probe = f"rsu_gating_split_{group['module']}_{group['gate']}"
    params = ", ".join(["parameter int COUNT = 1"] + [f"parameter int W{i} = 1" for i in range(len(arrays))])
    ports = ",\n".join(["  input logic clk"] + [f"  input logic [W{i}-1:0] r{i}" for i in range(len(arrays))])
    lines = [f"module {probe} #({params}) (", ports, ");", ""]
    lines += [f"  logic [W{i}-1:0] seen{i};" for i in range(len(arrays))]
    lines += ["  bit [COUNT-1:0] changed [$];", "  bit [COUNT-1:0] any;", "  bit bits [$];", "  int fd;", "",
              "  // element 0 streams out first, into the top bits",
              "  always @(negedge clk) begin", "    for (int k = 0; k < COUNT; k++) begin", "      any[k] = 0;"]
    for i in range(len(arrays)):
        part = f"[(COUNT-1-k)*(W{i}/COUNT) +: W{i}/COUNT]"
        lines.append(f"      any[k] = any[k] || {moved(f'r{i}{part}', f'seen{i}{part}')};")
    lines += ["    end", "    changed.push_back(any);"]
    lines += [f"    seen{i} = r{i};" for i in range(len(arrays))]
    lines += ["  end", "", "  final begin", "    fd = rsu_gating_pkg::open_record();",
              "    for (int k = 0; k < COUNT; k++) begin", "      bits.delete();",
              "      foreach (changed[n]) bits.push_back(changed[n][k]);",
              f'      rsu_gating_pkg::write_bits(fd, "change", $sformatf("%m:{group["split"]["scope"]}[%0d].{group["gate"]}", k), bits);',
              "    end", "    $fclose(fd);", "  end", "", "endmodule", ""]
    values = ", ".join([f".COUNT($size({arrays[0]}))"] + [f".W{i}($bits({a}))" for i, a in enumerate(arrays)])
    wires = ",\n".join(["  .clk(rsu_tb.clk)"] + [f"  .r{i}({{>>{{{a}}}}})" for i, a in enumerate(arrays)])
    return lines + [f"bind {group['module']} {probe} #({values}) u_{probe} (", wires, ");", ""]


def read_record(path):
    """Records of one run as (kind, path) to (cycles, bits), or to (cycles, sum) for the ports."""
    records = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "0":
            fields.append("")
        if len(fields) != 4 or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: cannot read the record line")
        kind, where, cycles, data = fields[0], fields[1], int(fields[2]), fields[3]
        where = instance_path(where)
        if kind == "ports":
            records[(kind, where)] = (cycles, data)
            continue
        if len(data) != (cycles + 3) // 4:
            raise ValueError(f"{path}:{number}: {len(data)} digits for {cycles} cycles")
        value = int(data[::-1], 16) if data else 0
        records[(kind, where)] = (cycles, value)
    return records


def instance_path(probe):
    """The instance under dut that a probe is bound into, with the gate of a change record after it."""
    probe, _, gate = probe.partition(":")
    parts = probe.split(".")
    while parts and re.fullmatch(r"unnamedblk\d+", parts[-1]):
        parts.pop()
    parts = parts[parts.index("dut") + 1:-1] if "dut" in parts else parts[:-1]
    return ".".join(parts + [gate] if gate else parts) or "dut"


def ones(value):
    return bin(value).count("1")


def first_bit(value):
    return (value & -value).bit_length() - 1


def read_bounds(path):
    bounds = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pattern, limit = line.split()
            bounds.append((pattern, float(limit)))
    return bounds


def log_verdict(path, status):
    """None when the run ended with BENCH PASS and status 0, else what ended it."""
    log = Path(path)
    if not log.is_file():
        return "no log"
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if errors:
        return errors[0]
    if status == TIMEOUT_STATUS:
        return "time-out"
    if status != 0:
        return f"exit {status}" + (f", last line: {lines[-1]}" if lines else "")
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line: {lines[-1] if lines else '(none)'}"
    return None


def judge(options):
    """The first failing check of one run, and the open fractions of its gates."""
    groups = json.loads(Path(options.groups).read_text())
    if groups["faults"]:
        return f"rtl: {groups['faults'][0]}", []
    problem = log_verdict(options.rev3_log, options.rev3_status)
    if problem:
        return f"revision 3 run: {problem}", []
    bench = log_verdict(options.lp_log, options.lp_status)
    try:
        old = read_record(options.rev3_record)
        new = read_record(options.lp_record)
    except (OSError, ValueError) as error:
        return f"bench: {bench}" if bench else f"record: {error}", []
    reason, fractions = judge_records(groups, old, new, options)
    if reason or bench:
        return reason or f"bench: {bench}", fractions
    return None, fractions


def judge_records(groups, old, new, options):
    """The gating checks over the cycles that both runs reached, then the ports and the bounds."""
    ports_old, ports_new = old.get(("ports", "dut")), new.get(("ports", "dut"))
    if not ports_old or not ports_new:
        return "record: no port record", []
    cycles = min(count for count, _ in list(old.values()) + list(new.values()))
    mask = (1 << cycles) - 1
    old = {key: (count, value & mask if kind != "ports" else value) for (key, (count, value)), kind
           in zip(old.items(), (key[0] for key in old))}
    new = {key: (count, value & mask if kind != "ports" else value) for (key, (count, value)), kind
           in zip(new.items(), (key[0] for key in new))}

    opens = {where: value for (kind, where), (_, value) in new.items() if kind == "open"}
    for group in groups["groups"]:
        if group["kind"] != "sram":
            continue
        if not any(fnmatch.fnmatchcase(where, f"*.{group['gate']}") for where in opens):
            return f"record: no gate {group['module']}.{group['gate']} in the run", []
    srams = sorted(where for kind, where in new if kind == "ce")
    if not srams:
        return "record: no SRAM in the run", []
    for where in srams:
        if f"{where}.u_gate" not in opens:
            return f"sram: {where} has no gate u_gate", []
        pin = new[("pin", where)][1]
        for run, ce in (("patched", new[("ce", where)][1]),):
            if ce is None:
                return f"record: no chip enable of {where} in revision 3", []
            missed = ce & ~pin
            if missed:
                return (f"sram: {where} ce_in high ({run}) with its clock pin held on {ones(missed)} cycles, "
                        f"first {first_bit(missed)}"), []

    for (kind, where), (_, changed) in sorted(old.items()):
        if kind != "change":
            continue
        if "@" in where:
            instance, gate = where.split(".@")
            parts = instance.split(".")[:-1]
            while parts and ".".join(parts + [gate]) not in opens:
                parts.pop()
            where = ".".join(parts + [gate])
            where = where if where in opens else f"{instance} behind {gate}"
        if where not in opens:
            parent, _, gate = where.rpartition(".")
            inner = [name for name in opens if re.fullmatch(re.escape(parent) + r"\.[^.]+\." + re.escape(gate), name)]
            if len(inner) == 1:
                where = inner[0]
            elif not inner and any(group.get("conditional") and group["gate"] == gate for group in groups["groups"]):
                continue
        if where not in opens:
            return f"record: no gate {where} in the patched run", []
        missed = changed & ~opens[where]
        if missed:
            return (f"group: {where} closed on {ones(missed)} cycles on which its registers change in "
                    f"revision 3, first {first_bit(missed)}"), []
    for where in srams:
        ce = old.get(("ce", where), (0, None))[1]
        if ce is None:
            return f"record: no chip enable of {where} in revision 3", []
        missed = ce & ~new[("pin", where)][1]
        if missed:
            return (f"sram: {where} ce_in high (revision 3) with its clock pin held on {ones(missed)} cycles, "
                    f"first {first_bit(missed)}"), []
    checked = {where for kind, where in old if kind == "change"}
    for group in groups["groups"]:
        probed = group["registers"] or "split" in group or any(child["registers"] for child in group.get("children", []))
        if probed and not any(where.endswith(f"{group['gate']}") for where in checked):
            return f"record: no changes recorded for {group['module']}.{group['gate']}", []

    if ports_old[0] != ports_new[0]:
        return f"ports: {ports_old[0]} cycles in revision 3, {ports_new[0]} patched", []
    if ports_old[1] != ports_new[1]:
        return "ports: the outputs differ from revision 3", []
    for key, (count, _) in list(old.items()) + list(new.items()):
        if count != cycles:
            return f"record: {key[0]} {key[1]} has {count} cycles, not {cycles}", []
    fractions = [(where, ones(value) / cycles) for where, value in sorted(opens.items())]
    if options.bounds:
        bounds = read_bounds(options.bounds)
        for where, fraction in fractions:
            limits = [limit for pattern, limit in bounds if pattern == where]
            if not limits:
                return f"bound: no open bound committed for {where}", fractions
            if fraction > limits[0]:
                return f"bound: {where} open on {fraction:.4f} of the cycles, above {limits[0]:.4f}", fractions
        stale = sorted({pattern for pattern, _ in bounds} - set(opens))
        if stale:
            return f"bound: {stale[0]} has a bound but no gate in the run", fractions
    return None, fractions


def command_judge(options):
    reason, fractions = judge(options)
    verdict = "FAIL" if reason else "PASS"
    with open(options.verdicts, "a") as out:
        out.write(f"{options.simulator}\t{options.run}\t{verdict}\t{reason or ''}\n")
    if options.fractions and fractions:
        with open(options.fractions, "w") as out:
            out.write("gate\topen\n")
            for where, fraction in fractions:
                out.write(f"{where}\t{fraction:.4f}\n")
    print(f"{options.simulator} {options.run} {verdict} {reason or ''}".rstrip())
    return 0


def command_bounds(options):
    """The bounds file from the open fractions of a clean workload run."""
    rows = [line.split("\t") for line in Path(options.fractions).read_text().splitlines()[1:]]
    if not rows or any(len(row) != 2 for row in rows):
        print(f"gating: cannot read the fractions in {options.fractions}")
        return 1
    width = max(len(where) for where, _ in rows) + 2
    lines = [line for line in BOUNDS_HEAD.splitlines()]
    for where, fraction in rows:
        limit = math.ceil(round((float(fraction) * 1.1 + 0.0002) * 10000, 6)) / 10000
        lines.append(f"{where.ljust(width)}{limit:.4f}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"gating: {len(rows)} bounds written to {options.out}")
    return 0


BOUNDS_HEAD = """# written by tests/gating/gating.py bounds (make lp-gating-bounds)
# Highest open fraction of each gate over the workload, by its path under
# dut: the fraction of the clean four-state run plus 10% and 0.0002, rounded
# up. A gate stuck open reaches 1.0, and the small margin also fails a gate
# of rare loads that opens on every register write. Verilator starts in two
# states and opens some gates on up to 6 more cycles of the 59,519, which
# the margin takes."""


def command_groups(options):
    groups, faults = find_groups(options.lp, options.rev3, read_register_map(options.map))
    Path(options.out).write_text(json.dumps({"groups": groups, "faults": faults}, indent=1) + "\n")
    for group in groups:
        tail = f", {len(group['unchecked'])} not in revision 3" if group["unchecked"] else ""
        for child in group.get("children", []):
            tail += f", {len(child['registers'])} in {child['instance']} ({child['module']})"
        if "split" in group:
            tail += f", one slot of {' '.join(group['split']['arrays'])} for each {group['split']['scope']}"
        print(f"gating: {group['module']}.{group['gate']} {'new' if group['new'] else 'revision 3'}, "
              f"enable {group['enable']}, {len(group['registers'])} registers{tail}")
    for fault in faults:
        print(f"gating: {fault}")
    return 0


def command_bind(options):
    write_bind(json.loads(Path(options.groups).read_text())["groups"], options.out)
    return 0


def command_expect(options):
    """Every run PASS for the clean RTL, or the named run failing first on the named check for a wrong one."""
    rows = [line.split("\t") for line in Path(options.verdicts).read_text().splitlines()] \
        if Path(options.verdicts).is_file() else []
    named = {}
    if options.expected:
        for line in Path(options.expected).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                patch, rest = line.split(None, 1)
                if patch.removesuffix(".patch") == options.name:
                    run, check = rest.split(", ", 1)
                    named[run] = check.strip()
        if not named:
            print(f"{options.name}: the expected file names no run")
            return 1
    bad = []
    if len(rows) != options.runs:
        bad.append(f"{len(rows)} verdicts, expected {options.runs}")
    for simulator, run, verdict, reason in rows:
        if run in named:
            if verdict != "FAIL" or not reason.startswith(named[run]):
                bad.append(f"{simulator} {run}: {verdict} {reason}, expected to fail on: {named[run]}")
        elif not options.expected and verdict != "PASS":
            bad.append(f"{simulator} {run}: {verdict} {reason}")
    missing = sorted(set(named) - {row[1] for row in rows})
    bad.extend(f"no verdict of the run {run}" for run in missing)
    for line in bad:
        print(f"{options.name}: {line}")
    print(f"{options.name}: {'as expected' if not bad else 'NOT as expected'}, {len(rows)} runs")
    return 1 if bad else 0


def enable_terms(group, text):
    """The terms of a gate's enable: the OR terms of its assignment, or the connection itself."""
    name = group["enable"]
    match = re.search(r"\bassign\s+" + re.escape(name) + r"\s*=\s*(.*?);", text, flags=re.S) \
        if re.fullmatch(IDENT, name) else None
    if not match:
        return []
    terms = split_terms(match.group(1), "|")
    return terms if len(terms) > 1 else [term for term in split_terms(match.group(1), "&") if len(term) > 0]


def split_terms(expression, operator):
    """The operands of a binary OR or AND at the top level of an expression."""
    terms, depth, start = [], 0, 0
    i = 0
    while i < len(expression):
        char = expression[i]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char == operator and expression[start:i].strip() and expression[i + 1:i + 2] != "=":
            step = 2 if expression.startswith(operator * 2, i) else 1
            terms.append(expression[start:i].strip())
            start = i + step
            i += step - 1
        i += 1
    terms.append(expression[start:].strip())
    return terms


def command_mutants(options):
    """Stuck-0, stuck-1 and inverted forms of every enable of a new gate and of each of its OR terms, or of its
    AND factors where it has no OR."""
    groups = json.loads(Path(options.groups).read_text())["groups"]
    rows = []
    for group in groups:
        if not group["new"]:
            continue
        text = strip_comments(Path(group["file"]).read_text())
        where = f"{group['module']}.{group['gate']}"
        sites = [("enable", group["enable"])] + [(f"term{i}", term) for i, term in
                                                 enumerate(enable_terms(group, text))]
        for label, term in sites:
            if label != "enable" and len(sites) == 2:
                continue
            for form, replacement in (("stuck0", "1'b0"), ("stuck1", "1'b1"), ("inverted", f"!({term})")):
                rows.append({"name": f"{group['module']}.{group['gate']}.{label}.{form}", "form": form,
                             "file": group["file"],
                             "module": group["module"], "gate": group["gate"], "site": label, "term": term,
                             "replacement": replacement, "where": where})
    Path(options.out).write_text(json.dumps(rows, indent=1) + "\n")
    print(f"gating: {len(rows)} mutants of {sum(1 for group in groups if group['new'])} new gates")
    return 0


def command_mutate(options):
    """Apply one mutant to the copy of its file under the source folder."""
    rows = json.loads(Path(options.list).read_text())
    row = rows[options.index]
    target = Path(options.src) / "rtl" / Path(row["file"]).name
    text = target.read_text()
    start = re.search(r"\bmodule\s+" + re.escape(row["module"]) + r"\b", text).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    named = re.fullmatch(IDENT, row["term"]) and re.search(r"\bassign\s+" + re.escape(row["term"]) + r"\s*=", body)
    if row["site"] == "enable" and named:
        pattern = re.compile(r"(\bassign\s+" + re.escape(row["term"]) + r"\s*=\s*)[^;]*?(\s*;)", flags=re.S)
        if row["form"] == "inverted":
            rhs = re.search(r"\bassign\s+" + re.escape(row["term"]) + r"\s*=\s*([^;]*?)\s*;", body, flags=re.S).group(1)
            row["replacement"] = f"!({rhs})"
    elif row["site"] == "enable":
        pattern = re.compile(r"(\brsu_clock_gate\s+" + re.escape(row["gate"]) + r"\s*\([^;]*?\.enable\s*\()"
                             + re.escape(row["term"]) + r"(\s*\))", flags=re.S)
    else:
        enable = re.search(r"\brsu_clock_gate\s+" + re.escape(row["gate"]) + r"\s*\([^;]*?\.enable\s*\(\s*("
                           + IDENT + r")", body, flags=re.S).group(1)
        pattern = re.compile(r"(\bassign\s+" + re.escape(enable) + r"\s*=[^;]*?)" + re.escape(row["term"])
                             + r"()", flags=re.S)
    mutated, count = pattern.subn(lambda match: match.group(1) + row["replacement"] + match.group(2), body, count=1)
    if count != 1:
        print(f"gating: mutant {row['name']} found no site")
        return 1
    target.write_text(text[:start] + mutated + text[end:])
    print(row["name"])
    return 0 if mutated != body else 1


def command_survivors(options):
    """Every surviving mutant must be named, with its reason, in the survivors file."""
    rows = [line.split("\t") for line in Path(options.verdicts).read_text().splitlines()]
    named = {}
    for line in Path(options.survivors).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(None, 1)
            named[name] = reason
    survivors = [row[0] for row in rows if row[1] == "SURVIVED"]
    unexplained = [name for name in survivors if name not in named] + [row[0] for row in rows
                                                                       if row[1] == "NOT APPLIED"]
    stale = sorted(set(named) - set(survivors))
    for name in survivors:
        print(f"gating: survivor {name}: {named.get(name, 'no reason given')}")
    for name in stale:
        print(f"gating: {name} is in the survivors file but did not survive")
    print(f"gating: {len(rows) - len(survivors)} of {len(rows)} mutants caught, {len(survivors)} survived, "
          f"{len(unexplained)} without a reason")
    return 1 if unexplained or stale or not rows else 0


PROOF = """read_slang --top {module} {models} {files}
prep -top {module}
memory_map
rename {module} gold
design -stash gold
read_slang --top {module} {mutant_models} {mutant_files}
prep -top {module}
memory_map
rename {module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple
equiv_induct
equiv_status -assert
"""


def command_prove(options):
    """Equivalence of one mutant's module with the patched one, each flattened with the cell models. The gated
    clocks are matched by name, so the proof holds only where every gated clock of the mutant equals the patched
    one, and a mutant that changes a gated clock fails."""
    rows = json.loads(Path(options.mutants).read_text())
    found = [index for index, row in enumerate(rows) if row["name"] == options.name]
    if len(found) != 1:
        print(f"gating: {options.name} is not one mutant of {options.mutants}")
        return 1
    row = rows[found[0]]
    out = Path(options.out)
    src = out / "src"
    src.mkdir(parents=True)
    (src / "rtl").mkdir()
    for path in options.files:
        (src / "rtl" / Path(path).name).write_text(Path(path).read_text())
    sys.stdout = open(out / "mutate.log", "w")
    status = command_mutate(argparse.Namespace(list=options.mutants, index=found[0], src=str(src)))
    sys.stdout = sys.__stdout__
    if status:
        print(f"gating: {options.name} not applied")
        return 1
    script = PROOF.format(module=row["module"], models=" ".join(options.models), files=" ".join(options.files),
                          mutant_models=" ".join(options.models),
                          mutant_files=" ".join(str(src / "rtl" / Path(path).name) for path in options.files))
    (out / "proof.ys").write_text(script)
    try:
        result = subprocess.run([options.yosys, "-q", "-l", str(out / "proof.log"), str(out / "proof.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=options.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"gating: {options.name} NOT PROVEN, no answer after {options.timeout} s")
        return 1
    log = (out / "proof.log").read_text(errors="replace") if (out / "proof.log").is_file() else ""
    counts = re.findall(r"Found (\d+) \$equiv cells in equiv", log)
    if status != 0 or "Equivalence successfully proven!" not in log:
        unproven = re.findall(r"Unproven \$equiv \S+ (\S+)", log)
        print(f"gating: {options.name} NOT PROVEN, exit {status}, first unproven {unproven[0] if unproven else '?'}")
        return 1
    print(f"gating: {options.name} equivalent, {counts[-1] if counts else '?'} signals of {row['module']} proven")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups")
    groups.add_argument("--lp", nargs="+", required=True)
    groups.add_argument("--rev3", nargs="+", required=True)
    groups.add_argument("--out", required=True)
    groups.add_argument("--map")
    bind = commands.add_parser("bind")
    bind.add_argument("groups")
    bind.add_argument("out")
    one = commands.add_parser("judge")
    for name in ("groups", "simulator", "run", "rev3_log", "lp_log", "rev3_record", "lp_record", "verdicts"):
        one.add_argument(f"--{name.replace('_', '-')}", dest=name, required=True)
    one.add_argument("--rev3-status", type=int, required=True)
    one.add_argument("--lp-status", type=int, required=True)
    one.add_argument("--bounds")
    one.add_argument("--fractions")
    expect = commands.add_parser("expect")
    expect.add_argument("name")
    expect.add_argument("verdicts")
    expect.add_argument("runs", type=int)
    expect.add_argument("expected", nargs="?")
    mutants = commands.add_parser("mutants")
    mutants.add_argument("groups")
    mutants.add_argument("out")
    mutate = commands.add_parser("mutate")
    mutate.add_argument("list")
    mutate.add_argument("index", type=int)
    mutate.add_argument("src")
    bounds = commands.add_parser("bounds")
    bounds.add_argument("fractions")
    bounds.add_argument("out")
    prove = commands.add_parser("prove")
    prove.add_argument("--mutants", required=True)
    prove.add_argument("--name", required=True)
    prove.add_argument("--files", nargs="+", required=True)
    prove.add_argument("--models", nargs="+", required=True)
    prove.add_argument("--out", required=True)
    prove.add_argument("--yosys", default="yosys")
    prove.add_argument("--timeout", type=int, default=600)
    survivors = commands.add_parser("survivors")
    survivors.add_argument("verdicts")
    survivors.add_argument("survivors")
    options = parser.parse_args()
    return {"prove": command_prove, "bounds": command_bounds, "survivors": command_survivors, "groups": command_groups, "bind": command_bind, "judge": command_judge, "expect": command_expect,
            "mutants": command_mutants, "mutate": command_mutate}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
