#!/usr/bin/env python3
"""Instance powers for flow/ir_study.tcl, from the script of a sign-off drop run.

Usage: flow/ir_powers.py build/signoff/tld/ir/VDD.tcl > powers.txt
"""
import re
import sys

text = open(sys.argv[1]).read()
found = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
if not found:
    sys.exit(f"{sys.argv[1]}: no instance powers")
items = re.findall(r'"((?:[^"\\]|\\.)*)"', found.group(1))
if len(items) % 2:
    sys.exit(f"{sys.argv[1]}: unpaired instance powers")
for name, watts in zip(items[0::2], items[1::2]):
    print("{%s} %s" % (name.replace("\\", ""), watts))
