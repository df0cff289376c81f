#!/usr/bin/env python3
# deliberate test bug: moves every other LVT and RVT cell of a DEF to its
# SLVT twin, far past the SLVT share that the plan allows.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
swapped = 0
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_[RL](\s.*)$", line)
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)) and number % 2 == 0:
            lines[number] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
            swapped += 1
if swapped == 0:
    sys.exit(f"{path}: no cell swapped")
open(path, "w").write("\n".join(lines))
