"""tpmi layout picture"""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, in the order of the legend. The small units
# share one colour.
SMALL_UNITS = "chains, counters, resets"
UNITS = [
    ("u_est", "u_est", 0x1F77B4),
    ("u_chbuf", "u_chbuf", 0xFF7F0E),
    ("u_gram", "u_gram", 0x2CA02C),
    ("u_proj", "u_proj", 0xD62728),
    ("u_eng[0]", "u_eng[0]", 0x9467BD),
    ("u_eng[1]", "u_eng[1]", 0xE377C2),
    ("u_score", "u_score", 0x17BECF),
    ("u_sched", "u_sched", 0xBCBD22),
    ("u_regs", "u_regs", 0x8C564B),
    ("u_srs_chain", SMALL_UNITS, 0x393B79),
    ("u_rpt_chain", SMALL_UNITS, 0x393B79),
    ("u_counters", SMALL_UNITS, 0x393B79),
    ("u_core_reset", SMALL_UNITS, 0x393B79),
    ("u_axi_reset", SMALL_UNITS, 0x393B79),
]
OTHER_LABEL = "clock tree and other"
OTHER_COLOR = 0xC0C0C0
ADDED_LABEL = "added by the patch"
ADDED_COLOR = 0x000000
MACRO_COLOR = 0x505050
TEXT_COLOR = 0x000000

# Pin groups by name prefix
PIN_GROUPS = [
    ("srs_in_", "SRS in", 0x000000),
    ("rpt_in_", "report in", 0x808080),
    ("srs_out_", "SRS out", 0x000000),
    ("rpt_out_", "report out", 0x808080),
    ("s_axi_", "AXI4-Lite", 0x000000),
    ("core_", "clocks, resets, scan", 0x808080),
    ("axi_", "clocks, resets, scan", 0x808080),
    ("scan_", "clocks, resets, scan", 0x808080),
]

# Sizes in um
PIN_LENGTH = 3.0
PIN_WIDTH = 0.2
LABEL_GAP = 5.0
LABEL_SIZE = 3.0
MACRO_LABEL_SIZE = 3.5
MARGIN = 10.0
FRAME = 1.5
FRAME_WIDTH = 0.6

# Legend sizes in pixels, for the bitmap font
SWATCH = 10
CHARACTER = 7
ROW = 16

# Fonts of the layout view
BITMAP_FONT = 0
STICK_FONT = 2

# Cells left out, and cells that take no unit from their neighbours
SKIPPED = re.compile(r"FILLER|TAPCELL")
CLOCK_TREE = re.compile(r"clkbuf_")

# Nets wider than this give no unit to their cells, because the reset and
# scan enable trees reach into every unit
MAX_FANOUT = 16


