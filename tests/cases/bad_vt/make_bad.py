# Deliberate Vt fault for the self-test of the SLVT count: every third logic
# cell of the netlist becomes its SLVT twin, about 33% against 28% allowed.

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
count = 0


def to_slvt(match):
    global count
    if re.match(r"(TAPCELL|FILLER|DECAP)", match[1].strip()):
        return match[0]
    count += 1
    if count % 3:
        return match[0]
    return f"{match[1]}_ASAP7_75t_SL{match[3]}"


text = re.sub(r"^(\s*\w+)_ASAP7_75t_(R|L)(\s)", to_slvt, Path(source).read_text(), flags=re.M)
Path(target).write_text(text)
print(f"make_bad: {count // 3} of {count} cells turned to SLVT")
