#!/usr/bin/env python3
"""Layer XOR of two GDS files."""

import argparse
import os
import sys
import time

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds-xor: FAIL cannot import klayout.db ({error}); run with the Python of the EDA install")
    sys.exit(1)

# Layers of the ASAP7 layer map below M1, and the via and metal layers above
# M7. A layer that the cell library does not draw may be empty in both files.
KIT_LAYERS = {
    (1, 0): ("well", True),
    (1, 251): ("well pin", True),
    (2, 0): ("fin", True),
    (3, 251): ("P_SUB pin", True),
    (7, 0): ("gate", True),
    (7, 2): ("gate label", False),
    (7, 3): ("gate net", False),
    (7, 251): ("gate pin", False),
    (8, 0): ("dummy", False),
    (10, 0): ("GCut", True),
    (11, 0): ("active", True),
    (12, 0): ("Nselect", True),
    (13, 0): ("Pselect", True),
    (16, 0): ("LIG", True),
    (16, 2): ("LIG label", False),
    (16, 3): ("LIG net", False),
    (16, 4): ("LIG blockage", False),
    (16, 251): ("LIG pin", False),
    (17, 0): ("LISD", True),
    (17, 2): ("LISD label", False),
    (17, 3): ("LISD net", False),
    (17, 4): ("LISD blockage", False),
    (17, 251): ("LISD pin", False),
    (18, 0): ("V0", True),
    (18, 4): ("V0 blockage", False),
    (18, 251): ("V0 pin", False),
    (88, 0): ("SDT", True),
    (88, 4): ("SDT blockage", False),
    (97, 0): ("SLVT", True),
    (98, 0): ("LVT", True),
    (99, 0): ("SRAMDRC", False),
    (100, 0): ("BOUNDARY", True),
    (110, 0): ("SRAMVT", False),
    (235, 0): ("die area", True),
    (75, 0): ("V7", True),
    (80, 0): ("M8", True),
    (85, 0): ("V8", True),
    (90, 0): ("M9", True),
}

# Held layers of a metal-only change on M1 to M7: everything the cells draw
# below M1, the outline, and the grid above M7
HELD = {"release-2.3": sorted(KIT_LAYERS)}
TILE_UM = 30.0
SHOWN = 5


def parse_layer(text):
    try:
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    except ValueError:
        raise argparse.ArgumentTypeError(f"layer {text} is not LAYER/DATATYPE")


def read(path, label):
    start = time.time()
    if not os.path.isfile(path):
        raise OSError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    print(f"gds-xor: read {label} {path}: top {tops[0].name}, {layout.cells()} cells, dbu {layout.dbu:g} um, "
          f"{time.time() - start:.1f} s", flush=True)
    return layout, tops[0]


def flat_counts(layout, top, layers):
    """Flat shape count of each layer, from the instance count of each cell"""
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for key in layers:
        layer = layout.find_layer(*key)
        counts[key] = 0 if layer is None else sum(count * layout.cell(index).shapes(layer).size()
                                                  for index, count in copies.items())
    return counts


class Parser(argparse.ArgumentParser):
    """Argument errors end in the verdict line too"""

    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"gds-xor: FAIL {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layers", nargs="+", type=parse_layer, default=[], metavar="L/D")
    parser.add_argument("--held", choices=sorted(HELD), help="named layer set")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    args = parser.parse_args()
    if not args.layers and not args.held:
        args.held = "release-2.3"
    layers = sorted(set(args.layers) | set(HELD.get(args.held, [])))
    start = time.time()

    # Read both files; anything unreadable fails
    try:
        old, old_top = read(args.old, "OLD")
        new, new_top = read(args.new, "NEW")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds-xor: FAIL cannot read the layouts: {error}")
        return 1
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"gds-xor: FAIL database units differ: {old.dbu:g} um in OLD, {new.dbu:g} um in NEW")
        return 1
    old_counts = flat_counts(old, old_top, layers)
    new_counts = flat_counts(new, new_top, layers)

    # Layers empty in both: a fault unless the cell library draws none
    faults = []
    skipped = []
    present = []
    for key in layers:
        name, drawn = KIT_LAYERS.get(key, ("", True))
        label = f"{key[0]}/{key[1]}{' ' + name if name else ''}"
        if old_counts[key] or new_counts[key]:
            present.append(key)
        elif drawn:
            faults.append(f"{label} is empty in both files")
        else:
            skipped.append(label)
    if skipped:
        print(f"gds-xor: not drawn in either file, as the cell library draws none: {', '.join(skipped)}")

    # XOR of every present layer, tile by tile on flat shapes
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = max(1, args.threads)
    outputs = {}
    script = []
    for number, key in enumerate(present):
        for label, layout, top in (("a", old, old_top), ("b", new, new_top)):
            layer = layout.find_layer(*key)
            if layer is None:
                layer = layout.insert_layer(db.LayerInfo(*key))
            processor.input(f"{label}{number}", layout, top.cell_index(), layer)
        outputs[key] = db.Region()
        processor.output(f"o{number}", outputs[key])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    xor_start = time.time()
    if present:
        processor.execute("gds-xor")
    print(f"gds-xor: XOR of {len(present)} layers with {processor.threads} threads, {time.time() - xor_start:.1f} s",
          flush=True)

    # Report each layer
    summary = []
    for key in present:
        name = KIT_LAYERS.get(key, ("", True))[0]
        label = f"{key[0]}/{key[1]}{' ' + name if name else ''}"
        differing = outputs[key].merged()
        count = f"{old_counts[key]}" if old_counts[key] == new_counts[key] else f"{old_counts[key]}/{new_counts[key]}"
        if differing.is_empty():
            print(f"gds-xor: {label}: {count} shapes, no difference")
            summary.append(f"{label} {count}")
            continue
        boxes = [polygon.bbox().to_dtype(old.dbu) for _, polygon in zip(range(SHOWN), differing.each())]
        text = " ".join(f"({box.left:g} {box.bottom:g} {box.right:g} {box.top:g})" for box in boxes)
        faults.append(f"{label} {differing.count()} differing polygons, first at {text} um")
        print(f"gds-xor: {label}: {count} shapes, {differing.count()} differing polygons, first at {text} um")

    elapsed = time.time() - start
    if faults:
        print(f"gds-xor: FAIL {len(faults)} of {len(layers)} layers: {'; '.join(faults[:4])}"
              f"{f'; {len(faults) - 4} more' if len(faults) > 4 else ''} ({elapsed:.1f} s)")
        return 1
    print(f"gds-xor: PASS {len(present)} layers the same in {old_top.name}"
          f"{f', {len(skipped)} not drawn' if skipped else ''}: {', '.join(summary)} ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
