#!/usr/bin/env python3
"""Deliberate test bug: moves the first signal pin of a LEF abstract by one
M5 track (0.048 um) along its edge. Edits LEF in place, or writes --out."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.lef) as handle:
    text = handle.read()

# A pin is deeper than it is wide, so its narrow side runs along the edge.
pin = re.search(r"PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;.*?(RECT\s+(\S+) (\S+) (\S+) (\S+) ;)", text, re.S)
if pin is None:
    raise SystemExit("handoff_lef_moved_pin: no signal pin with a RECT in %s" % options.lef)
x1, y1, x2, y2 = (float(value) for value in pin.group(3, 4, 5, 6))
if x2 - x1 < y2 - y1:
    x1, x2 = x1 + 0.048, x2 + 0.048
else:
    y1, y2 = y1 + 0.048, y2 + 0.048
moved = "RECT  %s ;" % " ".join("%.3f" % value for value in (x1, y1, x2, y2))
text = text[:pin.start(2)] + moved + text[pin.end(2):]

with open(options.out or options.lef, "w") as handle:
    handle.write(text)
print("handoff_lef_moved_pin: moved pin %s by 0.048 um in %s" % (pin.group(1), options.out or options.lef))
