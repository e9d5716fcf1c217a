#!/usr/bin/env python3
"""Small merged GDS in the ASAP7 layers, whole or changed."""

import sys

import klayout.db as db

DBU = 0.00025
SITE = 216
ROW = 1080
COLUMNS = 12
ROWS = 6

# layers that every cell draws, and its VT layer
CELL_LAYERS = [(1, 0), (1, 251), (2, 0), (3, 251), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0),
               (18, 0), (19, 0), (88, 0), (100, 0)]
VT_LAYERS = {"L": (98, 0), "SL": (97, 0)}


def make_cell(layout, name, sites, vt):
    """A cell of the given width with a few shapes on each of its layers"""
    cell = layout.create_cell(name)
    width = sites * SITE
    for layer, datatype in CELL_LAYERS + [VT_LAYERS[vt]]:
        index = layout.layer(layer, datatype)
        if (layer, datatype) in ((1, 0), (12, 0), (13, 0), (100, 0), (98, 0), (97, 0)):
            cell.shapes(index).insert(db.Box(0, 0, width, ROW))
            continue
        for step in range(sites):
            x = step * SITE + 40 + 8 * layer % 60
            cell.shapes(index).insert(db.Box(x, 100 + layer, x + 72, ROW - 100 - datatype % 7))
    return cell


def main():
    variant = sys.argv[1]
    output = sys.argv[2]
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("tpmi")
    cells = [make_cell(layout, "INVx1_ASAP7_75t_L", 3, "L"), make_cell(layout, "NAND2x1_ASAP7_75t_SL", 6, "SL"),
             make_cell(layout, "FILLERxp5_ASAP7_75t_L", 1, "L")]

    # rows of cells, flipped on odd rows; one moved by a site when asked
    for row in range(ROWS):
        x = 4 * SITE
        for column in range(COLUMNS):
            cell = cells[(row + column) % len(cells)]
            width = cell.bbox().width()
            shift = SITE if variant == "moved" and (row, column) == (2, 5) else 0
            if row % 2:
                trans = db.Trans(db.Trans.M0, x + shift, 4 * ROW + (row + 1) * ROW)
            else:
                trans = db.Trans(x + shift, 4 * ROW + row * ROW)
            top.insert(db.CellInstArray(cell.cell_index(), trans))
            x += width + 2 * SITE

    # outline, signal wiring on M2 and M3, and the grid above M7
    width = 4 * SITE + COLUMNS * 9 * SITE
    height = (ROWS + 8) * ROW
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, width, height))
    route = 20000 if variant == "signal" else 16000
    top.shapes(layout.layer(20, 0)).insert(db.Box(2000, 6000, route, 6072))
    top.shapes(layout.layer(30, 0)).insert(db.Box(route - 72, 6000, route, 9000))
    if variant != "bare":
        for x in range(4000, width - 4000, 8000):
            top.shapes(layout.layer(90, 0)).insert(db.Box(x, 0, x + 800, height))
            top.shapes(layout.layer(85, 0)).insert(db.Box(x + 300, 3000, x + 460, 3160))
            top.shapes(layout.layer(75, 0)).insert(db.Box(x + 300, 3000, x + 428, 3128))
        top.shapes(layout.layer(80, 0)).insert(db.Box(0, 2800, width, 3400))
    layout.write(output)


if __name__ == "__main__":
    main()
