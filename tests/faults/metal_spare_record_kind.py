#!/usr/bin/env python3
# deliberate test bug: gives the first taken spare of a change record the
# wrong kind, as a record written from a stale group list would.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for number, line in enumerate(lines):
    match = re.match(r"(\s*taken\s+\S+\s+\S+\s+)(\S+)(\s.*)$", line)
    if match:
        kind = "inv" if match.group(2) != "inv" else "buf2"
        lines[number] = f"{match.group(1)}{kind}{match.group(3)}"
        break
else:
    sys.exit(f"{path}: no taken line")
open(path, "w").write("\n".join(lines))
print(f"line {number + 1}: kind {match.group(2)} recorded as {kind}")
