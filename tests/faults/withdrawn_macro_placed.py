#!/usr/bin/env python3
# deliberate test bug: puts one withdrawn fakeram_256x128 into a DEF's
# components, as a stale memory map would.
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
if not match:
    sys.exit(f"{path}: no COMPONENTS section")
count = int(match.group(1)) + 1
line = "    - u_withdrawn fakeram_256x128 + PLACED ( 0 0 ) N ;"
text = text[:match.start()] + f"COMPONENTS {count} ;\n{line}" + text[match.end():]
open(path, "w").write(text)
