#!/usr/bin/env python3
"""Writes revision 1.2's design file: the 938 MHz grade's, with revision
1.2's source in place of revision 1.1's.

    gated/design_json.py GRADE_DESIGN_JSON REVISION_1_1_SOURCE REVISION_1_2_SOURCE
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        print("design_json: usage: gated/design_json.py DESIGN_JSON OLD_SOURCE NEW_SOURCE", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    old = sys.argv[2].rstrip("/") + "/rtl/"
    new = sys.argv[3].rstrip("/") + "/rtl/"
    moved = [name for name in design["files"] if name.startswith(old)]
    if len(moved) != len(design["files"]):
        print("design_json: files outside %s: %s" % (old, sorted(set(design["files"]) - set(moved))), file=sys.stderr)
        return 1
    design["files"] = [new + name[len(old):] for name in design["files"]]
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
