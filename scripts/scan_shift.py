#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist of rsu."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\],.;=:{}])|(//[^\n]*|/\*.*?\*/)|\s+", re.S)

# cells a scan path may pass through, with their inversion
PASS_CELLS = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDFH")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, punct, comment = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        elif number is not None:
            yield number
        elif punct is not None:
            yield punct


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.parse(Path(path).read_text())

    def canon(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def name_at(index):
            # an identifier with an optional bit select
            name = stream[index]
            index += 1
            if index < len(stream) and stream[index] == "[":
                close = stream.index("]", index)
                name += "[" + "".join(stream[index + 1:close]) + "]"
                index = close + 1
            return name, index

        while position < len(stream):
            word = stream[position]
            if word == "endmodule":
                position += 1
            elif word in ("module", "input", "output", "inout", "wire"):
                position = stream.index(";", position) + 1
            elif word == "assign":
                left, position = name_at(position + 1)
                right, position = name_at(position + 1)
                self.alias[left] = right
                position += 1
            else:
                master = word
                instance = stream[position + 1]
                position += 2
                if stream[position] != "(":
                    raise SystemExit(f"scan_shift: cannot read the netlist near {master} {instance}")
                connections = {}
                position += 1
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        position += 1
                        continue
                    if stream[position] == "{":
                        # a bus of a macro, which no chain passes
                        position = stream.index("}", position) + 2
                        continue
                    net, position = name_at(position)
                    if stream[position] != ")":
                        raise SystemExit(f"scan_shift: cannot read pin {pin} of {instance}")
                    connections[pin] = net
                    position += 1
                position += 2
                self.master[instance] = master
                self.pins[instance] = connections
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                self.loads.setdefault(self.canon(net), []).append((instance, pin))

    def fanout(self, net):
        """Scan inputs and nets that a net reaches through buffers and inverters."""
        scan_inputs = []
        reached = [(net, 0)]
        todo = [(net, 0)]
        seen = {net}
        while todo:
            current, parity = todo.pop()
            for instance, pin in self.loads.get(current, []):
                master = self.master[instance]
                if SCAN_FLOPS.match(master) and pin == "SI":
                    scan_inputs.append((instance, parity))
                elif pin == "A" and (PASS_CELLS.match(master) or INVERT_CELLS.match(master)):
                    output = self.pins[instance].get("Y")
                    if output is None:
                        continue
                    output = self.canon(output)
                    if output in seen:
                        continue
                    seen.add(output)
                    step = parity ^ (1 if INVERT_CELLS.match(master) else 0)
                    reached.append((output, step))
                    todo.append((output, step))
        return scan_inputs, reached


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
        if match:
            chains.append({"index": int(match[1]), "clock": match[2], "length": int(match[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def trace(netlist, chains):
    outputs = {netlist.canon(f"scan_out[{chain['index']}]"): chain["index"] for chain in chains}
    for chain in chains:
        index = chain["index"]
        net = netlist.canon(f"scan_in[{index}]")
        flops = []
        inversions = 0
        fault = ""
        while True:
            scan_inputs, reached = netlist.fanout(net)
            ends = [(outputs[name], parity) for name, parity in reached if name in outputs]
            own = [parity for other, parity in ends if other == index]
            if own:
                inversions += own[0]
                if scan_inputs:
                    fault = f"continues into {scan_inputs[0][0]} past scan_out[{index}]"
                break
            if ends:
                fault = f"reaches scan_out[{ends[0][0]}] after {len(flops)} flops"
                break
            if not scan_inputs:
                fault = f"stops after {len(flops)} flops without reaching scan_out[{index}]"
                break
            if len(scan_inputs) > 1:
                fault = f"branches into {len(scan_inputs)} scan inputs after {len(flops)} flops"
                break
            flop, parity = scan_inputs[0]
            if flop in flops:
                fault = f"loops back to {flop}"
                break
            flops.append(flop)
            inversions += parity + 1
            output = netlist.pins[flop].get("QN")
            if output is None:
                fault = f"{flop} drives nothing"
                break
            net = netlist.canon(output)
        chain["traced"] = len(flops)
        chain["inversions"] = inversions
        # where the trace fails, the bench expects one inversion per flop of the report
        chain["inverted"] = inversions % 2 if not fault else chain["length"] % 2
        if not fault and len(flops) != chain["length"]:
            fault = f"{len(flops)} flops in the netlist, {chain['length']} in the report"
        if not fault:
            order = sum(1 for traced, listed in zip(flops, chain["flops"]) if traced != listed)
            if order:
                fault = f"{order} flops out of the report's order"
        chain["fault"] = fault


def cell_models(directory, masters):
    """The kit models RVT cells only, so LVT and SLVT masters get renamed copies."""
    modules = {}
    primitives = {}
    files = sorted(Path(directory).glob("*_RVT_*.v")) + [Path(directory) / "empty.v"]
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match[1], match[0])
    text = ["`timescale 1ns/10ps"]
    text += primitives.values()
    missing = []
    for master in sorted(masters):
        found = VT_SUFFIX.match(master)
        source = found[1] + "R" if found else master
        if source not in modules:
            missing.append(master)
            continue
        body = re.sub(r"^module\s+\w+", f"module {master}", modules[source], count=1)
        text += ["`celldefine", body, "`endcelldefine"]
    return "\n".join(text) + "\n", missing


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    if not chains:
        raise SystemExit(f"scan_shift: no chain in {arguments.chains}")
    trace(netlist, chains)

    # models of the standard cells in use, macros from the project's own models
    macros = {Path(model).stem for model in arguments.models}
    masters = {master for master in netlist.master.values() if master not in macros}
    models, missing = cell_models(arguments.cells, masters)
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing)}")
    (out / "cells.v").write_text(models)

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    shifts = 2 * max(chain["length"] for chain in chains)
    (out / "scan_chains_pkg.sv").write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int SHIFTS = {shifts};\n"
        f"  localparam int SEED = {arguments.seed};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")
    files = [out / "cells.v", *arguments.models, arguments.netlist, out / "scan_chains_pkg.sv", arguments.bench]
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    for chain in chains:
        del chain["flops"]
    (out / "trace.json").write_text(json.dumps({"netlist": str(arguments.netlist), "chains": chains}, indent=1))
    faults = [chain for chain in chains if chain["fault"]]
    print(f"scan_shift: {len(chains)} chains traced in {arguments.netlist}, {len(faults)} with faults")
    for chain in faults:
        print(f"  chain {chain['index']}: {chain['fault']}")


def report(arguments):
    out = Path(arguments.out)
    traced = json.loads((out / "trace.json").read_text())
    chains = traced["chains"]
    log = out / "sim.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    status = (out / "sim.status").read_text().strip() if (out / "sim.status").exists() else "missing"
    simulated = {}
    for match in re.finditer(r"^SHIFT chain (\d+) known (-?\d+) checked (\d+) mismatches (\d+) unknown (\d+)", text, re.M):
        simulated[int(match[1])] = [int(value) for value in match.groups()[1:]]

    lines = [f"netlist {traced['netlist']}",
             f"{'chain':>5} {'clock':>8} {'length':>7} {'traced':>7} {'known':>6} "
             f"{'checked':>8} {'mismatch':>9} {'unknown':>8}  verdict"]
    failed = 0
    for chain in chains:
        index = chain["index"]
        problems = []
        if chain["fault"]:
            problems.append("trace: " + chain["fault"])
        if index not in simulated:
            problems.append("not simulated")
            known = checked = mismatches = unknown = "-"
        else:
            known, checked, mismatches, unknown = simulated[index]
            if known < 0:
                problems.append("output never known")
            elif known != chain["length"]:
                problems.append(f"output known after {known} shifts")
            if mismatches:
                problems.append(f"{mismatches} bits wrong")
            if unknown:
                problems.append(f"{unknown} bits unknown")
            if checked == 0:
                problems.append("no bit checked")
        verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
        failed += bool(problems)
        lines.append(f"{index:>5} {chain['clock']:>8} {chain['length']:>7} {chain['traced']:>7} {known:>6} "
                     f"{checked:>8} {mismatches:>9} {unknown:>8}  {verdict}")
    bench_pass = re.search(r"^SCAN SHIFT PASS", text, re.M) is not None
    simulation_ok = status == "0" and bench_pass
    lines.append(f"simulation: status {status}, " + ("bench passed" if bench_pass else "no pass line from the bench"))
    flops = sum(chain["length"] for chain in chains)
    lines.append(f"scan_shift: {len(chains)} chains, {flops} flops, "
                 + (f"{failed} chains fail" if failed else "every chain shifts"))
    result = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(result)
    print(result, end="")
    return 0 if simulation_ok and not failed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True, help="chain report of the placement")
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--models", nargs="*", default=[], help="macro models")
    step.add_argument("--bench", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = steps.add_parser("report")
    step.add_argument("--out", required=True)
    step.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
