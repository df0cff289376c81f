#!/usr/bin/env python3
"""Finds the nets that a metal-only change can tap, by their function.

    flow/metal_taps.py --netlist FINAL.v --liberty LIB... --out TAPS.tcl

Each net of the released netlist that is a function of a few named signals
alone is evaluated over every value of them, through the cells' Liberty
functions. The nets that equal a wanted function, or its complement, are
written as a Tcl list for the change stage: name, then "true" or
"inverted".
"""

import argparse
import gzip
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module tld")) + 2
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text[start:], re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def evaluate(cells, functions, variables):
    """Truth tables, as integers over all values of the variables, of every
    net that depends on the variables alone."""
    count = 1 << len(variables)
    full = (1 << count) - 1
    tables = {}
    for index, net in enumerate(variables):
        tables[net] = sum(1 << value for value in range(count) if value >> index & 1)
    changed = True
    while changed:
        changed = False
        for master, pins in cells.values():
            logic = functions.get(master)
            if not logic or master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "TIE")):
                continue
            inputs = {pin: net for pin, net in pins.items() if pin not in logic}
            if not all(net in tables for net in inputs.values()):
                continue
            for pin, expression in logic.items():
                net = pins.get(pin)
                if net is None or net in tables:
                    continue
                words = []
                for token in re.findall(r"\w+|[!*+^()]", expression):
                    words.append({"!": " full ^ ", "*": " & ", "+": " | ", "^": " ^ ", "(": "(", ")": ")"}.get(
                        token, "(%d)" % tables[inputs[token]] if token in inputs else None))
                if None in words:
                    raise SystemExit("metal_taps: cannot read %s of %s" % (expression, master))
                tables[net] = eval("".join(words), {"full": full}) & full
                changed = True
    return tables, full


def matches(tables, full, wanted):
    found = []
    for net, table in sorted(tables.items()):
        if table == wanted:
            found.append((net, "true"))
        elif table == full ^ wanted:
            found.append((net, "inverted"))
    return found


def port_driver_net(cells, port):
    """The net that an output port's buffer reads."""
    for master, pins in cells.values():
        if pins.get("Y") == port and master.startswith("BUF"):
            return pins["A"]
    raise SystemExit("metal_taps: output %s has no port buffer" % port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)

    # cfg_rst_n and its copies
    tables, full = evaluate(cells, functions, ["cfg_rst_n"])
    reset = matches(tables, full, 0b10)

    # Word 0 of the configuration map: s_axil_araddr[11:2] all zero
    address = ["s_axil_araddr[%d]" % bit for bit in range(2, 12)]
    tables, full = evaluate(cells, functions, address)
    word_zero = matches(tables, full, 1)

    # Read load: the address handshake, s_axil_arvalid and s_axil_arready
    ready = port_driver_net(cells, "s_axil_arready")
    tables, full = evaluate(cells, functions, ["s_axil_arvalid", ready])
    read_load = matches(tables, full, 0b1000)

    with open(arguments.out, "w") as out:
        out.write("# generated by flow/metal_taps.py from %s; do not edit\n" % arguments.netlist.split("/")[-1])
        for name, found in (("reset", reset), ("word_zero", word_zero), ("read_load", read_load)):
            if not found:
                print("metal_taps: no net for %s" % name, file=sys.stderr)
                return 1
            out.write("set metal_taps(%s) {%s}\n" % (name, " ".join("{%s %s}" % pair for pair in found)))
            print("metal_taps: %s %s" % (name, " ".join("%s/%s" % pair for pair in found)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
