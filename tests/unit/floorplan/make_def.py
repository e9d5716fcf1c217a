#!/usr/bin/env python3
"""Small placed DEF in the tpmi floorplan, whole, dense, broken or with spare clusters, or the dense one's abstract."""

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
GATE = ("ICGx1_ASAP7_75t_L", 0.972)
CLOCK_BUFFER = ("BUFx4_ASAP7_75t_L", 0.378)

# spare cluster row by row: kind, cell and width
CLUSTER_ROWS = [
    [("dff0", "SDFHx1", 1.35), ("dff1", "SDFHx1", 1.35), ("inv4", "INVx1", 0.162), ("inv5", "INVx1", 0.162),
     ("tielo", "TIELOx1", 0.162), ("tiehi", "TIEHIx1", 0.162)],
    [(f"nand{index}", "NAND2x1", 0.324) for index in range(4)] + [(f"nor{index}", "NOR2x1", 0.324) for index in range(4)]
    + [(f"inv{index}", "INVx1", 0.162) for index in range(4)],
    [("aoi0", "AOI22x1", 0.54), ("aoi1", "AOI22x1", 0.54), ("oai0", "OAI22x1", 0.54), ("oai1", "OAI22x1", 0.54),
     ("xor0", "XOR2x1", 0.648), ("xor1", "XOR2x1", 0.648)],
    [(f"ao{index}", "AO22x1", 0.486) for index in range(4)] + [("buf0", "BUFx4", 0.378), ("buf1", "BUFx4", 0.378),
     ("hb0", "HB1xp67", 0.216), ("hb1", "HB4xp67", 0.378)],
]
INPUTS = {"NAND2x1": "A B", "NOR2x1": "A B", "INVx1": "A", "AOI22x1": "A1 A2 B1 B2", "OAI22x1": "A1 A2 B1 B2",
          "XOR2x1": "A B", "AO22x1": "A1 A2 B1 B2", "BUFx4": "A", "HB1xp67": "A", "HB4xp67": "A"}

# units with a spare cluster each: hierarchy, cluster x and first row, clock, SLVT gates
UNITS = [
    ("u_est", 8.0, 55, "core_clk", False),
    ("u_proj", 85.0, 55, "core_clk", False),
    ("u_eng\\[0\\].u_eng", 170.0, 55, "core_clk", True),
    ("u_gram", 8.0, 290, "core_clk", True),
    ("u_sched", 85.0, 290, "core_clk", False),
    ("u_regs", 170.0, 290, "axi_clk", False),
]
UNIT_FLOPS = 19


def dbu(value):
    return int(round(value * DBU))


def east(name):
    if name == "rpt_in_ready":
        return "rpt_out_ready"
    return name.replace("_in_", "_out_", 1)


def row_place(row):
    return MARGIN + row * ROW, "N" if row % 2 == 0 else "FS"


