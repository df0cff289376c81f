#!/usr/bin/env python3
"""Writes revision 1.3's design file: revision 1.2's, with every path into
revision 1.2's source or revision 1.1's bench moved to revision 1.3's copy.

    eco/metal_design_json.py REVISION_1_2_DESIGN_JSON COPY OLD_FOLDER...
"""

import json
import sys


def main():
    if len(sys.argv) < 4:
        print("metal_design_json: usage: eco/metal_design_json.py DESIGN_JSON COPY OLD_FOLDER...", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    copy = sys.argv[2].rstrip("/") + "/"
    olds = [folder.rstrip("/") + "/" for folder in sys.argv[3:]]
    unmoved = []

    def moved(path):
        for old in olds:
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
        print("metal_design_json: paths outside %s: %s" % (" ".join(olds), unmoved), file=sys.stderr)
        return 1
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
