#!/usr/bin/env python3
"""Deliberate test bug: moves one port's timing in a copy of a block timing model.

    python3 tests/faults/handoff_timing_move_value.py build/handoff/tld_SS.lib [--out DAMAGED.lib]

Every delay and check table of the pin's arcs is shifted by --shift ps, so
the port's slack in the model moves by that much. Without --out the file is
damaged in place, which only a copy of the build may see.
"""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unclosed group at %d" % start)


def shifted(values, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda number: "%.2f" % (float(number.group()) + shift), values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("--out")
    parser.add_argument("--pin", default="s_axil_rdata[3]")
    parser.add_argument("--shift", type=float, default=-30.0)
    arguments = parser.parse_args()
    text = Path(arguments.lib).read_text()

    pin = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        print("no pin %s in %s" % (arguments.pin, arguments.lib))
        return 1
    end = group_end(text, pin.start())
    body = text[pin.start():end]
    pattern = re.compile(r"\b(%s)\(\w+\)\s*\{\s*values\((.*?)\);" % "|".join(TABLES), re.S)
    moved, count = pattern.subn(
        lambda table: table.group().replace(table.group(2), shifted(table.group(2), arguments.shift)), body)
    if count == 0:
        print("pin %s has no delay or check table" % arguments.pin)
        return 1
    Path(arguments.out or arguments.lib).write_text(text[:pin.start()] + moved + text[end:])
    print("moved %d tables of %s by %+.1f ps into %s"
          % (count, arguments.pin, arguments.shift, arguments.out or arguments.lib))
    return 0


if __name__ == "__main__":
    sys.exit(main())
