# Deliberate faults for the self-test of the LEF check, made from a good
# abstract: a die 1 um too high, scan_out[15] left out, s_mv_tvalid on M8,
# m_pix_tlast 1 um inside the east edge, clk USE SIGNAL, rst_n USE CLOCK, a
# VSS shape on M8, M6 obstructed over its pins, M2 open over its upper half
# and an M3 obstruction past the west edge.

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
lines = Path(source).read_text().split("\n")


def pin_range(name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start)


def obstruction_range(layer):
    start = lines.index(f"    LAYER {layer} ;", lines.index("  OBS"))
    end = start + 1
    while lines[end].strip().startswith("RECT"):
        end += 1
    return start, end


size = re.match(r"  SIZE (\S+) BY (\S+) ;", next(line for line in lines if line.startswith("  SIZE")))
width, height = float(size[1]), float(size[2])
lines[lines.index(size[0])] = f"  SIZE {width:g} BY {height + 1:g} ;"

start, end = pin_range("scan_out[15]")
del lines[start:end + 1]

start, end = pin_range("s_mv_tvalid")
for number in range(start, end):
    lines[number] = lines[number].replace("LAYER M4 ;", "LAYER M8 ;")

start, end = pin_range("m_pix_tlast")
for number in range(start, end):
    rect = re.match(r"(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lines[number])
    if rect:
        left, bottom, right, top = (float(value) for value in rect.groups()[1:])
        lines[number] = f"{rect[1]}RECT  {left - 1:g} {bottom:g} {right - 1:g} {top:g} ;"


def set_use(name, old, new):
    start, end = pin_range(name)
    number = lines.index(f"    USE {old} ;", start, end)
    lines[number] = f"    USE {new} ;"


set_use("clk", "CLOCK", "SIGNAL")
set_use("rst_n", "SIGNAL", "CLOCK")

start, end = pin_range("VSS")
port = next(number for number in range(start, end) if lines[number].strip() == "PORT")
lines[port + 1:port + 1] = ["      LAYER M8 ;", "        RECT  10 0.12 11 144 ;", "      LAYER M9 ;"]

start, end = obstruction_range("M6")
lines[start + 1:end] = [f"     RECT  0 0 {width:g} {height:g} ;"]

start, end = obstruction_range("M2")
lines[start + 1:end] = [f"     RECT  0 0 {width:g} {height / 2:g} ;"]

start, end = obstruction_range("M3")
lines[start + 1:start + 1] = ["     RECT  -2 10 0 20 ;"]

Path(target).write_text("\n".join(lines))
print(f"make_bad: ten faults written to {target}")
