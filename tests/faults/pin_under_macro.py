#!/usr/bin/env python3
# deliberate test bug: moves the south pin state_valid under shadow bank 0,
# 2 um east of the bank's west edge, as a pin stretch that overran the
# shadow row would.
import re
import sys

path = sys.argv[1]
text = open(path).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
pins = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
if not (units and die and components and pins):
    sys.exit(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS section")

# Shadow bank 0
banks = re.findall(r"^\s*- (\S+) fakeram7_256x34 [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                   components.group(1), re.M)
if not banks:
    sys.exit(f"{path}: no fakeram7_256x34 macro in COMPONENTS")
bank, bank_x, _ = min(banks, key=lambda found: int(found[1]))

# state_valid, on the south edge
pin = re.compile(r"^\s*- state_valid \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)"
                 r"[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", re.M).search(text, pins.start(1), pins.end(1))
if not pin:
    sys.exit(f"{path}: no placed pin state_valid")
if int(pin.group(1)) + int(pin.group(3)) != int(die.group(2)):
    sys.exit(f"{path}: state_valid is not on the south edge")

x = int(bank_x) + 2 * int(units.group(1))
text = text[:pin.start(2)] + f"{x} {pin.group(3)}" + text[pin.end(3):]
open(path, "w").write(text)
print(f"pin_under_macro: state_valid moved to x {x} under {bank} in {path}")
