#!/usr/bin/env python3
"""Port traces of revision 1.3 against 1.2, differing only where the change predicts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from port_compare import DOMAINS, Unreadable, first_difference, read  # noqa: E402

WORD_ID = 0x000
WORD_IRQ_ENABLE = 0x004
ID_BIT = 0x001
IRQ_ENABLE_RESET_BITS = 0x0C0
SHOWN = 8


def per_edge(changes, last):
    """Values at every edge from 1 to last, None before the first line."""
    values = [None] * (last + 1)
    held = None
    position = 0
    for edge in range(1, last + 1):
        while position < len(changes) and changes[position][0] <= edge:
            held = changes[position][1]
            position += 1
        values[edge] = held
    return values


def flipped_bits(name, width, predicted, other):
    return ["%s[%d]" % (name, bit) for bit in range(width) if (predicted ^ other) >> bit & 1]


class Verdict:
    def __init__(self, case):
        self.case = case
        self.differences = []
        self.id_reads = 0
        self.irq_enable_reads = 0
        self.irq_edges = 0
        self.runs = {}

    def differ(self, text):
        self.differences.append(text)

    # A held difference is one entry over its edges, not one per edge.
    def differ_at(self, edge, key, text):
        run = self.runs.get(key)
        if run is not None and run[1] == edge - 1:
            run[1] = edge
            return
        if run is not None:
            self.close(key)
        self.runs[key] = [edge, edge, text, len(self.differences)]
        self.differences.append(None)

    def close(self, key):
        first, last, text, position = self.runs.pop(key)
        if last > first:
            where = "cfg_clk edges %d to %d (clk edges %d to %d)" % (first, last, 2 * first - 1, 2 * last - 1)
        else:
            where = "cfg_clk edge %d (clk edge %d)" % (first, 2 * first - 1)
        self.differences[position] = "%s: %s" % (where, text)

    def finish(self):
        for key in list(self.runs):
            self.close(key)


def compare_cfg(verdict, names, reference, other, last):
    index = {name: k for k, name in enumerate(names)}

    def bit(values, name):
        return values[index[name]] == "1"

    def number(values, name):
        try:
            return int(values[index[name]], 16)
        except ValueError:
            raise Unreadable("%s is %s at cfg_clk edge %d" % (name, values[index[name]], edge))

    # IRQ_ENABLE is unknown (None) until the first cfg_rst_n. It then holds
    # the reset value in both revisions (True, 0 against 0x0C0) until a
    # write makes it equal in both (False).
    reset_valued = None
    read_word = None
    read_reset_valued = False
    read_counted = True
    write_word = None
    write_data = False
    window = False

    for edge in range(1, last + 1):
        ref = reference[edge]
        new = other[edge]
        if ref is None or new is None:
            if ref is not new:
                verdict.differ_at(edge, "no value", "one trace has no value yet")
            continue

        # expected values of revision 1.3 at this edge
        predicted = list(ref)
        if read_word is not None:
            data = number(ref, "s_axil_rdata")
            if read_word == WORD_ID:
                data |= ID_BIT
            elif read_word == WORD_IRQ_ENABLE and read_reset_valued:
                data |= IRQ_ENABLE_RESET_BITS
            predicted[index["s_axil_rdata"]] = "%0*x" % (len(ref[index["s_axil_rdata"]]), data)
        irq_higher = window and ref[index["cfg_irq"]] == "0" and new[index["cfg_irq"]] == "1"
        if irq_higher:
            predicted[index["cfg_irq"]] = "1"

        for k, name in enumerate(names):
            if new[k] == predicted[k]:
                continue
            context = ""
            if name == "s_axil_rdata":
                try:
                    bits = flipped_bits(name, 4 * len(new[k]), int(predicted[k], 16), int(new[k], 16))
                except ValueError:
                    bits = [name]
                context = " on a read of 0x%03x" % (4 * read_word) if read_word is not None else ""
                label = ", ".join(bits)
            else:
                label = name
                if name == "cfg_irq":
                    context = (" while IRQ_ENABLE holds its reset value" if window
                               else " with IRQ_ENABLE equal in both revisions")
            verdict.differ_at(edge, (label, context),
                              "%s: revision 1.3 gives %s, revision 1.2 %s, predicted %s%s"
                              % (label, new[k], ref[k], predicted[k], context))
        if predicted[index["s_axil_rdata"]] != ref[index["s_axil_rdata"]] and not read_counted \
                and new[index["s_axil_rdata"]] == predicted[index["s_axil_rdata"]]:
            read_counted = True
            if read_word == WORD_ID:
                verdict.id_reads += 1
            else:
                verdict.irq_enable_reads += 1
        verdict.irq_edges += int(irq_higher)

        # cfg_irq sampled at the next edge is the flop set at this one, from
        # IRQ_ENABLE as it stood before this edge
        window = bool(reset_valued) and bit(ref, "cfg_rst_n")

        # transfers taken at this edge; a read loads the value from before it
        if bit(ref, "s_axil_arvalid") and bit(ref, "s_axil_arready"):
            read_word = number(ref, "s_axil_araddr") >> 2
            read_reset_valued = bool(reset_valued)
            read_counted = False
        if not bit(ref, "cfg_rst_n"):
            reset_valued = True
            write_word = None
            write_data = False
            continue
        if bit(ref, "s_axil_awvalid") and bit(ref, "s_axil_awready"):
            write_word = number(ref, "s_axil_awaddr") >> 2
        if bit(ref, "s_axil_wvalid") and bit(ref, "s_axil_wready"):
            write_data = True
        if write_word is not None and write_data:
            if write_word == WORD_IRQ_ENABLE:
                reset_valued = False
            write_word = None
            write_data = False


def compare_case(case, reference_path, other_path):
    reference_ports, reference_changes, reference_ends = read(reference_path)
    other_ports, other_changes, other_ends = read(other_path)
    if reference_ports != other_ports:
        raise Unreadable("the traces list different ports")
    verdict = Verdict(case)
    verdict.ends = reference_ends

    for domain in DOMAINS:
        if reference_ends[domain] != other_ends[domain]:
            verdict.differ("%s: run length, %d edges in revision 1.2 against %d in 1.3"
                           % (domain, reference_ends[domain], other_ends[domain]))

    # no change reaches the clk domain's ports
    last = min(reference_ends["clk"], other_ends["clk"])
    difference = first_difference(reference_changes["clk"], other_changes["clk"], last)
    if difference:
        edge, indices, held = difference
        if indices is None:
            verdict.differ("clk edge %d: one trace has no value yet" % edge)
        else:
            for k in indices:
                verdict.differ("clk edge %d: %s: revision 1.3 gives %s, revision 1.2 %s, no change predicted"
                               % (edge, reference_ports["clk"][k], held[1][k], held[0][k]))

    last = min(reference_ends["cfg_clk"], other_ends["cfg_clk"])
    compare_cfg(verdict, reference_ports["cfg_clk"], per_edge(reference_changes["cfg_clk"], last),
                per_edge(other_changes["cfg_clk"], last), last)
    verdict.finish()
    return verdict


def main():
    parser = argparse.ArgumentParser(description="revision 1.3's port traces against revision 1.2's")
    parser.add_argument("reference", help="folder of revision 1.2's traces, CASE.trace")
    parser.add_argument("other", help="folder of revision 1.3's traces")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    unreadable = 0
    failed = 0
    totals = [0, 0, 0]
    for case in arguments.cases:
        try:
            verdict = compare_case(case, os.path.join(arguments.reference, case + ".trace"),
                                   os.path.join(arguments.other, case + ".trace"))
        except Unreadable as error:
            print("port_compare_metal: %s: cannot compare, %s" % (case, error))
            unreadable += 1
            continue
        counts = (verdict.id_reads, verdict.irq_enable_reads, verdict.irq_edges)
        totals = [total + count for total, count in zip(totals, counts)]
        summary = ("%d ID reads, %d IRQ_ENABLE reads at the reset value, %d cfg_irq edges higher in 1.3"
                   % counts)
        if not verdict.differences:
            print("port_compare_metal: %s: as predicted over %d clk and %d cfg_clk edges: %s"
                  % (case, verdict.ends["clk"], verdict.ends["cfg_clk"], summary))
            continue
        failed += 1
        print("port_compare_metal: %s: %d differences the change does not predict (%s)"
              % (case, len(verdict.differences), summary))
        for text in verdict.differences[:SHOWN]:
            print("  " + text)
        if len(verdict.differences) > SHOWN:
            print("  and %d more" % (len(verdict.differences) - SHOWN))

    # The change must show somewhere, or the cases never looked at it.
    unseen = [kind for kind, total in zip(("a read of ID", "a read of IRQ_ENABLE at its reset value",
                                           "cfg_irq higher"), totals) if total == 0]
    if unseen and not unreadable:
        print("port_compare_metal: no case shows %s, so the change was not compared" % " or ".join(unseen))
    print("port_compare_metal: %d cases as predicted, %d different, %d not compared"
          % (len(arguments.cases) - failed - unreadable, failed, unreadable))
    if unreadable:
        return 2
    return 1 if failed or unseen else 0


if __name__ == "__main__":
    sys.exit(main())
