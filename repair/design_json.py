#!/usr/bin/env python3
"""Writes revision 1.4's design file: revision 1.3's, with its paths moved to
revision 1.4's copy.

    repair/design_json.py REVISION_1_3_DESIGN_JSON COPY OLD_FOLDER
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        print("design_json: usage: repair/design_json.py DESIGN_JSON COPY OLD_FOLDER", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    copy = sys.argv[2].rstrip("/") + "/"
    old = sys.argv[3].rstrip("/") + "/"
    unmoved = []

    def moved(path):
        if path.startswith(old):
            return copy + path[len(old):]
        unmoved.append(path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["defines"] = {"TLD_CASES": '"%stests/cases/"' % copy}
    design["model"] = moved(design["model"])
    if unmoved:
        print("design_json: paths outside %s: %s" % (old, unmoved), file=sys.stderr)
        return 1

    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
