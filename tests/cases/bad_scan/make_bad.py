# Deliberate scan faults for the self-test of the shift simulation: chain 7 is
# cut before its 300th flop, scan_in[9] and scan_in[10] trade places, and the
# 100th flop of chain 12 is taken out of its chain.

import argparse
import re
from pathlib import Path


def chain_flops(report, index):
    flops = []
    current = None
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^chain (\d+) ", line)
        if match:
            current = int(match[1])
        elif current == index and line.startswith("  "):
            flops.append(line.strip().replace("\\", ""))
    return flops


def instance_span(text, name):
    match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"make_bad: {name} not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\((\\\S+ |[^)]*)\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\((\\\S+ |[^)]*)\)", text[start:end])[1]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
text = Path(arguments.netlist).read_text()

# chain 7: the 300th flop's scan input left open
cut = chain_flops(arguments.chains, 7)[299]
text = set_pin(text, cut, "SI", "")

# scan_in[9] and scan_in[10] swapped at every load
text = re.sub(r"\bscan_in\[(9|10)\]", lambda match: "scan_in[%s]" % ("10" if match[1] == "9" else "9"), text)

# chain 12: the 101st flop takes the 99th flop's output, so the 100th drops out
flops = chain_flops(arguments.chains, 12)
text = set_pin(text, flops[100], "SI", get_pin(text, flops[98], "QN"))
text = set_pin(text, flops[99], "SI", "")

Path(arguments.out).write_text(text)
print(f"make_bad: chain 7 cut at {cut}, scan_in[9] and scan_in[10] swapped, {flops[99]} taken out of chain 12")
