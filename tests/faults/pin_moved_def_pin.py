#!/usr/bin/env python3
"""Deliberate test bug: moves the first single-bit signal pin of a DEF by
48 database units along its edge. Edits the DEF in place, or writes
--out."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.def_file) as handle:
    text = handle.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
pins = re.search(r"^PINS \d+ ;", text, re.M)
pin = re.compile(r"^\s+- ([^\s\[]+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                 re.M).search(text, pins.end() if pins else 0)
if die is None or pin is None:
    raise SystemExit("pin_moved_def_pin: no die or single-bit signal pin in %s" % options.def_file)
x, y = int(pin.group(2)), int(pin.group(3))
left, bottom, right, top = (int(value) for value in die.groups())
if min(x - left, right - x) < min(y - bottom, top - y):
    y += 48
else:
    x += 48
text = text[:pin.start(2)] + "%d %d" % (x, y) + text[pin.end(3):]

with open(options.out or options.def_file, "w") as handle:
    handle.write(text)
print("pin_moved_def_pin: moved pin %s by 0.048 um in %s" % (pin.group(1), options.out or options.def_file))
