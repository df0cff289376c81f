#!/usr/bin/env python3
"""Deliberate test bug: drops one timing arc from a copy of a block timing model.

    python3 tests/faults/handoff_timing_drop_arc.py build/handoff/tld_SS.lib [--out DAMAGED.lib]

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
    parser.add_argument("--pin", default="m_axi_rdata[5]")
    parser.add_argument("--type", default="setup_rising")
    arguments = parser.parse_args()
    text = Path(arguments.lib).read_text()

    pin = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        print("no pin %s in %s" % (arguments.pin, arguments.lib))
        return 1
    body_end = group_end(text, pin.start())
    for timing in re.finditer(r"\btiming\(\)\s*\{", text[pin.start():body_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        if re.search(r"\btiming_type\s*:\s*%s\s*;" % arguments.type, text[start:end]):
            Path(arguments.out or arguments.lib).write_text(text[:start] + text[end:])
            print("dropped the %s arc of %s into %s" % (arguments.type, arguments.pin, arguments.out or arguments.lib))
            return 0
    print("pin %s has no %s arc" % (arguments.pin, arguments.type))
    return 1


if __name__ == "__main__":
    sys.exit(main())
