#!/usr/bin/env python3
# deliberate test bug: moves input A of the first spare NAND2 that the change
# left alone from its tie net onto a logic net, as a stray connection would.
# Takes the DEF and, optionally, its netlist.
import re
import sys

layout_path = sys.argv[1]
netlist_path = sys.argv[2] if len(sys.argv) > 2 else None
layout = open(layout_path).read()
start = re.search(r"^NETS\s+\d+\s*;", layout, flags=re.M).end()
end = re.search(r"^END NETS", layout, flags=re.M).start()

nets = {}
pins_of = {}
for statement in layout[start:end].split(";"):
    head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
    if len(head) >= 2 and head[0] == "-":
        nets[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
        for instance, pin in nets[head[1]]:
            pins_of.setdefault(instance, {})[pin] = head[1]

# Untaken NAND2 and a logic net
spare = tie = target = None
for instance in sorted(pins_of):
    found = re.fullmatch(r"spare_(g\d+)_nand2", instance)
    if found and pins_of[instance].get("A") == f"spare_{found.group(1)}_low" and "Y" not in pins_of[instance]:
        spare, tie = instance, f"spare_{found.group(1)}_low"
        break
for net, pins in nets.items():
    instances = [instance for instance, _ in pins]
    if (re.fullmatch(r"_\d+_", net) and len(pins) >= 3 and "PIN" not in instances
            and not any(instance.startswith("spare_") for instance in instances)):
        target = net
        break
if spare is None or target is None:
    sys.exit(f"{layout_path}: no tied, open spare NAND2, or no logic net")

section, count = re.subn(r"\(\s*" + re.escape(spare) + r"\s+A\s*\)\s?", "", layout[start:end])
found = re.compile(r"^(\s*-\s+" + re.escape(target) + r")(\s)", flags=re.M).search(section)
if count != 1 or not found:
    sys.exit(f"{layout_path}: {spare}/A or net {target} not found")
section = section[:found.end(1)] + f" ( {spare} A )" + section[found.end(1):]
open(layout_path, "w").write(layout[:start] + section + layout[end:])

if netlist_path:
    netlist = open(netlist_path).read()
    found = re.search(r"^\s*\S+\s+" + re.escape(spare) + r"\s*\(.*?\);\n", netlist, flags=re.M | re.S)
    body, count = re.subn(r"\.A\(\s*" + re.escape(tie) + r"\s*\)", f".A({target})", found.group(0) if found else "")
    if count != 1:
        sys.exit(f"{netlist_path}: {spare}/A is not on {tie}")
    open(netlist_path, "w").write(netlist[:found.start()] + body + netlist[found.end():])
print(f"moved {spare}/A from {tie} to {target}")
