#!/usr/bin/env python3
"""Writes the patched copy's design.json with its paths from the project root."""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["defines"] = {"TLD_CASES": f'"{prefix}/tests/cases/"'}
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
