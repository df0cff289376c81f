#!/usr/bin/env python3
# deliberate test bug: ties the scan input of the first scan flop in a
# netlist low, which cuts its chain.
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"\.SI\(([^()]+)\)", text)
if not match:
    sys.exit(f"{path}: no scan input")
text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
open(path, "w").write(text)
