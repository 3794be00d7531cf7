# Deliberate slice fault for the self-test of the slice rule: the first 100
# alignment registers of the DEF move 2.16 um east of their slots, which
# leaves about 93.5% of the counted registers within tolerance.

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
moved = 0


def move(match):
    global moved
    if moved >= 100:
        return match[0]
    moved += 1
    return f"{match[1]}{int(match[2]) + 2160}{match[3]}"


text = re.sub(r"^(\s*- \S*align_q\S* \S+ \+ \w+ \( )(\d+)( \d+ \))", move, Path(source).read_text(), flags=re.M)
Path(target).write_text(text)
print(f"make_bad: {moved} alignment registers moved")
