#!/usr/bin/env python3
# deliberate test bug: makes cfg_clk's mean register arrival in a layout
# summary 60 ps later, as a tree built without the balancing buffers would.
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and fields[0] == "cfg_clk_mean_latency_ps_SS":
        lines[number] = f"{fields[0]} {float(fields[1]) + 60.0:.1f}"
        break
else:
    sys.exit(f"{path}: no cfg_clk_mean_latency_ps_SS")
open(path, "w").write("\n".join(lines))
