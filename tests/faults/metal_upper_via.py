#!/usr/bin/env python3
"""Deliberate test bug: a V4 via on the first new net of a metal-only change.

    tests/faults/metal_upper_via.py FINAL.def CHANGE.txt OUT.def
"""

import re
import sys

source, record, out = sys.argv[1:4]
nets = [line.split()[1] for line in open(record) if line.startswith("new ")]
if not nets:
    sys.exit("metal_upper_via: no new net in %s" % record)
text = open(source).read()
match = re.search(r"\n\s*- %s .*?\+ ROUTED (M\d) \( (\d+) (\d+) \)" % re.escape(nets[0]), text, re.S)
if not match:
    sys.exit("metal_upper_via: no routing for %s" % nets[0])
x, y = match.group(2), match.group(3)
at = match.end()
text = text[:at] + " NEW M4 ( %s %s ) VIA45" % (x, y) + text[at:]
open(out, "w").write(text)
print("metal_upper_via: VIA45 at (%s %s) on %s" % (x, y, nets[0]))
