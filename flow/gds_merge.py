"""GDS of a routed DEF: the DEF's wires with the kit's cell layouts merged in."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the LEFs named in full
    # The technology file gives LEF paths relative to the DEF's folder,
    # which would drop the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_path} has no cell {args.top}")

    # Pins of the ports
    # The DEF reader draws port pins on the pin datatype only. They are
    # real metal, so they are copied to the drawing datatype, where the
    # kit's DRC deck reads them.
    config = options.lefdef_config
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == config.pins_datatype and not top.shapes(index).is_empty():
            drawn = layout.layer(info.layer, config.routing_datatype)
            top.shapes(drawn).insert(top.shapes(index))

    # Cell layouts
    # Cells made from LEF abstracts are emptied, and the kit's GDS fills
    # them in by name.
    abstracts = macro_names(args.lef[1:])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in abstracts:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Top cell alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.cell_index() != merged_top.cell_index() and cell.is_empty())
    missing = [name for name in empty if not (args.allow_empty and fnmatch.fnmatch(name, args.allow_empty))]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:10])}")
    kept_empty = [name for name in empty if name not in missing]
    if kept_empty:
        print(f"gds: left as black boxes: {', '.join(kept_empty)}")

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
