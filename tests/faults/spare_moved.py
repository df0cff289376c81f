#!/usr/bin/env python3
# deliberate test bug: moves the first spare cell of a DEF one site east,
# as a legalizer would that shifted it beside a new buffer.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
moved = ""
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"(\s*-\s+(spare_\S+)\s+\S+.*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line)
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}"
            moved = match.group(2)
            break
if not moved:
    sys.exit(f"{path}: no spare cell moved")
open(path, "w").write("\n".join(lines))
print(f"moved {moved} by one site")
