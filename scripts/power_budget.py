#!/usr/bin/env python3
"""Power of rsu by unit and by kind, from a per-instance power table and the
netlist, and the cell models of a gate-level run for the power estimate."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ("sram clock pin", "sram rest", "sram locked add", "registers", "clock gates", "clock buffers",
         "combinational")
SHORT = {"sram clock pin": "sram clk", "sram rest": "sram rest", "sram locked add": "sram add",
         "registers": "regs", "clock gates": "icg", "clock buffers": "clk buf", "combinational": "comb"}
UNASSIGNED = "unassigned"
QUIET_TOGGLES = 1e7

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)")


def library_cells(paths):
    """{cell: (output pins, kind)} from Liberty, kind one of register, clock_gate, macro, logic."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(found.start(), found[1]) for found in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            outputs = set()
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[group.end():group.end() + 3000])
                if direction and direction[1] in ("output", "inout"):
                    outputs.add(group[2])
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M):
                kind = "register"
            elif re.search(r"is_macro_cell\s*:\s*true|memory\s*\(", body) or name.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "logic"
            cells[name] = (outputs, kind)
    return cells


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """{instance: (cell, {pin: [nets]})} of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [plain(part) for part in re.split(r",\s*", expression[1:-1]) if part.strip()]
            else:
                nets = [plain(expression)] if expression else []
            pins[pin] = nets
        instances[plain(name)] = (cell, pins)
    return instances


def clock_network(instances, cells, clock_ports):
    """Instances whose every output lies on a clock, traced from the clock ports through logic and gates."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = cells.get(cell, (set(), ""))[0]
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads[net].append((name, pin))
    clocked_nets = set(clock_ports)
    front = list(clock_ports)
    on_clock = set()
    while front:
        net = front.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            outputs, kind = cells.get(cell, (set(), "logic"))
            if kind in ("register", "macro") or (kind == "clock_gate" and pin != "CLK"):
                continue
            on_clock.add(name)
            for output in outputs:
                for driven in pins.get(output, ()):
                    if driven not in clocked_nets:
                        clocked_nets.add(driven)
                        front.append(driven)
    return {name for name in on_clock
            if all(net in clocked_nets for output in cells[instances[name][0]][0]
                   for net in instances[name][1].get(output, ()))}


def unit_of(name, cell, pins, outputs):
    found = UNIT.match(name)
    if found:
        return found[1]
    for output in sorted(outputs):
        for net in pins.get(output, ()):
            found = UNIT.match(net)
            if found:
                return found[1]
    return UNASSIGNED


def load_units(instances, cells, wanted):
    """{instance: Counter of units} for the wanted instances, by the named cells their outputs reach through flat logic."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = cells.get(cell, (set(), ""))[0]
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads[net].append(name)

    def outputs_of(name):
        cell, pins = instances[name]
        return [net for output in cells.get(cell, (set(), ""))[0] for net in pins.get(output, ())]

    # post-order walk over nets, iterative because cones run deeper than the
    # recursion limit; a net met again while open (a loop) adds nothing
    reached = {}
    for start in {net for name in wanted for net in outputs_of(name)}:
        if start in reached:
            continue
        reached[start] = None
        stack = [(start, iter([net for name in loads.get(start, ()) if not UNIT.match(name)
                               for net in outputs_of(name)]))]
        while stack:
            net, children = stack[-1]
            child = next(children, None)
            if child is not None:
                if child not in reached:
                    reached[child] = None
                    stack.append((child, iter([output for name in loads.get(child, ()) if not UNIT.match(name)
                                               for output in outputs_of(name)])))
                continue
            stack.pop()
            counts = Counter(UNIT.match(name)[1] for name in loads.get(net, ()) if UNIT.match(name))
            for name in loads.get(net, ()):
                if not UNIT.match(name):
                    for output in outputs_of(name):
                        counts.update(reached.get(output) or {})
            reached[net] = counts
    return {name: sum((reached[net] for net in outputs_of(name)), Counter()) for name in wanted}


def read_instances(path):
    """{instance: (cell, internal, switching, leakage)} from a table or from the analyser's report by instance."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:5] == ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
                except (IndexError, ValueError):
                    raise SystemExit(f"power_budget: {path} line {number} does not parse: {line.strip()}")
        else:
            report = [line.split() for line in stream]
            body = [fields for fields in report if len(fields) == 5 and not fields[0].startswith(("-", "Power"))]
            for fields in body:
                try:
                    rows[fields[4].replace("\\", "")] = (None, *map(float, fields[:3]))
                except ValueError:
                    raise SystemExit(f"power_budget: {path} has a row that does not parse: {' '.join(fields)}")
    if not rows:
        raise SystemExit(f"power_budget: no instance in {path}")
    return rows


