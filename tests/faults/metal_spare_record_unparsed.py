#!/usr/bin/env python3
# deliberate test bug: cuts the net off the first pin line of a change
# record, as a record written by a stage that stopped part way would be.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for number, line in enumerate(lines):
    match = re.match(r"(\s*pin\s+\S+\s+\S+)\s+\S+", line)
    if match:
        lines[number] = match.group(1)
        break
else:
    sys.exit(f"{path}: no pin line")
open(path, "w").write("\n".join(lines))
print(f"line {number + 1}: cut to {match.group(1).strip()!r}")
