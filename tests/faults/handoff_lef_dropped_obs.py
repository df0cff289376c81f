#!/usr/bin/env python3
"""Deliberate test bug: drops the M5 obstruction of a LEF abstract. Edits
LEF in place, or writes --out."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.lef) as handle:
    text = handle.read()

obs = re.search(r"\n\s*OBS\b.*?\n\s*END\b", text, re.S)
layer = obs and re.search(r"\n\s*LAYER M5 ;(\s*RECT [^;]*;)+", obs.group(0))
if layer is None:
    raise SystemExit("handoff_lef_dropped_obs: no OBS on M5 in %s" % options.lef)
start = obs.start() + layer.start()
text = text[:start] + text[obs.start() + layer.end():]

with open(options.out or options.lef, "w") as handle:
    handle.write(text)
print("handoff_lef_dropped_obs: dropped the M5 OBS in %s" % (options.out or options.lef))
