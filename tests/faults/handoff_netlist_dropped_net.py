#!/usr/bin/env python3
"""Deliberate test bug: drops from a SPEF the parasitics of the first net
that has a driver and a load. Edits SPEF in place, or writes --out."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.spef) as handle:
    text = handle.read()

names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
dropped = None
for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
    connections = re.findall(r"^\*[IP] \S+ ([IOB])", net.group(0), re.M)
    if "I" in connections and "O" in connections:
        dropped = net
        break
if dropped is None:
    raise SystemExit("handoff_netlist_dropped_net: no net with a driver and a load in %s" % options.spef)
text = text[:dropped.start()] + text[dropped.end():]

with open(options.out or options.spef, "w") as handle:
    handle.write(text)
name = dropped.group(1)
print("handoff_netlist_dropped_net: dropped net %s from %s" % (names.get(name, name), options.out or options.spef))
