#!/usr/bin/env python3
"""Small placed DEF in the tpmi floorplan, whole, dense or with three faults, or the dense one's abstract."""

import sys

DBU = 1000
ROW = 0.27
SITE = 0.054
MARGIN = 1.08
SRAM = (16.72, 84.0)
REGFILE = (8.36, 28.0)
CELL = ("BUFx24_ASAP7_75t_L", 1.62)
FLOP = ("SDFHx1_ASAP7_75t_L", 1.35)
BUFFER = ("BUFx4f_ASAP7_75t_L", 0.432)
WEST = ["srs_in_valid", "srs_in_re[0]", "srs_in_re[1]", "srs_in_re[2]", "rpt_in_valid", "rpt_in_ready"]


def dbu(value):
    return int(round(value * DBU))


def east(name):
    if name == "rpt_in_ready":
        return "rpt_out_ready"
    return name.replace("_in_", "_out_", 1)


def main():
    broken = len(sys.argv) > 1 and sys.argv[1] == "broken"
    outline = len(sys.argv) > 1 and sys.argv[1] == "outline"
    dense = outline or (len(sys.argv) > 1 and sys.argv[1] == "dense")
    utilization = 0.65 if dense else 0.54
    step = 1 if dense else 2
    rows = 429
    sites = 4219
    core_w = sites * SITE
    core_h = rows * ROW
    die_w = core_w + 2 * MARGIN
    die_h = core_h + 2 * MARGIN
    top = MARGIN + core_h

    # macros: two back-to-back SRAM pairs flush north, register files east
    macros = []
    for index, (x, orient) in enumerate([(30.024, "N"), (30.024 + SRAM[0], "FN"), (110.016, "N"), (110.016 + SRAM[0], "FN")]):
        if broken and index == 1:
            orient = "N"
        macros.append((f"u_chbuf.g_sram\\[{index}\\].u_macro", "fakeram_256x128", x, top - SRAM[1], orient, SRAM))
    regfile_x = MARGIN + core_w - 16.0 - REGFILE[0]
    macros.append(("u_score.g_bank\\[0\\].u_macro", "fakeregfile_64x64", regfile_x, top - REGFILE[1], "N", REGFILE))
    macros.append(("u_score.g_bank\\[1\\].u_macro", "fakeregfile_64x64", regfile_x, top - 2 * REGFILE[1] - 4.0, "N", REGFILE))
    zones = []
    for name, master, x, y, orient, (w, h) in macros:
        zones.append((x - 6.0, y - 2.0, x + w + 6.0, y + h + 2.0))

    # cells row by row, clear of the keep-outs, to the utilization asked
    components = []
    needed = utilization * core_w * core_h - 4 * SRAM[0] * SRAM[1] - 2 * REGFILE[0] * REGFILE[1]
    area = 0.0
    row = 0
    while area < needed and row < rows:
        y = MARGIN + row * ROW
        x = MARGIN + 2 * SITE
        while x + CELL[1] < MARGIN + core_w - 2 * SITE and area < needed:
            blocked = [zone for zone in zones if zone[0] < x + CELL[1] and x < zone[2] and zone[1] < y + ROW and y < zone[3]]
            if blocked:
                x = blocked[0][2] + SITE
                continue
            components.append((f"fill_{len(components)}", CELL[0], x, y, "N"))
            area += CELL[1] * ROW
            x += step * CELL[1]
        row += 1

    # two flops a chain in the south-west rows, each under its clock
    flops = []
    for chain in range(8):
        for link in range(2):
            name = f"chain{chain}_flop{link}"
            flops.append((chain, name))
            components.append((name, FLOP[0], MARGIN + 4.0 + 3.0 * (2 * chain + link), MARGIN + ROW, "N"))

    # pins
    pins = []
    for index, name in enumerate(WEST):
        layer = "M4" if index % 2 == 0 else "M6"
        y = 40.0 + index * 0.576
        pins.append((name, layer, 0.1, y))
        shift = 0.576 if broken and name == "srs_in_re[2]" else 0.0
        pins.append((east(name), layer, die_w - 0.1, y + shift))
    south = ["s_axi_awvalid", "axi_clk", "scan_en"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    pins.append(("core_clk", "M7", die_w / 2, 0.1))
    for index, name in enumerate(south):
        pins.append((name, "M5" if index % 2 == 0 else "M7", die_w / 2 + 2.0 + index * 0.576, 0.1))

    # a buffer beside each scan port, one far from scan_en when broken
    places = {name: (x, y) for name, layer, x, y in pins}
    for name in ["scan_en"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]:
        x, y = places[name]
        if broken and name == "scan_en":
            x = MARGIN + 60.0
        components.append((f"port_buffer_{name}".replace("[", "_").replace("]", ""), BUFFER[0], x, MARGIN + 2 * ROW, "N"))

    # nets: clocks, chains and the scan_en buffer
    nets = {"core_clk": [("PIN", "core_clk")], "axi_clk": [("PIN", "axi_clk")],
            "scan_en": [("PIN", "scan_en"), ("port_buffer_scan_en", "A")], "scan_en_leaf": [("port_buffer_scan_en", "Y")]}
    for chain in range(8):
        clock = "axi_clk" if chain == 7 else "core_clk"
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"port_buffer_scan_in_{chain}", "A")]
        previous = f"scan_in_{chain}_buffered"
        nets[previous] = [(f"port_buffer_scan_in_{chain}", "Y")]
        for link in range(2):
            name = f"chain{chain}_flop{link}"
            nets[clock].append((name, "CLK"))
            nets["scan_en_leaf"].append((name, "SE"))
            nets[previous].append((name, "SI"))
            nets[f"{name}_d"] = [(name, "D")]
            previous = f"{name}_q"
            nets[previous] = [(name, "QN")]
        nets[previous].append((f"port_buffer_scan_out_{chain}", "A"))
        nets[f"scan_out[{chain}]"] = [(f"port_buffer_scan_out_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]

    out = sys.stdout

    # abstract: the die and each signal pin's shape
    if outline:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO tpmi\n  CLASS BLOCK ;\n")
        out.write(f"  SIZE {dbu(die_w) / DBU:g} BY {dbu(die_h) / DBU:g} ;\n")
        for name, layer, x, y in pins:
            x0, y0, x1, y1 = (dbu(x) - 12) / DBU, (dbu(y) - 100) / DBU, (dbu(x) + 12) / DBU, (dbu(y) + 100) / DBU
            out.write(f"  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n")
            out.write(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n    END\n  END {name}\n")
        out.write("END tpmi\n\nEND LIBRARY\n")
        return

    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tpmi ;\n")
    out.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
    out.write(f"DIEAREA ( 0 0 ) ( {dbu(die_w)} {dbu(die_h)} ) ;\n")
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        out.write(f"ROW ROW_{row} asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN + row * ROW)} {orient} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;\n")
    out.write(f"COMPONENTS {len(components) + len(macros)} ;\n")
    for name, master, x, y, orient, size in macros:
        out.write(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} + HALO 6000 2000 2000 2000 ;\n")
    for name, master, x, y, orient in components:
        out.write(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
    out.write("END COMPONENTS\n")
    out.write(f"PINS {len(pins)} ;\n")
    for name, layer, x, y in pins:
        out.write(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n")
        out.write(f"      + PORT\n        + LAYER {layer} ( -12 -100 ) ( 12 100 )\n        + PLACED ( {dbu(x)} {dbu(y)} ) N ;\n")
    out.write("END PINS\n")
    out.write("SPECIALNETS 2 ;\n")
    for net, offset in (("VDD", 10.0), ("VSS", 16.0)):
        out.write(f"    - {net} ( * {net} ) + USE POWER\n")
        out.write(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( {dbu(MARGIN)} {dbu(MARGIN + offset)} ) ( {dbu(MARGIN + core_w)} * )\n")
        out.write(f"      NEW M2 18 + SHAPE FOLLOWPIN ( {dbu(MARGIN)} {dbu(MARGIN + offset)} ) ( {dbu(MARGIN + core_w)} * )\n")
        out.write(f"      NEW M8 1000 + SHAPE STRIPE ( {dbu(30.0)} {dbu(top - offset)} ) ( {dbu(60.0)} * )\n")
        out.write(f"      NEW M9 1000 + SHAPE STRIPE ( {dbu(offset)} {dbu(MARGIN)} ) ( * {dbu(top)} ) ;\n")
    out.write("END SPECIALNETS\n")
    out.write(f"NETS {len(nets)} ;\n")
    for name, members in nets.items():
        text = " ".join(f"( {instance} {pin} )" for instance, pin in members)
        out.write(f"    - {name} {text} + USE SIGNAL ;\n")
    out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
