#!/usr/bin/env python3
"""Writes the 938 MHz grade's design file: revision 1.1's, with the grade's
clocks and functional constraints.

Sign-off runs the bench and the power workload at the design file's first
clock period, so the grade's copy states clk at 1.066 ns and cfg_clk at
2.132 ns. Everything else is revision 1.1's, paths included.

    fast/design_json.py REVISION_1_1_DESIGN_JSON > build/fast/design.json
"""

import json
import sys

CLOCKS_NS = {"clk": 1.066, "cfg_clk": 2.132}
FUNC_SDC = "constraints/tld_fast_func.sdc"


def main():
    if len(sys.argv) != 2:
        print("design_json: usage: fast/design_json.py DESIGN_JSON", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    ports = [clock["port"] for clock in design["clocks"]]
    if ports != list(CLOCKS_NS):
        print("design_json: clocks %s, expected %s" % (ports, list(CLOCKS_NS)), file=sys.stderr)
        return 1
    for clock in design["clocks"]:
        clock["period_ns"] = CLOCKS_NS[clock["port"]]
        clock["target_ns"] = CLOCKS_NS[clock["port"]]
    if design["flow"]["sdc"] != ["constraints/tld_func.sdc"]:
        print("design_json: unexpected flow constraints %s" % design["flow"]["sdc"], file=sys.stderr)
        return 1
    design["flow"]["sdc"] = [FUNC_SDC]
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
