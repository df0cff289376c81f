#!/usr/bin/env python3
# deliberate test bug: moves the output of the first taken spare cell onto
# another logic net, as a change that wired the spare to the wrong load.
# Takes the DEF and, optionally, its netlist.
import re
import sys

layout_path = sys.argv[1]
netlist_path = sys.argv[2] if len(sys.argv) > 2 else None
layout = open(layout_path).read()
start = re.search(r"^NETS\s+\d+\s*;", layout, flags=re.M).end()
end = re.search(r"^END NETS", layout, flags=re.M).start()

nets = {}
for statement in layout[start:end].split(";"):
    head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
    if len(head) >= 2 and head[0] == "-":
        nets[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))

# Taken spare and a net to move it to
spare = old = target = None
for net, pins in nets.items():
    for instance, pin in pins:
        if spare is None and instance.startswith("spare_") and pin in ("Y", "QN", "H") and len(pins) > 1:
            spare, output, old = instance, pin, net
for net, pins in nets.items():
    instances = [instance for instance, _ in pins]
    if (net != old and re.fullmatch(r"_\d+_", net) and len(pins) >= 3 and "PIN" not in instances
            and not any(instance.startswith("spare_") for instance in instances)):
        target = net
        break
if spare is None or target is None:
    sys.exit(f"{layout_path}: no taken spare with a load, or no logic net to move it to")

section, count = re.subn(r"\(\s*" + re.escape(spare) + r"\s+" + output + r"\s*\)\s?", "", layout[start:end])
found = re.compile(r"^(\s*-\s+" + re.escape(target) + r")(\s)", flags=re.M).search(section)
if count != 1 or not found:
    sys.exit(f"{layout_path}: {spare}/{output} or net {target} not found")
section = section[:found.end(1)] + f" ( {spare} {output} )" + section[found.end(1):]
open(layout_path, "w").write(layout[:start] + section + layout[end:])

if netlist_path:
    netlist = open(netlist_path).read()
    found = re.search(r"^\s*\S+\s+" + re.escape(spare) + r"\s*\(.*?\);\n", netlist, flags=re.M | re.S)
    body, count = re.subn(r"\." + output + r"\(\s*" + re.escape(old) + r"\s*\)", f".{output}({target})",
                          found.group(0) if found else "")
    if count != 1:
        sys.exit(f"{netlist_path}: {spare}/{output} is not on {old}")
    open(netlist_path, "w").write(netlist[:found.start()] + body + netlist[found.end():])
print(f"moved {spare}/{output} from {old} to {target}")
