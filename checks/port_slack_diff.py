#!/usr/bin/env python3
"""Compares the port slacks of two routed blocks, by interface.

Reads the block.txt that handoff-check-timing writes for a corner (one
'slack PORT DIRECTION CHECK CLOCK VALUE ...' line per port, check and clock)
for two builds, and prints, for each interface and check, the worst slack of
each build and the largest loss of any one port.

  python3 checks/port_slack_diff.py BEFORE/timing/SS/block.txt AFTER/timing/SS/block.txt
"""

import argparse
import sys

GROUPS = (
    ("fabric read port", lambda name: name.startswith("m_axi_")),
    ("tile commands", lambda name: name.startswith("tile_cmd_")),
    ("configuration port", lambda name: name.startswith("s_axil_") or name == "cfg_irq"),
    ("index link", lambda name: name.startswith("idx_")),
    ("state link", lambda name: name.startswith("state_")),
    ("resets", lambda name: name in ("rst_n", "cfg_rst_n")),
    ("scan", lambda name: name.startswith("scan_")),
)


def read(path):
    slacks = {}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "end":
                ended = True
            elif words[0] == "slack":
                if len(words) < 6:
                    sys.exit(f"port_slack_diff: {path}:{number}: unparsed line")
                slacks[(words[1], words[2], words[3], words[4])] = float(words[5])
            elif words[0] not in ("clock", "port"):
                sys.exit(f"port_slack_diff: {path}:{number}: unparsed line")
    if not ended or not slacks:
        sys.exit(f"port_slack_diff: {path} has no slacks or no end line")
    return slacks


def group_of(name):
    for title, member in GROUPS:
        if member(name):
            return title
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:5]
        sys.exit(f"port_slack_diff: the two blocks time different ports or checks, e.g. {missing}")

    rows = {}
    for key in before:
        port, _, check, clock = key
        row = rows.setdefault((group_of(port), check, clock), [1e9, 1e9, 0.0, ""])
        row[0] = min(row[0], before[key])
        row[1] = min(row[1], after[key])
        loss = before[key] - after[key]
        if loss > row[2]:
            row[2], row[3] = loss, port
    print(f"{'interface':<20} {'check':<6} {'clock':<8} {'worst before':>12} {'worst after':>12} "
          f"{'largest loss':>12}  port")
    for (group, check, clock), (worst_before, worst_after, loss, port) in sorted(rows.items()):
        print(f"{group:<20} {check:<6} {clock:<8} {worst_before:12.1f} {worst_after:12.1f} {loss:12.1f}  {port}")


if __name__ == "__main__":
    main()
