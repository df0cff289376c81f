#!/usr/bin/env python3
# deliberate test bug: ties the scan input of the first OUTPUT_STALLS flop
# low, which cuts the chain that the ECO threaded the new flops into.
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"\\u_csr\.output_stalls\[0\]\S* +\((?:[^;]*?)\.SI\(([^()]+)\)", text, re.S)
if not match:
    sys.exit(f"{path}: no scan input on the first OUTPUT_STALLS flop")
start, end = match.span(1)
text = text[:start] + "1'b0" + text[end:]
open(path, "w").write(text)
