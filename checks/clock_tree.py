#!/usr/bin/env python3
"""Holds the clock trees of a layout summary to the plan's insertion and balance targets."""

import sys

# clk and cfg_clk exchange data every cycle, so their mean register
# arrivals are held as close as sign-off holds registers on port paths to
# their clock's mean on ASAP7 (30 ps). A late tree eats into the port
# budgets, so insertion is held to 350 ps at SS.
LIMITS = {
    "balance_ps": 30.0,
    "insertion_ps": 350.0,
}


def read_summary(path):
    figures = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 2:
                raise ValueError("unparsed line in %s: %r" % (path, line))
            figures[fields[0]] = float(fields[1])
    return figures


def main():
    if len(sys.argv) != 2:
        print("clock_tree: usage: checks/clock_tree.py SUMMARY", file=sys.stderr)
        return 2
    try:
        figures = read_summary(sys.argv[1])
        clk_mean = figures["clk_mean_latency_ps_SS"]
        cfg_mean = figures["cfg_clk_mean_latency_ps_SS"]
        insertion = max(figures["clk_latency_max_ps_SS"], figures["cfg_clk_latency_max_ps_SS"])
    except (OSError, ValueError, KeyError) as problem:
        print("clock_tree: FAIL can't read the summary: %s" % problem, file=sys.stderr)
        return 1

    balance = abs(clk_mean - cfg_mean)
    failures = []
    if balance > LIMITS["balance_ps"]:
        failures.append("cfg_clk mean arrival %.1f ps from clk's (at most %.0f)" % (balance, LIMITS["balance_ps"]))
    if insertion > LIMITS["insertion_ps"]:
        failures.append("insertion delay %.1f ps (at most %.0f)" % (insertion, LIMITS["insertion_ps"]))

    print("clock_tree: clk mean %.1f ps, cfg_clk mean %.1f ps, largest insertion %.1f ps at SS"
          % (clk_mean, cfg_mean, insertion))
    for failure in failures:
        print("clock_tree: FAIL " + failure)
    if failures:
        return 1
    print("clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
