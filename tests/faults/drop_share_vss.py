#!/usr/bin/env python3
# deliberate test bug: raises the VSS drop of a sign-off report to 1.18%,
# over its 1.14% share but under VDD's 1.22%, as a VSS grid thinned on
# its own would. The worse-rail figure and VDD are left as they were.
import json
import re
import sys

path = sys.argv[1]
report = json.load(open(path))
for item in report["checks"]["ir"]["items"]:
    found = item["name"] == "drop/VSS" and re.match(r"([\d.]+) % (\(at most [\d.]+\)), ([\d.]+) mV (at .+)$", item["text"])
    if found:
        millivolts = float(found.group(3)) * 1.18 / float(found.group(1))
        item["text"] = f"1.1800 % {found.group(2)}, {millivolts:.2f} mV {found.group(4)}"
        break
else:
    sys.exit(f"{path}: no drop/VSS item")
json.dump(report, open(path, "w"), indent=1)