def fail(message):
    print(f"layout-picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail(f"statement without a closing semicolon: {' '.join(text)[:80]}")


def read_def(path):
    units = None
    die = None
    sections = {}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            # Collect the components and pins
            if section:
                if words[:2] == ["END", section]:
                    sections[section] = body
                    section = None
                    body = []
                else:
                    body.append(line)
                continue

            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(*[number / units for number in numbers[:4]])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "NETS":
                sections["NETS"] = read_nets(def_file)
                break
    if section:
        fail(f"{path} ends inside its {section} section")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if not sections.get(needed):
            fail(f"{path} has no {needed} section or an empty one")
    if units is None or die is None:
        fail(f"{path} has no UNITS or no DIEAREA")
    components = parse_components(sections["COMPONENTS"], units)
    pins = parse_pins(sections["PINS"], units)
    return die, components, pins, sections["NETS"]


def parse_components(lines, units):
    components = []
    place = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements(lines):
        match = place.match(statement)
        if not match:
            fail(f"unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return components


def parse_pins(lines, units):
    pins = []
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for statement in statements(lines):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        name = statement.split()[1]
        match = place.search(statement)
        if not match:
            fail(f"pin without a location: {name}")
        pins.append((name, int(match.group(1)) / units, int(match.group(2)) / units))
    return pins


def read_nets(def_file):
    """Return the instances on each net, from the lines ahead of its routing."""
    nets = []
    connection = re.compile(r"\( (\S+) \S+ \)")
    connecting = False
    for line in def_file:
        text = line.strip()
        if text.startswith("END NETS"):
            return nets
        if text.startswith("- "):
            nets.append([])
            connecting = True
            text = text.split(" ", 2)[2] if text.count(" ") > 1 else ""
        if not connecting:
            continue
        marks = [text.find(mark) for mark in ("+", ";") if mark in text]
        if marks:
            text = text[:min(marks)]
            connecting = False
        nets[-1].extend(name.replace("\\", "") for name in connection.findall(text) if name != "PIN")
    fail("the NETS section has no end")


def unit_of(name, prefixes):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    if head not in prefixes:
        fail(f"no unit is defined for the instance prefix {head} ({name})")
    return prefixes[head]


def spread_units(names, labels, nets, fixed):
    """Give each cell without a unit the unit of most of its neighbours, one
    wave at a time, and return the number of waves."""
    index = {name: number for number, name in enumerate(names)}
    neighbours = [[] for _ in names]
    for net in nets:
        cells = [index[name] for name in net if name in index]
        if len(cells) > MAX_FANOUT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)
    waves = 0
    while True:
        changes = {}
        for cell, label in enumerate(labels):
            if label is not None or cell in fixed:
                continue
            votes = {}
            for other in neighbours[cell]:
                if labels[other] is not None:
                    votes[labels[other]] = votes.get(labels[other], 0) + 1
            if votes:
                changes[cell] = max(sorted(votes), key=votes.get)
        if not changes:
            return waves
        for cell, label in changes.items():
            labels[cell] = label
        waves += 1


def add_text(shapes, string, x, y, size, font, vertical=False, halign=db.HAlign.HAlignCenter):
    text = db.DText(string, db.DTrans(1 if vertical else 0, False, db.DVector(x, y)), size, font)
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def add_png_comment(path, comment):
    with open(path, "rb") as picture:
        data = picture.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    body = b"tEXt" + b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--start", help="DEF that a patch started from; cells not in it are drawn apart")
    parser.add_argument("--mark", help="pattern of cell names to draw apart, in groups by its first group, "
                        "each group framed")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
    args = parser.parse_args()

    # Read the cell sizes and the final layout
    sizes = read_lef_sizes(args.lef)
    print(f"layout-picture: {len(sizes)} cell sizes from {len(args.lef)} LEF files", flush=True)
    print(f"layout-picture: reading {args.def_file}", flush=True)
    die, components, pins, nets = read_def(args.def_file)
    print(f"layout-picture: {len(components)} components, {len(pins)} signal pins, {len(nets)} nets", flush=True)

    # Split the standard cells from the macros
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if SKIPPED.search(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fake"):
            macros.append((name, master, box))
        else:
            cells.append((name, box))
    if len(macros) != 6:
        fail(f"{len(macros)} macros found where four SRAMs and two register files are placed")

    # Take each cell's unit from its name where synthesis kept the hierarchy,
    # else from its neighbours
    prefixes = {prefix: label for prefix, label, _ in UNITS}
    names = [name for name, _ in cells]
    labels = [unit_of(name, prefixes) for name in names]
    named = sum(label is not None for label in labels)
    fixed = {number for number, name in enumerate(names) if CLOCK_TREE.match(name)}
    waves = spread_units(names, labels, nets, fixed)
    spread = sum(label is not None for label in labels) - named
    print(f"layout-picture: {named} cells named by unit, {spread} more by their neighbours in {waves} waves")

    # Mark the cells that a patch added
    units = UNITS + [(None, OTHER_LABEL, OTHER_COLOR)]
    if args.start:
        _, start_components, _, _ = read_def(args.start)
        standing = {name for name, _, _, _, _ in start_components}
        added = [number for number, name in enumerate(names) if name not in standing]
        for number in added:
            labels[number] = ADDED_LABEL
        units.append((None, ADDED_LABEL, ADDED_COLOR))
        print(f"layout-picture: {len(added)} cells added since {args.start}")

    # Mark the cells that the pattern names, and frame each group of them
    frames = []
    if args.mark:
        pattern = re.compile(args.mark)
        groups = {}
        for number, (name, box) in enumerate(cells):
            match = pattern.match(name)
            if not match:
                continue
            labels[number] = args.mark_label
            key = match.group(1) if pattern.groups else name
            groups[key] = groups[key] + box if key in groups else box.dup()
        if not groups:
            fail(f"no cell matches {args.mark}")
        frames = [box.enlarged(FRAME, FRAME) for box in groups.values()]
        units.append((None, args.mark_label, ADDED_COLOR))
        print(f"layout-picture: {len(groups)} groups of cells matching {args.mark}")

    # Make a layer for each legend entry
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tpmi")
    legend = []
    layers = {}
    for _, label, color in units:
        if label not in layers:
            layers[label] = layout.layer(len(layers) + 1, 0)
            legend.append((label, color))
    macro_layer = layout.layer(100, 0)
    macro_text_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    pin_colors = sorted({group[2] for group in PIN_GROUPS})
    pin_layers = {color: layout.layer(110 + number, 0) for number, color in enumerate(pin_colors)}
    pin_text_layers = {color: layout.layer(120 + number, 0) for number, color in enumerate(pin_colors)}

    # Draw the standard cells by unit
    counts = {label: 0 for label, _ in legend}
    for (name, box), label in zip(cells, labels):
        label = label or OTHER_LABEL
        counts[label] += 1
        top.shapes(layers[label]).insert(box)
    for label, _ in legend:
        print(f"layout-picture: {counts[label]:6d} cells  {label}")
    for frame in frames:
        for edge in (db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + FRAME_WIDTH),
                     db.DBox(frame.left, frame.top - FRAME_WIDTH, frame.right, frame.top),
                     db.DBox(frame.left, frame.bottom, frame.left + FRAME_WIDTH, frame.top),
                     db.DBox(frame.right - FRAME_WIDTH, frame.bottom, frame.right, frame.top)):
            top.shapes(layers[args.mark_label]).insert(edge)

    # Draw the macros with their instance names
    for name, master, box in macros:
        print(f"layout-picture: {master:18s} {name}")
        top.shapes(macro_layer).insert(box)
        size = min(MACRO_LABEL_SIZE, box.width() / 3)
        for column, part in enumerate(name.split(".")[:2]):
            x = box.left + box.width() * (2 * column + 1) / 4
            add_text(top.shapes(macro_text_layer), part, x, box.center().y, size, STICK_FONT, vertical=True)

    # Draw the die, and each pin as a bar out from its edge
    top.shapes(outline_layer).insert(die)
    groups = {}
    for name, x, y in pins:
        group = next((group for group in PIN_GROUPS if name.startswith(group[0])), None)
        if group is None:
            fail(f"pin {name} belongs to no pin group")
        side = min(("W", x - die.left), ("E", die.right - x), ("S", y - die.bottom), ("N", die.top - y),
                   key=lambda item: item[1])[0]
        bar = {"W": db.DBox(die.left - PIN_LENGTH, y - PIN_WIDTH, die.left, y + PIN_WIDTH),
               "E": db.DBox(die.right, y - PIN_WIDTH, die.right + PIN_LENGTH, y + PIN_WIDTH),
               "S": db.DBox(x - PIN_WIDTH, die.bottom - PIN_LENGTH, x + PIN_WIDTH, die.bottom),
               "N": db.DBox(x - PIN_WIDTH, die.top, x + PIN_WIDTH, die.top + PIN_LENGTH)}[side]
        top.shapes(pin_layers[group[2]]).insert(bar)
        key = (group[1], group[2], side)
        groups[key] = groups.get(key, db.DBox()) + bar

    # Label the pin groups beside their bars
    for (label, color, side), extent in sorted(groups.items(), key=lambda item: (item[0][2], item[1].left)):
        print(f"layout-picture: {label:22s} {side}  {extent.left:7.2f} {extent.bottom:7.2f}"
              f" {extent.right:7.2f} {extent.top:7.2f} um")
        shapes = top.shapes(pin_text_layers[color])
        center = extent.center()
        if side == "W":
            add_text(shapes, label, die.left - PIN_LENGTH - LABEL_GAP, center.y, LABEL_SIZE, STICK_FONT, True)
        elif side == "E":
            add_text(shapes, label, die.right + PIN_LENGTH + LABEL_GAP, center.y, LABEL_SIZE, STICK_FONT, True)
        elif side == "N":
            add_text(shapes, label, center.x, die.top + PIN_LENGTH + LABEL_GAP, LABEL_SIZE, STICK_FONT)
        elif extent.width() > 2 * len(label) * LABEL_SIZE:
            add_text(shapes, label, center.x, die.bottom - PIN_LENGTH - LABEL_GAP, LABEL_SIZE, STICK_FONT)
        else:
            # Start a narrow group's label at its first pin, clear of its
            # neighbour's label
            add_text(shapes, label, extent.left, die.bottom - PIN_LENGTH - LABEL_GAP, LABEL_SIZE, STICK_FONT,
                     halign=db.HAlign.HAlignLeft)

    # Draw the legend in rows under the die
    scale = args.width / (die.width() + 2 * MARGIN)
    masters = sorted({master for _, master, _ in macros})
    entries = [(label, layers[label]) for label, _ in legend] + [(master, macro_layer) for master in masters]
    row = die.bottom - PIN_LENGTH - LABEL_GAP - 2 * LABEL_SIZE
    x = die.left
    for label, layer in entries:
        width = (SWATCH + 4 + CHARACTER * len(label) + 18) / scale
        if x + width > die.right:
            x = die.left
            row -= ROW / scale
        swatch = db.DBox(x, row - SWATCH / scale, x + SWATCH / scale, row)
        top.shapes(layer).insert(swatch)
        add_text(top.shapes(text_layer), label, swatch.right + 4 / scale, swatch.center().y, 1, BITMAP_FONT,
                 halign=db.HAlign.HAlignLeft)
        x += width
    bottom = row - ROW / scale

    # Set the colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[label], color, 0, 0) for label, color in legend]
    styles += [(macro_layer, MACRO_COLOR, 0, 1), (macro_text_layer, 0xFFFFFF, 0, 1), (outline_layer, 0x000000, 1, 1),
               (text_layer, TEXT_COLOR, 0, 1)]
    styles += [(layer, color, 0, 0) for color, layer in pin_layers.items()]
    styles += [(layer, color, 0, 1) for color, layer in pin_text_layers.items()]
    for index, color, pattern, width in styles:
        info = layout.get_info(index)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Render at two times oversampling
    view.max_hier()
    target = db.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + PIN_LENGTH)
    height = round(target.height() * scale)
    print(f"layout-picture: writing {args.output}, {args.width} x {height} px", flush=True)
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    add_png_comment(args.output, f"Generated by make layout-picture from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
