#!/usr/bin/env python3
"""Figures of a floorplan trial."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import component_box, read_def, read_lefs  # noqa: E402


def band_density(design, masters):
    """Standard-cell area over the free row area of the band below the lowest macro keep-out."""
    dbu = design["dbu"]
    rows = design["rows"]
    row_height = max(m["size"][1] for m in masters.values() if m["class"] == "CORE WELLTAP")
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    macros = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = component_box(component, masters, dbu)
            left, bottom, right, top = component["halo"] or [0, 0, 0, 0]
            orient = component["orient"]
            if orient in ("FN", "S"):
                left, right = right, left
            if orient in ("S", "FS"):
                bottom, top = top, bottom
            if orient == "W":
                left, bottom, right, top = top, left, bottom, right
            if orient == "E":
                left, bottom, right, top = bottom, right, top, left
            macros.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    top = min(box[1] for box in macros if box[2] - box[0] > 40 * dbu or box[3] - box[1] > 40 * dbu)
    band = (core_x0, core_y0, core_x1, top)
    free = (band[2] - band[0]) * (band[3] - band[1])
    for x0, y0, x1, y1 in macros:
        width = max(0, min(x1, band[2]) - max(x0, band[0]))
        height = max(0, min(y1, band[3]) - max(y0, band[1]))
        free -= width * height
    used = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or master["class"] == "CORE SPACER":
            continue
        x0, y0, x1, y1 = component_box(component, masters, dbu)
        if y0 >= band[1] and y1 <= band[3] + round(row_height * dbu) and y0 < band[3]:
            used += (x1 - x0) * (y1 - y0)
    return (band[3] - band[1]) / dbu, free / dbu / dbu, 100.0 * used / free


def cell_area(design, masters):
    """Standard-cell area in um2, fill and decaps left out"""
    dbu = design["dbu"]
    total = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            x0, y0, x1, y1 = component_box(component, masters, dbu)
            total += (x1 - x0) * (y1 - y0)
    return total / dbu / dbu


def route_figures(log):
    text = open(log).read()
    tables = re.findall(r"Final congestion report:\n(.*?)\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", text, re.S)
    if not tables:
        raise SystemExit(f"trial figures: FAIL no global-route table in {log}")
    body, resource, demand, usage, over_h, over_v, overflow = tables[-1]
    layers = {}
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 9 and re.fullmatch(r"M\d", words[0]) and words[1] != "0":
            layers[words[0]] = (float(words[3].rstrip("%")), int(words[8]))
    tight = re.findall(r"Tightest area (\([^)]*\) \([^)]*\)) um: (\d+)%", text)
    slacks = re.findall(r"worst slack (max|min) (-?[\d.]+)", text)
    return layers, float(usage), int(overflow), tight[-1] if tight else None, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--cts-log", required=True)
    args = parser.parse_args()
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    height, area, density = band_density(design, masters)
    layers, usage, overflow, tight, slacks = route_figures(args.route_log)
    cts = re.findall(r"worst slack (max|min) (-?[\d.]+)", open(args.cts_log).read())
    print(f"south band: {height:.1f} um tall, {area:.0f} um2 free, {density:.1f}% of it standard cells")
    print(f"standard cells: {cell_area(design, masters):.1f} um2, taps included")
    print("global route usage: " + ", ".join(f"{layer} {pct:.1f}%" for layer, (pct, _) in layers.items())
          + f", total {usage:.2f}%")
    print("global route overflow: " + ", ".join(f"{layer} {over}" for layer, (_, over) in layers.items())
          + f", total {overflow}")
    if tight:
        print(f"tightest area: {tight[0]} um at {tight[1]}%")
    if cts:
        print(f"after the tree and hold repair: setup {cts[-2][1]} ps, hold {cts[-1][1]} ps")
    print(f"after global route and setup repair: setup {slacks[-2][1]} ps, hold {slacks[-1][1]} ps (global-route parasitics, before the ECO)")


if __name__ == "__main__":
    main()