def read_activity(path):
    """{pin: (transitions per second, duty)}, pins named instance.pin, from the sign-off's annotation
    script or from the estimate's pin table."""
    activity = {}
    script = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    table = re.compile(r"^(\S+)\t(\S+)\t(\S+)")
    for line in Path(path).read_text().splitlines():
        found = script.match(line)
        if found:
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
        elif found := table.match(line):
            activity[found[1].replace("\\", "").replace("/", ".")] = (float(found[2]), float(found[3]))
    if not activity:
        raise SystemExit(f"power_budget: no pin activity in {path}")
    return activity


def clock_pin_energy(path):
    """Mean energy (pJ) of a rise and a fall on the clk pin of an SRAM view."""
    text = Path(path).read_text()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        raise SystemExit(f"power_budget: no clk pin in {path}")
    values = [float(value) for edge in ("rise_power", "fall_power")
              for table in re.findall(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)", pin[1], re.S)
              for value in re.findall(r"[-+0-9.eE]+", table)]
    if len(values) < 2:
        raise SystemExit(f"power_budget: no internal power on the clk pin in {path}")
    return sum(values) / len(values)


def models(arguments):
    """Cell models and file list for a gate-level run of the netlist in the bench."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from scan_shift import cell_models

    netlist = read_netlist(arguments.netlist)
    macros = {Path(model).stem for model in arguments.models}
    masters = {cell for cell, _ in netlist.values()} - macros
    text, missing = cell_models(arguments.cells, masters)
    if missing:
        raise SystemExit(f"power_budget: no model for {', '.join(sorted(missing))}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(text)
    files = [out / "cells.v", *arguments.models, arguments.netlist, arguments.bench]
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    print(f"power_budget: {len(masters)} cell models for {len(netlist)} instances of {arguments.netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("table", help="power by kind and unit")
    step.add_argument("--instances", required=True,
                      help="instance, cell, internal_w, switching_w, leakage_w table, or the analyser's report by instance")
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM views, for pin directions and kinds")
    step.add_argument("--limits", required=True, help="sign-off limits that give power.macro_mw")
    step.add_argument("--activity", help="pin activity: the sign-off's annotation script or the estimate's pin table")
    step.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    step.add_argument("--report", help="report.json whose power figures the table must meet")
    step.add_argument("--compare", help="report.json to set the table beside, without a verdict")
    step.add_argument("--tolerance-pct", type=float, default=0.5)
    step.add_argument("--title", required=True, help="first line of the output")
    step.add_argument("--out")

    step = steps.add_parser("models", help="cell models and file list of a gate-level run")
    step.add_argument("--netlist", required=True)
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--models", nargs="+", required=True, help="the SRAM models")
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return models(arguments) if arguments.step == "models" else table(arguments)


def table(arguments):
    cells = library_cells(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    rows = {name: (cell or netlist.get(name, ("",))[0], *values)
            for name, (cell, *values) in read_instances(arguments.instances).items()}
    adds = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})
    if not adds:
        raise SystemExit(f"power_budget: no power.macro_mw in {arguments.limits}")
    activity = read_activity(arguments.activity) if arguments.activity else {}
    clock_energy = {}
    for path in arguments.liberty:
        name = Path(path).name.split(".")[0]
        if name in adds:
            clock_energy[name] = clock_pin_energy(path)

    missing = [name for name, (cell, internal, switching, leakage) in rows.items()
               if cell not in cells and internal + switching + leakage != 0.0]
    if missing:
        raise SystemExit(f"power_budget: no Liberty for {len(missing)} instances, such as {missing[0]} ({rows[missing[0]][0]})")
    on_clock = clock_network(netlist, cells, arguments.clocks)

    # kind and unit of every instance
    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    registers = Counter()
    quiet = Counter()
    quiet_w = Counter()
    clocked = Counter()
    unassigned = []
    physical = 0
    srams = []
    for name, (cell, internal, switching, leakage) in rows.items():
        if name not in netlist or cell not in cells:
            if internal + switching + leakage != 0.0:
                raise SystemExit(f"power_budget: {name} draws power but is not in {arguments.netlist}")
            physical += 1
            continue
        outputs, kind = cells[cell]
        pins = netlist[name][1]
        unit = unit_of(name, cell, pins, outputs)
        if kind == "macro":
            if cell not in adds:
                raise SystemExit(f"power_budget: no locked add for the SRAM {name} ({cell})")
            rate = activity.get(f"{name}.clk", (None,))[0]
            if rate is None:
                raise SystemExit(f"power_budget: no activity for {name}.clk")
            clock_w = clock_energy[cell] * 1e-12 * rate
            if clock_w > internal * 1.001:
                raise SystemExit(f"power_budget: {name} clock pin {clock_w * 1e3:.3f} mW exceeds its internal power")
            clock_w = min(clock_w, internal)
            power[unit, "sram clock pin"][0] += clock_w
            power[unit, "sram rest"][0] += internal - clock_w
            power[unit, "sram rest"][1] += switching
            power[unit, "sram rest"][2] += leakage
            power[unit, "sram locked add"][0] += adds[cell] / 1e3
            ce = activity.get(f"{name}.ce_in")
            srams.append((name, cell, clock_w, internal - clock_w, switching, leakage, adds[cell], ce))
            continue
        if kind == "clock_gate":
            group = "clock gates"
        elif name in on_clock:
            group = "clock buffers"
        elif kind == "register":
            group = "registers"
            registers[unit] += 1
            # the annotation names a hierarchy with dots where the netlist has a slash
            dotted = name.replace("/", ".")
            if activity and f"{dotted}.CLK" not in activity:
                raise SystemExit(f"power_budget: no activity for {dotted}.CLK")
            clocked[unit] += activity.get(f"{dotted}.CLK", (0.0,))[0] / 2e9
            toggles = max((activity.get(f"{dotted}.{output}", (0.0,))[0] for output in outputs), default=0.0)
            if toggles < QUIET_TOGGLES:
                quiet[unit] += 1
                quiet_w[unit] += internal + switching + leakage
        else:
            group = "combinational"
        if unit == UNASSIGNED:
            unassigned.append((name, group, internal + switching + leakage))
        power[unit, group][0] += internal
        power[unit, group][1] += switching
        power[unit, group][2] += leakage

    def total(unit=None, kind=None, part=None):
        return 1e3 * sum((sum(values) if part is None else values[part])
                         for (row_unit, row_kind), values in power.items()
                         if (unit is None or row_unit == unit) and (kind is None or row_kind == kind))

    lines = [arguments.title, ""]
    width = max(len(kind) for kind in KINDS) + 2

    # by kind
    lines.append("power by kind (mW)")
    lines.append(f"{'kind':<{width}}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    grand = total()
    for kind in KINDS:
        parts = [total(kind=kind, part=part) for part in range(3)]
        lines.append(f"{kind:<{width}}" + "".join(f"{value:>{size}.3f}" for value, size in zip(parts, (10, 11, 10)))
                     + f"{sum(parts):>10.3f}{100 * sum(parts) / grand:>7.1f}%")
    parts = [total(part=part) for part in range(3)]
    lines.append(f"{'total':<{width}}" + "".join(f"{value:>{size}.3f}" for value, size in zip(parts, (10, 11, 10)))
                 + f"{grand:>10.3f}{100.0:>7.1f}%")
    lines.append("")

    # by unit
    units = sorted({unit for unit, _ in power} - {UNASSIGNED}, key=lambda unit: -total(unit))
    if any(unit == UNASSIGNED for unit, _ in power):
        units.append(UNASSIGNED)
    uwidth = max(len(unit) for unit in units) + 2
    lines.append("power by unit (mW), with the unit's register count")
    lines.append(f"{'unit':<{uwidth}}{'regs':>6}" + "".join(f"{SHORT[kind]:>10}" for kind in KINDS)
                 + f"{'leakage':>9}{'total':>9}{'share':>8}")
    for unit in units:
        lines.append(f"{unit:<{uwidth}}{registers[unit]:>6}"
                     + "".join(f"{total(unit, kind):>10.3f}" for kind in KINDS)
                     + f"{total(unit, part=2):>9.3f}{total(unit):>9.3f}{100 * total(unit) / grand:>7.1f}%")
    lines.append(f"{'total':<{uwidth}}{sum(registers.values()):>6}"
                 + "".join(f"{total(kind=kind):>10.3f}" for kind in KINDS)
                 + f"{total(part=2):>9.3f}{grand:>9.3f}{100.0:>7.1f}%")
    lines.append(f"leakage is also held in each kind's column; {physical} physical cells without power left out")
    lines.append(f"unassigned: {total(UNASSIGNED):.3f} mW ({100 * total(UNASSIGNED) / grand:.1f}%) in cells that neither "
                 "carry a unit's name nor drive a net named after one")
    lines.append("")

    # how often each unit's registers are clocked, and those that hardly change
    if activity:
        lines.append(f"registers by unit: mean clock edges a ns at their CLK pins, and those whose outputs toggle "
                     f"less than {QUIET_TOGGLES / 1e9:g} times a ns (quiet)")
        lines.append(f"{'unit':<{uwidth}}{'regs':>6}{'edges/ns':>10}{'quiet':>7}{'quiet mW':>10}{'regs mW':>9}")
        for unit in [unit for unit in units if registers[unit]]:
            lines.append(f"{unit:<{uwidth}}{registers[unit]:>6}{clocked[unit] / registers[unit]:>10.3f}{quiet[unit]:>7}"
                         f"{1e3 * quiet_w[unit]:>10.3f}{total(unit, 'registers'):>9.3f}")
        lines.append(f"{'total':<{uwidth}}{sum(registers.values()):>6}{sum(clocked.values()) / sum(registers.values()):>10.3f}"
                     f"{sum(quiet.values()):>7}{1e3 * sum(quiet_w.values()):>10.3f}{total(kind='registers'):>9.3f}")
    lines.append("")

    # the unassigned share, split by the registers, SRAMs and gates its cells feed
    reach = load_units(netlist, cells, [name for name, _, _ in unassigned])
    split = defaultdict(float)
    for name, group, watts in unassigned:
        counts = reach[name]
        weight = sum(counts.values())
        for unit, count in counts.items():
            split[unit, group] += 1e3 * watts * count / weight
        if not weight:
            split["no unit reached", group] += 1e3 * watts
    reached_units = sorted({unit for unit, _ in split}, key=lambda unit: -sum(split[unit, kind] for kind in KINDS))
    lines.append("unassigned power by the units its cells feed (mW), split by the number of named cells reached")
    flat_kinds = ("clock buffers", "combinational")
    lines.append(f"{'unit':<{uwidth + 4}}" + "".join(f"{SHORT[kind]:>10}" for kind in flat_kinds) + f"{'total':>9}")
    for unit in reached_units:
        lines.append(f"{unit:<{uwidth + 4}}" + "".join(f"{split[unit, kind]:>10.3f}" for kind in flat_kinds)
                     + f"{sum(split[unit, kind] for kind in KINDS):>9.3f}")
    lines.append("")

    # the SRAMs
    lines.append("SRAMs (mW; ce_in high and its toggles in the workload)")
    swidth = max(len(row[0]) for row in srams) + 2
    lines.append(f"{'instance':<{swidth}}{'cell':<17}{'clk pin':>8}{'rest':>8}{'switch':>8}{'leak':>8}{'add':>6}"
                 f"{'total':>8}{'ce_in high':>12}{'ce_in toggles/ns':>18}")
    for name, cell, clock_w, rest, switching, leakage, add, ce in sorted(srams):
        ce_text = f"{100 * ce[1]:>11.1f}%{ce[0] / 1e9:>18.4f}" if ce else f"{'n/a':>12}{'n/a':>18}"
        lines.append(f"{name:<{swidth}}{cell:<17}{clock_w * 1e3:>8.3f}{rest * 1e3:>8.3f}{switching * 1e3:>8.3f}"
                     f"{leakage * 1e3:>8.3f}{add:>6.1f}{(clock_w + rest + switching + leakage) * 1e3 + add:>8.3f}{ce_text}")
    for cell, energy in sorted(clock_energy.items()):
        lines.append(f"{cell}: {energy:.3f} pJ a clock edge on clk, charged whatever ce_in does")
    lines.append("")

    # against the report
    status = 0
    reference = arguments.report or arguments.compare
    if reference:
        figures = json.loads(Path(reference).read_text())["figures"]
        checks = (("power_mw", grand),
                  ("internal_power_mw", total(part=0) - total(kind="sram locked add")),
                  ("switching_power_mw", total(part=1)),
                  ("leakage_power_mw", total(part=2)),
                  ("macro_power_mw", sum(total(kind=kind) for kind in KINDS[:3])),
                  ("sequential_power_mw", total(kind="registers")),
                  ("clock_power_mw", total(kind="clock gates") + total(kind="clock buffers")),
                  ("combinational_power_mw", total(kind="combinational")))
        if arguments.report:
            lines.append(f"against the report (within {arguments.tolerance_pct}%)")
        else:
            lines.append("beside the sign-off's figures")
        lines.append(f"{'figure':<24}{'report':>10}{'table':>10}{'off':>9}{'off mW':>9}")
        for figure, value in checks:
            if figure not in figures:
                lines.append(f"{figure:<24}{'missing':>10}{value:>10.3f}  FAIL")
                status = 1
                continue
            expected = figures[figure]
            off = 100 * (value - expected) / expected if expected else float("inf")
            verdict = "ok" if abs(off) <= arguments.tolerance_pct else "FAIL"
            if arguments.report:
                status |= verdict != "ok"
            lines.append(f"{figure:<24}{expected:>10.3f}{value:>10.3f}{off:>8.2f}%{value - expected:>9.3f}"
                         + (f"  {verdict}" if arguments.report else ""))
        lines.append(f"{'locked SRAM adds':<24}{'':>10}{total(kind='sram locked add'):>10.3f}")
        if arguments.report:
            lines.append("BUDGET " + ("FAIL" if status else "PASS"))

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
