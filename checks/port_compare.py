#!/usr/bin/env python3
"""Compares two port traces of tld (checks/port_trace.sv) cycle for cycle.

  checks/port_compare.py --case NAME REFERENCE.trace OTHER.trace

Exits 0 when every port agrees at every edge, 1 at the first difference and
2 when a trace cannot be read.
"""

import argparse
import sys

DOMAINS = ("clk", "cfg_clk")


class Unreadable(Exception):
    pass


def read(path):
    ports = {}
    changes = {domain: [] for domain in DOMAINS}
    ends = None
    try:
        text = open(path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    with text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            where = "%s:%d" % (path, number)
            if len(fields) >= 2 and fields[0] == "ports" and fields[1] in DOMAINS:
                ports[fields[1]] = fields[2:]
            elif fields and fields[0] in DOMAINS:
                domain = fields[0]
                if domain not in ports or len(fields) != 2 + len(ports[domain]) or not fields[1].isdigit():
                    raise Unreadable("%s: unparsed line" % where)
                changes[domain].append((int(fields[1]), fields[2:]))
            elif len(fields) == 5 and fields[0] == "end" and fields[1] == "clk" and fields[3] == "cfg_clk":
                ends = {"clk": int(fields[2]), "cfg_clk": int(fields[4])}
            else:
                raise Unreadable("%s: unparsed line" % where)
    if set(ports) != set(DOMAINS):
        raise Unreadable("%s: no port list" % path)
    if ends is None:
        raise Unreadable("%s: no end line, so the run did not finish" % path)
    return ports, changes, ends


def first_difference(reference, other, last):
    """First edge up to last at which the two change lists hold different
    values, with the indices of the ports that differ."""
    edges = sorted({edge for edge, _ in reference} | {edge for edge, _ in other})
    held = [None, None]
    positions = [0, 0]
    for edge in edges:
        if edge > last:
            break
        for side, changes in enumerate((reference, other)):
            while positions[side] < len(changes) and changes[positions[side]][0] <= edge:
                held[side] = changes[positions[side]][1]
                positions[side] += 1
        if held[0] != held[1]:
            if held[0] is None or held[1] is None:
                return edge, None, held
            return edge, [i for i, (a, b) in enumerate(zip(*held)) if a != b], held
    return None


def main():
    parser = argparse.ArgumentParser(description="cycle-for-cycle port trace comparison")
    parser.add_argument("--case", required=True)
    parser.add_argument("reference")
    parser.add_argument("other")
    arguments = parser.parse_args()

    try:
        reference_ports, reference_changes, reference_ends = read(arguments.reference)
        other_ports, other_changes, other_ends = read(arguments.other)
    except Unreadable as error:
        print("port_compare: %s: cannot compare, %s" % (arguments.case, error))
        return 2
    if reference_ports != other_ports:
        print("port_compare: %s: cannot compare, the traces list different ports" % arguments.case)
        return 2

    # cfg_clk edge k is clk edge 2k - 1, since the first clk edge raises cfg_clk.
    found = []
    for domain in DOMAINS:
        last = min(reference_ends[domain], other_ends[domain])
        difference = first_difference(reference_changes[domain], other_changes[domain], last)
        if difference:
            edge, indices, held = difference
            order = edge if domain == "clk" else 2 * edge - 1
            found.append((order, domain, edge, indices, held))
        elif reference_ends[domain] != other_ends[domain]:
            order = last + 1 if domain == "clk" else 2 * last + 1
            found.append((order, domain, last + 1, None, None))

    if not found:
        print("port_compare: %s: same at every port over %d clk and %d cfg_clk edges"
              % (arguments.case, reference_ends["clk"], reference_ends["cfg_clk"]))
        return 0

    order, domain, edge, indices, held = min(found)
    where = "%s edge %d" % (domain, edge)
    if domain == "cfg_clk":
        where += " (clk edge %d)" % order
    if indices is None:
        if held is None:
            print("port_compare: %s: first difference at %s: run length, %d against %d edges"
                  % (arguments.case, where, reference_ends[domain], other_ends[domain]))
        else:
            print("port_compare: %s: first difference at %s: one trace has no value yet" % (arguments.case, where))
        return 1
    names = reference_ports[domain]
    print("port_compare: %s: first difference at %s: %s"
          % (arguments.case, where, ", ".join(names[i] for i in indices)))
    for i in indices:
        print("  %-16s %s against %s" % (names[i], held[0][i], held[1][i]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
