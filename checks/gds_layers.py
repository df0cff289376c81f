#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one block.

usage: checks/gds_layers.py BEFORE.gds AFTER.gds [--top tld] [--threads 4]
Runs under python3 with KLayout's klayout module (the system python3 has it,
and so does $PYTHON_EXE). Layer names come from the KLayout files of
$FLOW_HOME/platforms/asap7. Exit 0 only when no layer below M1 differs.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal M1 to M9 and vias V1 to V9 may differ on every datatype the layer map
# gives them (drawing, pin, label, net, blockage). Any other layer/datatype
# must be identical, V0, boundary, die area and the kit's TEXT layer among them.
# A layer/datatype that the map does not name fails when it differs.
REWORKABLE = re.compile(r"[MV][1-9]$")

TILE_UM = 25.0


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


# Layer names
# The .lyp that the flow's .lyt points at names most layers. The .lyt's own
# LEF/DEF map adds the ones the GDS merge makes from the DEF (DIEAREA 235/0).
def layer_names(platform):
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {technology_path}: {error}")
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        fail(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {properties_path}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.split()))
    for layer_map in technology.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", layer_map.text or ""):
            mapped = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if mapped:
                names.setdefault((int(mapped.group(2)), int(mapped.group(3))), mapped.group(1))
    if not names:
        fail(f"no layer names in {properties_path} or {technology_path}")
    return names, properties_path


def base_name(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0]


def label(spec, names):
    layer = f"{spec[0]}/{spec[1]}"
    return f"{names[spec]} ({layer})" if spec in names else layer


# Layouts
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}".replace("\n", " "))
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def reachable_cells(layout, top):
    return [layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())]


def subtree_layers(layout, top, layers):
    local = {}
    for cell in reachable_cells(layout, top):
        local[cell.cell_index()] = {spec for spec, index in layers.items() if not cell.shapes(index).is_empty()}
    below = {}
    for index in layout.each_cell_bottom_up():
        if index not in local:
            continue
        found = set(local[index])
        for child in layout.cell(index).each_child_cell():
            found |= below.get(child, set())
        below[index] = found
    return {layout.cell(index).name: specs for index, specs in below.items()}


def placements(layout, cell):
    children = collections.defaultdict(collections.Counter)
    for instance in cell.each_inst():
        array = instance.cell_inst
        text = str(array)
        children[layout.cell(array.cell_index).name][text[text.index(" ") + 1:]] += 1
    return children


def local_region(cell, index):
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 0
    shapes.shape_flags = db.Shapes.SRegions
    return db.Region(shapes)


def local_texts(cell, index):
    return collections.Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


# Layers whose flat geometry may differ
# A layer is left out when every cell that holds it has the same shapes on
# it in both files and sits at the same places in its parent, which makes the
# flat layers identical without flattening them.
def changed_layers(before, after, specs):
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = before, after
    below_a = subtree_layers(layout_a, top_a, layers_a)
    below_b = subtree_layers(layout_b, top_b, layers_b)
    cells_a = {cell.name: cell for cell in reachable_cells(layout_a, top_a)}
    cells_b = {cell.name: cell for cell in reachable_cells(layout_b, top_b)}

    changed = set()
    for name in set(cells_a) | set(cells_b):
        held = below_a.get(name, set()) | below_b.get(name, set())
        if name not in cells_a or name not in cells_b:
            changed |= held
            continue
        cell_a, cell_b = cells_a[name], cells_b[name]

        children_a, children_b = placements(layout_a, cell_a), placements(layout_b, cell_b)
        for child in set(children_a) | set(children_b):
            if children_a.get(child) != children_b.get(child):
                changed |= below_a.get(child, set()) | below_b.get(child, set())

        for spec in held - changed:
            index_a, index_b = layers_a.get(spec), layers_b.get(spec)
            empty_a = index_a is None or cell_a.shapes(index_a).is_empty()
            empty_b = index_b is None or cell_b.shapes(index_b).is_empty()
            if empty_a and empty_b:
                continue
            if empty_a or empty_b:
                changed.add(spec)
                continue
            if not (local_region(cell_a, index_a) ^ local_region(cell_b, index_b)).is_empty():
                changed.add(spec)
            elif local_texts(cell_a, index_a) != local_texts(cell_b, index_b):
                changed.add(spec)
    return sorted(changed & set(specs))


# Flat XOR
def xor_layers(before, after, specs, threads):
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = before, after
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    script = []
    for number, spec in enumerate(specs):
        for prefix, layout, top, layers in (("a", layout_a, top_a, layers_a), ("b", layout_b, top_b, layers_b)):
            if spec in layers:
                shapes = top.begin_shapes_rec(layers[spec])
                shapes.shape_flags = db.Shapes.SRegions
                processor.input(f"{prefix}{number}", shapes)
            else:
                processor.input(f"{prefix}{number}", db.Region())
        results[spec] = db.Region()
        processor.output(f"x{number}", results[spec])
        script.append(f"_output(x{number}, _tile & (a{number} ^ b{number}))")
    if script:
        processor.queue("; ".join(script))
        processor.execute("gds_layers")
    return {spec: region.merged() for spec, region in results.items()}


def flat_texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="tld")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    start = time.time()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's layer map cannot be read")
    names, map_path = layer_names(os.path.join(flow_home, "platforms", "asap7"))

    layout_a, top_a = read_layout(options.before, options.top)
    layout_b, top_b = read_layout(options.after, options.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    before = (layout_a, top_a, layer_indexes(layout_a))
    after = (layout_b, top_b, layer_indexes(layout_b))
    specs = sorted(set(before[2]) | set(after[2]))
    print(f"gds_layers: {options.before} against {options.after}, top {options.top}, "
          f"{len(specs)} layer/datatypes, names from {map_path}")

    # Compare
    candidates = changed_layers(before, after, specs)
    xor = xor_layers(before, after, candidates, max(1, options.threads))
    dbu = layout_a.dbu
    differing = []
    for spec in candidates:
        polygons = xor[spec]
        texts_a = flat_texts(layout_a, top_a, before[2].get(spec))
        texts_b = flat_texts(layout_b, top_b, after[2].get(spec))
        odd_texts = list(((texts_a - texts_b) + (texts_b - texts_a)).elements())
        if polygons.is_empty() and not odd_texts:
            continue
        box = polygons.bbox()
        for _, x, y in odd_texts:
            box += db.Box(x, y, x, y)
        box = box.to_dtype(dbu)
        differing.append(spec)
        print(f"  {label(spec, names):28s} polygons {polygons.count():9d}  area {polygons.area() * dbu * dbu:12.4f} um2  "
              f"texts {len(odd_texts):7d}  box ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})")

    # Rule
    unnamed = [spec for spec in specs if spec not in names]
    for spec in unnamed:
        if spec not in differing:
            print(f"  {label(spec, names):28s} not in the layer map, identical in both files")
    failures = []
    for spec in differing:
        if spec not in names:
            failures.append(f"{label(spec, names)} differs and is not in the layer map")
        elif not REWORKABLE.match(base_name(names[spec])):
            failures.append(f"{label(spec, names)} differs below M1")

    listed = ", ".join(label(spec, names) for spec in differing) or "none"
    print(f"gds_layers: differing layers: {listed}")
    print(f"gds_layers: {len(specs)} layer/datatypes, {len(candidates)} flattened, {time.time() - start:.1f} s")
    for failure in failures:
        print(f"gds_layers: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("gds_layers: PASS, no layer below M1 differs")


if __name__ == "__main__":
    main()