def spare_units(variant):
    """Unit gates, a synthesis clock gate and flops under each, and a spare
    cluster beside them, with their nets and the flops each chain gains"""
    final = variant in ("spare_final", "spare_moved")
    cells = []
    nets = {}
    links = {chain: [] for chain in range(8)}
    reserved = []
    core_flops = []
    area = 0.0
    for index, (path, x, first, clock, slvt) in enumerate(UNITS):
        number = f"{index:02d}"
        x = MARGIN + round((x - MARGIN) / SITE) * SITE
        left = x - 100 * SITE
        reserved.append((left - SITE, MARGIN + (first - 3) * ROW, x + 10.0, MARGIN + (first + 6) * ROW))

        # unit gate, synthesis clock gate and scan_en buffer below the cluster
        gate = f"{path}.u_gate.u_icg"
        synthesis = f"clockgate$_{index + 1}"
        enable = f"scan_en_{number}"
        y, orient = row_place(first - 2)
        cells.append((gate, GATE[0], left, y, orient, "PLACED"))
        cells.append((synthesis, GATE[0], left + 1.08, y, orient, "PLACED"))
        cells.append((f"scan_en_buffer_{number}", BUFFER[0], left + 2.16, y, orient, "PLACED"))
        area += (2 * GATE[1] + BUFFER[1]) * ROW
        gated = f"{path}_gclk"
        nets.setdefault(clock, []).append((gate, "CLK"))
        nets[f"{path}_enable"] = [(gate, "ENA")]
        nets[f"{synthesis}_enable"] = [(synthesis, "ENA")]
        nets.setdefault("scan_en_leaf", []).append((f"scan_en_buffer_{number}", "A"))
        nets[enable] = [(f"scan_en_buffer_{number}", "Y"), (gate, "SE"), (synthesis, "SE")]
        nets[gated] = [(gate, "GCLK"), (synthesis, "CLK")]
        nets[f"{path}_gclk_{index + 1}"] = [(synthesis, "GCLK")]

        # flops of the unit in the rows below and above the cluster, half
        # under the synthesis clock gate
        flops = []
        for bit in range(UNIT_FLOPS):
            row = first - 1 if bit < 10 else first + 4
            y, orient = row_place(row)
            name = f"{path}.state\\[{bit}\\]$_SDFF_PP0_"
            cells.append((name, FLOP[0], left + 1.404 * (bit % 10), y, orient, "PLACED"))
            nets[gated if bit < 10 else f"{path}_gclk_{index + 1}"].append((name, "CLK"))
            nets[enable].append((name, "SE"))
            nets[f"{name}_d"] = [(name, "D")]
            flops.append(name)
            area += FLOP[1] * ROW

        # spare cluster, its inputs tied low and its flops on the unit gate
        tie = f"spare_c{number}_lo"
        nets[tie] = [(f"spare_c{number}_tielo", "L")]
        for row, kinds in enumerate(CLUSTER_ROWS):
            y, orient = row_place(first + row)
            offset = x
            for kind, master, width in kinds:
                name = f"spare_c{number}_{kind}"
                vt = "SL" if slvt and master in INPUTS and not master.startswith("HB") else "L"
                if variant == "spare_lvt" and name == "spare_c02_nand1":
                    vt = "L"
                if variant == "spare_slvt" and name in ("spare_c04_xor0", "spare_c03_tiehi", "spare_c02_dff0"):
                    vt = "SL"
                if variant == "spare_stray" and name == "spare_c03_hb1":
                    master = "HB1xp67"
                status = "FIXED" if final else "FIRM"
                spot = (offset, y)
                if variant == "spare_stray" and name == "spare_c05_tiehi":
                    status, spot = "PLACED", (35.0, 60.0 + ROW)
                if variant == "spare_moved" and name == "spare_c01_nand2":
                    spot = (offset + SITE, y)
                cells.append((name, f"{master}_ASAP7_75t_{vt}", spot[0], spot[1], orient, status))
                offset += width
                area += width * ROW
                pins = INPUTS.get(master, "D" if kind.startswith("dff") else "").split()
                for pin in pins:
                    if not (variant == "spare_open" and name == "spare_c02_aoi0" and pin == "B2"):
                        nets[tie].append((name, pin))
                if kind.startswith("dff"):
                    source = gated
                    if variant == "spare_trunk" and name == "spare_c04_dff1":
                        source = clock
                    elif variant == "spare_stray" and name == "spare_c00_dff0":
                        source = f"{path}_gclk_{index + 1}"
                    elif variant == "spare_stray" and name == "spare_c01_dff0":
                        source = "u_est_gclk"
                    nets[source].append((name, "CLK"))
                    nets[enable].append((name, "SE"))
                    flops.append(name)
        if clock == "axi_clk":
            links[7] += flops
        else:
            core_flops += flops

        # clock tree of the final layout: a buffer under the unit gate
        if final:
            y, orient = row_place(first - 2)
            buffer = f"clkbuf_{index}_0"
            cells.append((buffer, CLOCK_BUFFER[0], left + 2.7, y, orient, "PLACED"))
            area += CLOCK_BUFFER[1] * ROW
            loads = nets[gated][1:]
            nets[gated] = [(gate, "GCLK"), (buffer, "A")]
            nets[f"clknet_{index}_0"] = [(buffer, "Y")] + loads

    for position, name in enumerate(core_flops):
        links[position % 7].append(name)
    return cells, nets, links, reserved, area


def main():
    variant = sys.argv[1] if len(sys.argv) > 1 else "whole"
    spares = variant.startswith("spare")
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

    # units and spare clusters, kept clear of the filling cells
    units, unit_nets, links, reserved, area = spare_units(variant) if spares else ([], {}, {}, [], 0.0)
    zones += reserved

    # cells row by row, clear of the keep-outs, to the utilization asked
    components = []
    needed = utilization * core_w * core_h - 4 * SRAM[0] * SRAM[1] - 2 * REGFILE[0] * REGFILE[1]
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
        for name in links.get(chain, []):
            nets[previous].append((name, "SI"))
            previous = f"{name}_q"
            nets[previous] = [(name, "QN")]
        nets[previous].append((f"port_buffer_scan_out_{chain}", "A"))
        nets[f"scan_out[{chain}]"] = [(f"port_buffer_scan_out_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]
    for name, members in unit_nets.items():
        nets.setdefault(name, []).extend(members)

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
    out.write(f"COMPONENTS {len(components) + len(macros) + len(units)} ;\n")
    for name, master, x, y, orient, size in macros:
        out.write(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} + HALO 6000 2000 2000 2000 ;\n")
    for name, master, x, y, orient in components:
        out.write(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
    for name, master, x, y, orient, status in units:
        out.write(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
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
