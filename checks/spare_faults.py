#!/usr/bin/env python3
"""Writes damaged copies of a spare-cell layout (DEF and Verilog), one fault each."""

import argparse
import os
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


def fail(message):
    print(f"spare_faults: FAIL {message}")
    sys.exit(1)


def nets_section(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, flags=re.M)
    end = re.search(r"^END NETS", text, flags=re.M)
    if not start or not end:
        fail("the DEF has no NETS section")
    return start.end(), end.start()


def net_statements(text):
    start, end = nets_section(text)
    for statement in text[start:end].split(";"):
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
        if len(head) >= 2 and head[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
            yield head[1], pins


def pick_net(text, wanted):
    for name, pins in net_statements(text):
        if PLAIN.match(name) and not name.startswith("spare_") and wanted(pins):
            return name
    return None


def add_pin(text, net, instance, pin):
    start, end = nets_section(text)
    found = re.compile(r"^(\s*-\s+" + re.escape(net) + r")(\s)", flags=re.M).search(text, start, end)
    if not found:
        fail(f"no net {net} in the DEF")
    return text[:found.end(1)] + f" ( {instance} {pin} )" + text[found.end(1):]


def drop_pins(text, instance, pin=r"\S+"):
    start, end = nets_section(text)
    section, count = re.subn(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)\s?", "", text[start:end])
    if count == 0:
        fail(f"{instance} has no such pin on a net in the DEF")
    return text[:start] + section + text[end:]


def cell_statement(verilog, instance):
    found = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);\n", verilog, flags=re.M | re.S)
    if not found:
        fail(f"no instance {instance} in the netlist")
    return found


def replace_connection(verilog, instance, pin, net):
    found = cell_statement(verilog, instance)
    body, count = re.subn(r"\." + pin + r"\(\s*\S+?\s*\)", f".{pin}({net})", found.group(0))
    if count != 1:
        fail(f"{instance}/{pin} is not connected in the netlist")
    return verilog[:found.start()] + body + verilog[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default="g001")
    args = parser.parse_args()

    for path in (args.layout, args.netlist):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.layout) as handle:
        layout = handle.read()
    with open(args.netlist) as handle:
        netlist = handle.read()
    prefix = f"spare_{args.group}_"
    tie = f"spare_{args.group}_low"

    # Nets to damage with
    logic = pick_net(layout, lambda pins: len(pins) >= 3 and "PIN" not in [i for i, _ in pins]
                     and any(p == "Y" for _, p in pins) and any(p == "A" for _, p in pins))
    gated = pick_net(layout, lambda pins: any(p == "GCLK" for _, p in pins) and len(pins) >= 2)
    if logic is None or gated is None:
        fail("no plain-named logic net with a load, or no clock gate output net, in the DEF")
    sites = [int(step) for step in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+"
                                              r"\s+STEP\s+(\d+)", layout, flags=re.M)]
    if not sites:
        fail("the DEF has no rows")

    faults = {}

    # Moved by one site
    cell = prefix + "buf2"
    found = re.search(r"^(\s*-\s+" + re.escape(cell) + r"\s+\S+.*?\+\s+FIXED\s+\(\s*)(-?\d+)", layout, flags=re.M)
    if not found:
        fail(f"{cell} is not FIXED in the DEF")
    moved = layout[:found.start(2)] + str(int(found.group(2)) + sites[0]) + layout[found.end(2):]
    faults["moved"] = (moved, netlist, f"{cell} moved {sites[0]} units east")

    # Input tied to a logic net
    cell = prefix + "nand2"
    retied = add_pin(drop_pins(layout, cell, "A"), logic, cell, "A")
    faults["retied"] = (retied, replace_connection(netlist, cell, "A", logic), f"{cell}/A moved from {tie} to {logic}")

    # Output onto a net with a load
    cell = prefix + "nor2"
    driving = add_pin(layout, logic, cell, "Y")
    found = cell_statement(netlist, cell)
    body = found.group(0).replace("(.", f"(.Y({logic}),\n    .", 1)
    faults["driving"] = (driving, netlist[:found.start()] + body + netlist[found.end():], f"{cell}/Y joined to {logic}")

    # Flop clock behind a clock gate
    cell = prefix + "flop"
    moved_clock = add_pin(drop_pins(layout, cell, "CLK"), gated, cell, "CLK")
    faults["gated"] = (moved_clock, replace_connection(netlist, cell, "CLK", gated), f"{cell}/CLK moved onto {gated}")

    # One spare removed
    cell = prefix + "xor2"
    removed, count = re.subn(r"^\s*-\s+" + re.escape(cell) + r"\s+[^;]*;\n", "", layout, count=1, flags=re.M)
    if count != 1:
        fail(f"no component {cell} in the DEF")
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", removed, flags=re.M)
    removed = removed[:header.start(1)] + str(int(header.group(1)) - 1) + removed[header.end(1):]
    removed = drop_pins(removed, cell)
    found = cell_statement(netlist, cell)
    faults["removed"] = (removed, netlist[:found.start()] + netlist[found.end():], f"{cell} removed")

    for name, (damaged_layout, damaged_netlist, what) in faults.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "tld.def"), "w") as handle:
            handle.write(damaged_layout)
        with open(os.path.join(folder, "tld.v"), "w") as handle:
            handle.write(damaged_netlist)
        print(f"spare_faults: {name}: {what}")


if __name__ == "__main__":
    main()
