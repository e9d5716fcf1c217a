"""tpmi GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the DEF with every LEF named in full, since the technology's own
    # LEF paths count from the DEF's folder
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    instantiated = {layout.cell(index).name for index in top.called_cells()}

    # Fill the cells with their layouts
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Stop on a cell without layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(instantiated):
        cell = layout.cell(name)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(name):
                print(f"gds: {name} has no layout and stays a black box")
                continue
            empty.append(name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Draw the top's pin shapes on the metal too, so that each port has
    # metal of its own under its label
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

    # Keep only the top and what it calls
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)

    print(f"gds: writing {args.output}", flush=True)
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
