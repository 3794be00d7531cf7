#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF of rsu."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM"))

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"vt_share: no COMPONENTS in {path}")
        return DEF_COMPONENT.findall(section[1])
    return VERILOG_INSTANCE.findall(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--max-pct", type=float, default=28.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    counts = Counter()
    physical = 0
    other = Counter()
    for master in masters(arguments.design):
        found = CELL.match(master)
        if not found:
            if master not in ("module", "primitive"):
                other[master] += 1
        elif PHYSICAL.match(master):
            # left out, so that the placed and the filled final netlist give one figure
            physical += 1
        else:
            counts[found[2]] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"vt_share: no standard cell found in {arguments.design}")
    share = 100.0 * counts["SL"] / total

    lines = [f"design {arguments.design}", f"{'flavour':<8} {'cells':>8} {'share':>8}"]
    for suffix, name in FLAVOURS:
        lines.append(f"{name:<8} {counts[suffix]:>8} {100.0 * counts[suffix] / total:>7.2f}%")
    lines.append(f"{'total':<8} {total:>8}")
    lines.append(f"left out: {physical} physical cells, "
                 + (", ".join(f"{count} {name}" for name, count in sorted(other.items())) or "no macro"))
    verdict = "PASS" if share <= arguments.max_pct else "FAIL"
    lines.append(f"FIGURE slvt_share_pct {share:.2f}")
    lines.append(f"vt_share: {verdict}, SLVT {share:.2f}% of {total} cells, limit {arguments.max_pct:g}%")
    result = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(result)
    print(result, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
