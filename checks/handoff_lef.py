#!/usr/bin/env python3
"""Holds the hand-off LEF abstract to the final DEF: size, pins, supply pins and obstructions."""

import argparse
import sys

from handoff_lef_reader import ROTATED, Kit, Unparsed, metal_level, read_abstract_lef, read_def, read_kit_lef

SIGNAL_LEVELS = range(1, 8)
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")


def um(value, dbu):
    return "%.3f" % (value / dbu)


def box(rect, dbu):
    return "(%s, %s)-(%s, %s)" % tuple(um(value, dbu) for value in rect)


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    if y2 == die[3]:
        return "north"
    if y1 == die[1]:
        return "south"
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    return "no"


def uncovered(target, rects):
    """Area of target that no rect covers, and one point of it."""
    tx1, ty1, tx2, ty2 = target
    clipped = [(max(x1, tx1), max(y1, ty1), min(x2, tx2), min(y2, ty2)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({tx1, tx2} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    area = 0
    example = None
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        reach = ty1
        for low, high in spans + [(ty2, ty2)]:
            if low > reach:
                area += (right - left) * (low - reach)
                if example is None:
                    example = ((left + right) // 2, (reach + low) // 2)
            reach = max(reach, high)
    return area, example


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def core_of(design, kit):
    """Bounding box of the rows and the placed blocks (the macros)."""
    dbu = design.dbu
    boxes = []
    for site, x, y, orient, columns, rows, step_x, step_y in design.rows:
        if site not in kit.sites:
            raise Unparsed("site %s of the DEF's rows is in no LEF" % site)
        width, height = (round(value * dbu) for value in kit.sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    for name, (master, place) in design.components.items():
        if master not in kit.masters:
            raise Unparsed("component %s is a %s, which no LEF holds" % (name, master))
        if kit.masters[master]["class"] != "BLOCK" or place is None:
            continue
        status, (x, y), orient = place
        width, height = (round(value * dbu) for value in kit.masters[master]["size"])
        if orient in ROTATED:
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise Unparsed("the DEF has no rows and no macros")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def drawn_layers(design, kit):
    """Layers on which the DEF or the cells placed in it draw anything."""
    layers = set(design.net_layers)
    for via in design.net_vias:
        if via in design.vias:
            layers |= design.vias[via]
        elif via in kit.via_layers:
            layers |= kit.via_layers[via]
        else:
            raise Unparsed("via %s of the DEF's nets is defined nowhere" % via)
    for shapes in design.special_wires.values():
        layers |= {layer for layer, _ in shapes}
    for pin in design.pins.values():
        layers |= {layer for layer, _ in pin["shapes"]}
    for master in {master for master, place in design.components.values()}:
        layers |= kit.masters[master]["layers"]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract under test")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    options = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL: " + message)

    try:
        kit = Kit()
        for path in options.kit_lef:
            read_kit_lef(path, kit)
        abstract = read_abstract_lef(options.lef)
        design = read_def(options.def_file)
        core = core_of(design, kit)
        layers_drawn = drawn_layers(design, kit)
    except (OSError, Unparsed, ValueError, IndexError, KeyError) as problem:
        print("FAIL: can't read the views: %s" % problem)
        return 1

    dbu = design.dbu
    die = design.die
    if abstract.dbu != dbu:
        print("FAIL: the LEF has %s database units a micron, the DEF %d" % (abstract.dbu, dbu))
        return 1
    if list(abstract.macros) != [design.name]:
        print("FAIL: the LEF holds macros %s, not %s alone" % (", ".join(abstract.macros) or "none", design.name))
        return 1
    macro = abstract.macros[design.name]

    # Outline
    if macro["class"] != "BLOCK":
        fail("class %s, not BLOCK" % macro["class"])
    if macro["origin"] != (0, 0):
        fail("origin %s um, not 0 0" % " ".join(um(value, dbu) for value in macro["origin"]))
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != die_size:
        size = macro["size"] or (0, 0)
        fail("size %s x %s um, but the die is %s x %s um"
             % (um(size[0], dbu), um(size[1], dbu), um(die_size[0], dbu), um(die_size[1], dbu)))

    # LEF shapes in the DEF's coordinates
    def placed(rect):
        return (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])

    lef_pins = {name: dict(pin, shapes=[(layer, placed(rect)) for layer, rect in pin["shapes"]])
                for name, pin in macro["pins"].items()}
    for layer, _ in [shape for pin in lef_pins.values() for shape in pin["shapes"]] + macro["obs"]:
        if layer not in kit.layer_types:
            fail("layer %s of the LEF is not in the technology LEF" % layer)

    # Signal pins
    for name in sorted(set(design.pins) - set(lef_pins)):
        fail("pin %s is in the DEF but not in the LEF" % name)
    for name in sorted(set(lef_pins) - set(design.pins)):
        fail("pin %s is in the LEF but not in the DEF" % name)
    signal_pins = 0
    for name in sorted(set(design.pins) & set(lef_pins)):
        expected = design.pins[name]
        found = lef_pins[name]
        if expected["use"] in ("POWER", "GROUND") or name in SUPPLY_PINS:
            continue
        signal_pins += 1
        if found["direction"] != expected["direction"]:
            fail("pin %s is %s in the LEF, %s in the DEF" % (name, found["direction"], expected["direction"]))
        if found["use"] != expected["use"]:
            fail("pin %s has USE %s in the LEF, %s in the DEF" % (name, found["use"], expected["use"]))
        if not found["shapes"]:
            fail("pin %s has no shape in the LEF" % name)
            continue
        for layer, rect in found["shapes"]:
            if edge_of(rect, die) == "no":
                fail("pin %s at %s um on %s touches no edge of the die" % (name, box(rect, dbu), layer))
        if sorted(found["shapes"]) == sorted(expected["shapes"]):
            continue
        if len(found["shapes"]) == 1 and len(expected["shapes"]) == 1:
            (layer, rect), = found["shapes"]
            (def_layer, def_rect), = expected["shapes"]
            if layer != def_layer:
                fail("pin %s on %s in the LEF, on %s in the DEF" % (name, layer, def_layer))
            if rect != def_rect:
                fail("pin %s at %s um on the %s edge in the LEF, at %s um on the %s edge in the DEF"
                     " (moved by %s, %s um)"
                     % (name, box(rect, dbu), edge_of(rect, die), box(def_rect, dbu), edge_of(def_rect, die),
                        um(rect[0] - def_rect[0], dbu), um(rect[1] - def_rect[1], dbu)))
        else:
            fail("pin %s has shapes %s in the LEF, %s in the DEF"
                 % (name, [(layer, box(rect, dbu)) for layer, rect in found["shapes"]],
                    [(layer, box(rect, dbu)) for layer, rect in expected["shapes"]]))

    # Supply pins
    supplies = dict(SUPPLY_PINS)
    supplies.update((name, pin["use"]) for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND"))
    for name, use in sorted(supplies.items()):
        if name not in lef_pins:
            if name not in design.pins:
                fail("power pin %s is in neither the LEF nor the DEF" % name)
            continue
        found = lef_pins[name]
        if found["use"] != use:
            fail("power pin %s has USE %s, not %s" % (name, found["use"], use))
        if name in SUPPLY_PINS:
            for layer in SUPPLY_LAYERS:
                if not any(shape_layer == layer for shape_layer, _ in found["shapes"]):
                    fail("power pin %s has no shape on %s" % (name, layer))
        expected = design.pins.get(name)
        if expected and expected["shapes"]:
            missing = sorted(set(expected["shapes"]) - set(found["shapes"]))
            extra = sorted(set(found["shapes"]) - set(expected["shapes"]))
            if missing or extra:
                layer, rect = (missing + extra)[0]
                fail("power pin %s: %d of the DEF's shapes are not in the LEF and %d of the LEF's not in the DEF,"
                     " e.g. %s %s um" % (name, len(missing), len(extra), layer, box(rect, dbu)))
        straps = [(layer, rect) for layer, rect in design.special_wires.get(name, []) if rect is not None]
        for layer, rect in found["shapes"]:
            if not any(layer == strap_layer and inside(rect, strap) for strap_layer, strap in straps):
                fail("power pin %s shape %s um on %s lies on no strap of %s in the DEF"
                     % (name, box(rect, dbu), layer, name))

    # Obstructions
    # Every layer from M1 to M7 on which the block draws must be blocked
    # over the whole core. The core holds every cell, macro and almost all
    # wiring, and its full cover is what the abstract writer gives; a
    # union of the DEF's own shapes would leave gaps that are only safe
    # with the spacing rules applied.
    obstructions = {}
    for layer, rect in macro["obs"]:
        obstructions.setdefault(layer, []).append(placed(rect))
        if not inside(placed(rect), die):
            fail("OBS on %s at %s um reaches outside the die" % (layer, box(placed(rect), dbu)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    checked = []
    for layer in sorted(layers_drawn, key=lambda name: metal_level(name) or 0):
        if metal_level(layer) not in SIGNAL_LEVELS:
            continue
        checked.append(layer)
        if layer not in obstructions:
            fail("OBS has no %s, where the block draws" % layer)
            continue
        area, example = uncovered(core, obstructions[layer])
        if area > 0:
            fail("OBS on %s leaves %.1f%% of the core uncovered, e.g. at (%s, %s) um"
                 % (layer, 100.0 * area / core_area, um(example[0], dbu), um(example[1], dbu)))

    if failures:
        print("handoff_lef: %d failures" % len(failures))
        return 1
    print("PASS: %s is %s x %s um as the die, its %d signal pins and %s equal the DEF's,"
          " OBS covers the core %s on %s"
          % (options.lef, um(die_size[0], dbu), um(die_size[1], dbu), signal_pins,
             " and ".join(sorted(SUPPLY_PINS)), box(core, dbu), ", ".join(checked)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as problem:
        print("FAIL: handoff_lef crashed: %r" % problem)
        sys.exit(1)
