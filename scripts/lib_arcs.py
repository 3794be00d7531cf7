#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty models of one cell: every pin's
(related pin, timing type, timing sense) set must be the same in both."""
import re
import sys


def arcs(path):
    text = open(path).read()
    found = set()
    pins = list(re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text))
    if not pins:
        raise SystemExit(f"lib-arcs: no pin in {path}")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}', body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r'timing_type\s*:\s*(\w+)', block)
            sense = re.search(r'timing_sense\s*:\s*(\w+)', block)
            if not related and not kind:
                raise SystemExit(f"lib-arcs: a timing group of pin {match.group(1)} in {path} has neither related pin nor type")
            found.add((match.group(1), related.group(1) if related else '-', kind.group(1) if kind else 'combinational',
                       sense.group(1) if sense else '-'))
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lib_arcs.py REFERENCE.lib OTHER.lib")
    reference = arcs(sys.argv[1])
    other = arcs(sys.argv[2])
    for arc in sorted(reference - other):
        print("lib-arcs: only in", sys.argv[1], *arc)
    for arc in sorted(other - reference):
        print("lib-arcs: only in", sys.argv[2], *arc)
    bypass = [arc for arc in other if arc[1] == 'scan_mode' or arc[0] == 'scan_mode']
    for arc in bypass:
        print("lib-arcs: scan_mode has an arc in", sys.argv[2], *arc)
    same = reference == other and not bypass
    print(f"lib-arcs: {len(reference)} and {len(other)} arcs, {'the same' if same else 'different'}")
    return 0 if same else 1


if __name__ == '__main__':
    sys.exit(main())
