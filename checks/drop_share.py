#!/usr/bin/env python3
"""Holds each rail's static drop in a sign-off run to the block's share of the chip's drop."""

import json
import os
import re
import sys

# The chip allows 3% a rail, and the integration notes of release 1.0
# (section Supply) leave the block 1.22% of it on VDD and 1.14% on VSS.
SHARES_PCT = {
    "VDD": 1.22,
    "VSS": 1.14,
}

# Sign-off gives the percentage first, then the limit and the worst place,
# e.g. "1.2099 % (at most 3), 8.47 mV at u_shadow... (180.127, 23.328)".
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most [\d.]+\), ([\d.]+) mV at (.+)$")


def read_drops(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    ir_check = report.get("checks", {}).get("ir")
    if ir_check is None:
        raise ValueError("%s has no ir check" % path)
    items = {item.get("name"): item for item in ir_check.get("items", [])}

    drops = {}
    for rail in SHARES_PCT:
        item = items.get("drop/" + rail)
        if item is None:
            raise ValueError("%s has no drop/%s item (ir check %s)" % (path, rail, ir_check.get("status")))
        found = DROP.match(item.get("text", ""))
        if not found:
            raise ValueError("unparsed drop/%s in %s: %r" % (rail, path, item.get("text")))
        drops[rail] = (float(found.group(1)), float(found.group(2)), found.group(3))
    return drops


def main():
    if len(sys.argv) != 2:
        print("drop_share: usage: checks/drop_share.py SIGNOFF_FOLDER", file=sys.stderr)
        return 2
    try:
        drops = read_drops(sys.argv[1])
    except (OSError, ValueError, AttributeError, TypeError) as problem:
        print("drop_share: FAIL can't read the drop report: %s" % problem)
        return 1

    failures = []
    for rail, share in SHARES_PCT.items():
        percent, millivolts, place = drops[rail]
        print("drop_share: %s %.4f%% (%.2f mV at %s), share %.2f%%" % (rail, percent, millivolts, place, share))
        if percent > share:
            failures.append("%s drop %.4f%% is over its share of %.2f%%" % (rail, percent, share))

    for failure in failures:
        print("drop_share: FAIL " + failure)
    if failures:
        return 1
    print("drop_share: PASS VDD %.4f%% of %.2f%%, VSS %.4f%% of %.2f%%"
          % (drops["VDD"][0], SHARES_PCT["VDD"], drops["VSS"][0], SHARES_PCT["VSS"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
