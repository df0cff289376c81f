#!/usr/bin/env python3
"""Deliberate test bug: a copy of a block's GDS with a layer below M1 changed,
either one standard cell moved by one site (--fault moved) or one poly
rectangle added at the top (--fault poly)."""

import argparse
import re
import sys

import klayout.db as db

SITE_UM = 0.054
POLY = (7, 0)
FIXED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")


def fail(message):
    print(f"gds_base_layer: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="tld")
parser.add_argument("--fault", choices=("moved", "poly"), required=True)
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
if top is None:
    fail(f"{options.gds} has no cell {options.top}")
poly = layout.find_layer(*POLY)
if poly is None:
    fail(f"{options.gds} has no poly layer {POLY[0]}/{POLY[1]}")

# Logic cell nearest the lower left corner
if options.fault == "moved":
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if FIXED_CELLS.search(cell.name) or cell.bbox_per_layer(poly).empty():
            continue
        key = (instance.bbox().bottom, instance.bbox().left, cell.name)
        if chosen is None or key < chosen[0]:
            chosen = (key, instance)
    if chosen is None:
        fail(f"no standard cell with poly under {options.top}")
    instance = chosen[1]
    before = instance.bbox().to_dtype(layout.dbu)
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    print(f"gds_base_layer: moved {instance.cell.name} at ({before.left:.3f}, {before.bottom:.3f}) "
          f"by one site ({SITE_UM} um) to the east in {options.out}")

# Poly rectangle in the die's empty lower left corner
# The spot is checked for poly first, since a rectangle on existing poly
# would change nothing.
else:
    spot = db.DBox(1.0, 1.0, 1.018, 1.2).to_itype(layout.dbu)
    existing = db.Region(top.begin_shapes_rec_overlapping(poly, spot))
    if not existing.is_empty():
        fail(f"poly already lies at {spot.to_dtype(layout.dbu)}")
    top.shapes(poly).insert(spot)
    print(f"gds_base_layer: added poly {POLY[0]}/{POLY[1]} {spot.to_dtype(layout.dbu)} to {options.top} in {options.out}")

layout.write(options.out)
