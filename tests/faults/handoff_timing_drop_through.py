#!/usr/bin/env python3
"""Deliberate test bug: drops every arc from one input straight to an output
from a copy of a block timing model.

    python3 tests/faults/handoff_timing_drop_through.py build/repair/handoff/tld_SS.lib [--out DAMAGED.lib]

Without --out the file is damaged in place, which only a copy of
the build may see.
"""

import argparse
import re
import sys
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("--out")
    parser.add_argument("--input", default="cfg_rst_n")
    arguments = parser.parse_args()
    text = Path(arguments.lib).read_text()

    related = re.compile(r'\brelated_pin\s*:\s*"%s"\s*;' % re.escape(arguments.input))
    kept = []
    dropped = 0
    position = 0
    for timing in re.finditer(r"\btiming\(\)\s*\{", text):
        if timing.start() < position:
            continue
        end = group_end(text, timing.start())
        group = text[timing.start():end]
        if related.search(group) and re.search(r"\btiming_type\s*:\s*combinational\s*;", group):
            kept.append(text[position:timing.start()])
            position = end
            dropped += 1
    if dropped == 0:
        print("no arc from %s to an output in %s" % (arguments.input, arguments.lib))
        return 1
    kept.append(text[position:])
    Path(arguments.out or arguments.lib).write_text("".join(kept))
    print("dropped %d arcs from %s into %s" % (dropped, arguments.input, arguments.out or arguments.lib))
    return 0


if __name__ == "__main__":
    sys.exit(main())
