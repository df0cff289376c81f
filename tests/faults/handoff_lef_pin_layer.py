#!/usr/bin/env python3
"""Deliberate test bug: puts the first signal pin of a LEF abstract one
metal layer up (M7 goes down). Edits LEF in place, or writes --out."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.lef) as handle:
    text = handle.read()

pin = re.search(r"PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER M(\d) ;", text)
if pin is None:
    raise SystemExit("handoff_lef_pin_layer: no signal pin with a metal layer in %s" % options.lef)
level = int(pin.group(2))
other = level + 1 if level < 7 else level - 1
start, end = pin.span(2)
text = text[:start] + str(other) + text[end:]

with open(options.out or options.lef, "w") as handle:
    handle.write(text)
print("handoff_lef_pin_layer: pin %s moved from M%d to M%d in %s"
      % (pin.group(1), level, other, options.out or options.lef))
