#!/usr/bin/env python3
# deliberate test bug: drops the first removed cell from the [frozen]
# table, as a table left from an older ECO run would.
import sys

path = sys.argv[1]
lines = open(path).readlines()
for index, line in enumerate(lines):
    if line.startswith("  \"") and line.strip().startswith("\"_"):
        del lines[index]
        break
else:
    sys.exit(f"{path}: no removed cell listed")
open(path, "w").writelines(lines)
