#!/usr/bin/env python3
# deliberate test bug: ties the test enable of the first clock gate in a
# netlist low, as a gate inferred without scan_en would be.
import re
import sys

path = sys.argv[1]
text = open(path).read()
gate = re.search(r"\bICG\w+\s+\S+\s*\(", text)
if not gate:
    sys.exit(f"{path}: no clock gate")
end = text.index(";", gate.end())
pin = re.search(r"\.SE\s*\(([^()]*)\)", text[gate.end():end])
if not pin:
    sys.exit(f"{path}: clock gate without SE")
start = gate.end() + pin.start()
text = text[:start] + ".SE(1'b0)" + text[gate.end() + pin.end():]
open(path, "w").write(text)
