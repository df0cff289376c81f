#!/usr/bin/env python3
"""Copies a SPEF file without the parasitics of the nets that are listed.

An ECO reads the released layout's parasitics for the nets that it keeps.
A net whose pins the ECO changed must not keep its old parasitics, so its
section is left out and the timer estimates it instead.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    dropped_names = {line.strip().replace("\\", "") for line in open(options.nets) if line.strip()}
    dropped_ids = set()
    found = 0
    skipping = False
    with open(options.spef) as source, open(options.out, "w") as target:
        in_name_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_name_map = False
            if in_name_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match and match.group(2).replace("\\", "") in dropped_names:
                    dropped_ids.add(match.group(1))
            if line.startswith("*D_NET "):
                net = line.split()[1]
                skipping = net in dropped_ids or net.replace("\\", "") in dropped_names
                found += skipping
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {found} of {len(dropped_names)} listed nets left out")


if __name__ == "__main__":
    main()
