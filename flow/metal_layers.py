#!/usr/bin/env python3
"""Holds a metal-only change to the layers it may touch.

    flow/metal_layers.py --start START.def --changed CHANGED.def --record CHANGE.txt --out TABLE.txt

Cells, pins, special nets and every net that the change record leaves out
must be as in the start. A net of the record may differ on M1 to M4 and
V1 to V3 only: its wires on M5 and above and its vias from V4 up must equal
the start's. Prints one line a changed net (released segments kept and
taken off, segments added, their layers and length) and exits 1 with
"metal_layers: FAIL" on the first rule broken.
"""

import argparse
import re
import sys

UPPER_METALS = {"M5", "M6", "M7", "M8", "M9", "Pad"}
KEPT_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "DIEAREA", "ROW",
                 "TRACKS")


class Failure(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "NETS"):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        if not match:
            if name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                raise Failure("%s: no %s section" % (path, name))
            continue
        sections[name] = match.group(1)
    for name in ("DIEAREA", "ROW", "TRACKS"):
        sections[name] = "\n".join(line.strip() for line in text.split("\n") if line.startswith(name + " "))
    nets = {}
    for statement in sections["NETS"].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (.*)$", statement)
        if not match:
            raise Failure("%s: unparsed net statement %s" % (path, statement[:80]))
        name, body = match.groups()
        at = body.find("+ ROUTED")
        connections = body if at < 0 else body[:at]
        routing = "" if at < 0 else body[at:]
        nets[name] = (connections.strip(), routing)
    return sections, nets


def segments(routing):
    """The net's wiring as segments, each a tuple of its words."""
    text = re.sub(r"^\+ ROUTED ", "", routing)
    text = re.split(r" \+ (?!ROUTED)", text)[0]
    return [tuple(part.split()) for part in re.split(r" NEW ", " " + text) if part.strip()]


def via_cut(name):
    """Lower metal of a via by its name (VIA45, VIA45_1_2_58_58, via6_7_...)."""
    match = re.match(r"(?i)via(\d)", name)
    if not match:
        raise Failure("unknown via %s" % name)
    return int(match.group(1))


def shapes(segment):
    """Wires (layer, x0, y0, x1, y1) and vias (name, x, y) of one segment."""
    layer = segment[0]
    words = list(segment[1:])
    wires, vias, rects = [], [], []
    points = []
    index = 0
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and points:
                wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
            points.append(last)
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            rects.append((layer,) + tuple(int(value) for value in words[index + 2:close]))
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        else:
            if last is None:
                raise Failure("via %s before any point" % word)
            vias.append((word, last[0], last[1]))
            index += 1
    return wires, vias, rects


def merged(wires):
    """Collinear wires on one layer joined, so that a split segment reads as before."""
    lines = {}
    for layer, x0, y0, x1, y1 in wires:
        if y0 == y1:
            lines.setdefault((layer, "h", y0), []).append((x0, x1))
        else:
            lines.setdefault((layer, "v", x0), []).append((y0, y1))
    result = set()
    for key, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                result.add(key + (start, end))
                start, end = low, high
        result.add(key + (start, end))
    return result


def upper(routing):
    wires, vias, rects = [], set(), set()
    for segment in segments(routing):
        segment_wires, segment_vias, segment_rects = shapes(segment)
        wires += [wire for wire in segment_wires if wire[0] in UPPER_METALS]
        vias |= {via for via in segment_vias if via_cut(via[0]) >= 4}
        rects |= {rect for rect in segment_rects if rect[0] in UPPER_METALS}
    return merged(wires), vias, rects


def length(segment_list):
    total = 0
    for segment in segment_list:
        for _, x0, y0, x1, y1 in shapes(segment)[0]:
            total += (x1 - x0) + (y1 - y0)
    return total


def read_record(path):
    nets = set()
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "taken" and len(words) == 5:
            continue
        if kind == "pin" and len(words) == 4:
            nets.add(words[3])
        elif kind == "register" and len(words) == 5:
            nets.update(words[3:5])
        elif kind in ("tapped", "tie") and len(words) == 4:
            nets.add(words[1])
        elif kind == "new" and len(words) == 2:
            nets.add(words[1])
        else:
            raise Failure("%s:%d: unparsed line" % (path, number))
    if not nets:
        raise Failure("%s: no changed nets" % path)
    return nets


def check(arguments):
    start_sections, start_nets = read_def(arguments.start)
    changed_sections, changed_nets = read_def(arguments.changed)
    recorded = read_record(arguments.record)

    for name in KEPT_SECTIONS:
        if start_sections.get(name) != changed_sections.get(name):
            raise Failure("%s differs from the start" % name)
    if sorted(start_sections.get("GROUPS", "").split()) != sorted(changed_sections.get("GROUPS", "").split()):
        raise Failure("GROUPS differs from the start")

    for name in sorted(set(start_nets) - set(changed_nets)):
        raise Failure("net %s of the start is gone" % name)
    differing = sorted(name for name in changed_nets if start_nets.get(name) != changed_nets[name])
    for name in differing:
        if name not in recorded:
            raise Failure("net %s changed but is not in the change record" % name)

    rows = []
    for name in sorted(recorded):
        if name not in changed_nets:
            raise Failure("net %s of the change record is not in the layout" % name)
        before = start_nets.get(name, ("", ""))[1]
        after = changed_nets[name][1]
        if upper(before) != upper(after):
            raise Failure("net %s: shapes on V4 or above differ from the start" % name)
        old = set(segments(before))
        new = set(segments(after))
        added = new - old
        layers = sorted({segment[0] for segment in added})
        rows.append((name, len(old & new), len(old - new), len(added), ",".join(layers) or "-",
                     length(sorted(added)) / 1000.0))
    return rows, len(differing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        rows, differing = check(arguments)
    except (Failure, ValueError, IndexError) as error:
        print("metal_layers: FAIL %s" % error)
        return 1
    lines = ["net  kept  taken_off  added  added_layers  added_um"]
    lines += ["%s  %d  %d  %d  %s  %.2f" % row for row in rows]
    lines.append("metal_layers: %d nets changed, every other net, cell, pin and special net as at the start, "
                 "no shape on V4 or above changed" % differing)
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
