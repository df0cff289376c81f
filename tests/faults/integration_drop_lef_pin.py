#!/usr/bin/env python3
"""Deliberate test bug: drops one pin from a copy of the block's LEF abstract.

    python3 tests/faults/integration_drop_lef_pin.py build/handoff/tld.lef [--out DAMAGED.lef]

Without --out the file is damaged in place, which only a copy of
the build may see.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--out")
    parser.add_argument("--pin", default="m_axi_rdata[5]")
    arguments = parser.parse_args()
    text = Path(arguments.lef).read_text()

    name = re.escape(arguments.pin)
    damaged, count = re.subn(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$\n?" % (name, name), "", text,
                             count=1, flags=re.S | re.M)
    if count == 0:
        print("no pin %s in %s" % (arguments.pin, arguments.lef))
        return 1
    Path(arguments.out or arguments.lef).write_text(damaged)
    print("dropped pin %s into %s" % (arguments.pin, arguments.out or arguments.lef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
