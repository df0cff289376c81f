#!/usr/bin/env python3
"""Lists the arcs of two timing models of one block that differ.

For each pin, related pin and timing type, the largest change of any table
value is reported, in the models' time unit. Arcs only one model has are
listed too. Used for the integration notes of a revision.
"""

import argparse
import re


def arcs(path):
    found = {}
    pin = related = kind = None
    reading = None
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
        if match and pin and related and kind and match.group(1) != "timing":
            reading = (pin, related, kind, match.group(1))
            found[reading] = []
            continue
        if reading and "values" in line or (reading and re.match(r'\s*"', line)):
            found[reading].extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values")[-1]))
        if reading and line.strip().startswith("}"):
            reading = None
        if line.strip() == "}" and line.startswith("      }"):
            related = kind = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.5)
    options = parser.parse_args()

    before = arcs(options.before)
    after = arcs(options.after)
    changes = {}
    for key in sorted(set(before) | set(after)):
        pin, related, kind, table = key
        arc = (pin, related, kind)
        if key not in before or key not in after:
            changes[arc] = "only in " + ("the second" if key not in before else "the first")
            continue
        if len(before[key]) != len(after[key]):
            changes[arc] = "table size differs"
            continue
        delta = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
        if delta > options.threshold and not isinstance(changes.get(arc), str):
            changes[arc] = max(delta, changes.get(arc, 0.0))
    for (pin, related, kind), change in sorted(changes.items()):
        text = change if isinstance(change, str) else f"{change:.1f}"
        print(f"{pin}\t{related}\t{kind}\t{text}")
    print(f"liberty_diff: {len(changes)} arcs differ by more than {options.threshold} "
          f"of {len({key[:3] for key in after})}")


if __name__ == "__main__":
    main()
