#!/usr/bin/env python3
"""Deliberate test bug: adds to a mode's SDC an input delay on a port that
the block does not have. Edits the SDC in place, or writes --out."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdc")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.sdc) as handle:
    text = handle.read()
text += "set_input_delay 100.0 -clock [get_clocks {clk}] [get_ports {tile_cmd_color}]\n"

with open(options.out or options.sdc, "w") as handle:
    handle.write(text)
print("handoff_netlist_sdc_port: %s names port tile_cmd_color" % (options.out or options.sdc))
