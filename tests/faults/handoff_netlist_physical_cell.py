#!/usr/bin/env python3
"""Deliberate test bug: leaves a decap cell in a netlist, as a netlist
written with its fill would. Edits the netlist in place, or writes --out."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--out")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

end = text.rfind("endmodule")
if end < 0:
    raise SystemExit("handoff_netlist_physical_cell: no endmodule in %s" % options.netlist)
text = text[:end] + " DECAPx4_ASAP7_75t_R FILLER_fault_0 ();\n" + text[end:]

with open(options.out or options.netlist, "w") as handle:
    handle.write(text)
print("handoff_netlist_physical_cell: added FILLER_fault_0 (DECAPx4_ASAP7_75t_R) to %s" % (options.out or options.netlist))
