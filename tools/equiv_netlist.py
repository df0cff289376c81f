#!/usr/bin/env python3
"""Copy of a flat layout netlist for the equivalence check, without the scan outputs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("\nendmodule") != 1:
        sys.exit(f"{args.netlist}: expected exactly one module")

    # Port list
    header_end = text.index(");\n") + 3
    header, body = text[:header_end], text[header_end:]
    for port in args.ports:
        header, count = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))",
                                lambda match: match.group(1).replace(",", ""), header)
        if count != 1:
            sys.exit(f"{args.netlist}: no port {port} in the module header")
    header = re.sub(r"\(\s*,\s*", "(", header)

    # Removed outputs stay as wires, so that their drivers stay legal.
    for port in args.ports:
        body, count = re.subn(
            rf"^(\s*)output(\s+\[[0-9:]+\])?\s+{re.escape(port)};",
            lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
            body, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as an output")

    # Cells without pins (taps, end caps) carry no logic and have no Liberty view.
    body, taps = re.subn(r"^\s*\S+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)

    with open(args.copy, "w") as copy:
        copy.write(header + body)
    print(f"{args.copy}: removed {', '.join(args.ports) or 'no port'}, {taps} cells without pins")


if __name__ == "__main__":
    main()
