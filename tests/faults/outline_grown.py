#!/usr/bin/env python3
# deliberate test bug: widens the die of a DEF by one 2.16 um step, as a
# floorplan that follows the netlist would after a larger synthesis.
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
if not match:
    sys.exit(f"{path}: no DIEAREA line")
width = int(match.group(1)) + 2160
text = text[:match.start()] + f"DIEAREA ( 0 0 ) ( {width} {match.group(2)} ) ;" + text[match.end():]
open(path, "w").write(text)
