#!/usr/bin/env python3
"""Floorplan check of a placed tpmi DEF."""

import argparse
import bisect
import heapq
import math
import re
import sys

SRAM = "fakeram_256x128"
REGFILE = "fakeregfile_64x64"
SRAM_ORIENTS = ["N", "FN", "N", "FN"]
SRAM_SIDES = ["west", "east", "west", "east"]
CORE_CHAINS = 7
AXI_CHAIN = 7
CHAIN_BALANCE = 1.05
TREE_FANOUT = 64
WEST_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
# flip of a master's side for each DEF orientation
SIDE_FLIP = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}

# spare cell of each kind in a cluster
SPARE_CELLS = {
    **{f"dff{index}": "SDFHx1" for index in range(2)},
    **{f"nand{index}": "NAND2x1" for index in range(4)},
    **{f"nor{index}": "NOR2x1" for index in range(4)},
    **{f"inv{index}": "INVx1" for index in range(6)},
    **{f"aoi{index}": "AOI22x1" for index in range(2)},
    **{f"oai{index}": "OAI22x1" for index in range(2)},
    **{f"xor{index}": "XOR2x1" for index in range(2)},
    **{f"ao{index}": "AO22x1" for index in range(4)},
    **{f"buf{index}": "BUFx4" for index in range(2)},
    "hb0": "HB1xp67",
    "hb1": "HB4xp67",
    "tielo": "TIELOx1",
    "tiehi": "TIEHIx1",
}
SPARE_VTS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
# flops, tie cells and hold buffers stay LVT in every cluster
SPARE_LVT_ROLES = {"dff", "tielo", "tiehi", "hb"}
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_([a-z]+\d*)$")
CLUSTER_SPAN = 8.0
ROW_SAMPLE = 0.5
NEIGHBOURS = 16
NEIGHBOUR_SHARE = 4
UNIT_GATE = re.compile(r"^(u_[^.]+)\.(?:\S+\.)?u_gate\.u_icg$")
CLOCK_BUFFERS = ("BUF", "CLKBUF", "INV", "HB")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and not pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section in sections:
                    parse_section(design, section, body)
                section = None
            elif section in sections:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            component = {"master": words[2], "place": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["place"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
                    component["status"] = word
                elif word == "HALO":
                    component["halo"] = [int(value) for value in words[index + 1:index + 5]]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"layer": None, "place": None, "shapes": [], "orient": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = pin["layer"] or words[index + 1]
                    pin["shapes"].append((words[index + 1], tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))))
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]))
                    pin["orient"] = words[index + 5]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            wires = [words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")]
            design["nets"][name] = {"members": members, "layers": wires}
        elif section == "SPECIALNETS":
            parse_special(design, words)


def parse_special(design, words):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED"):
            layer = words[index + 1]
            points = []
            cursor = index + 2
            while cursor < len(words) and words[cursor] not in ("NEW", ";") and len(points) < 2:
                if words[cursor] == "(":
                    x = words[cursor + 1]
                    y = words[cursor + 2]
                    points.append((x, y))
                    cursor += 4
                else:
                    cursor += 1
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x0 = int(x0)
                y0 = int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                design["special"].append((layer, abs(x1 - x0) + abs(y1 - y0)))
            index = cursor
        else:
            index += 1


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    x, y = component["place"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def pin_side(master):
    """Side of the master that holds its signal pins, in its own frame."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.001:
                sides.add("west")
            elif x1 >= width - 0.001:
                sides.add("east")
            elif y0 <= 0.001:
                sides.add("south")
            elif y1 >= height - 0.001:
                sides.add("north")
    return sides.pop() if len(sides) == 1 else "mixed"


def row_height(masters):
    return max(m["size"][1] for m in masters.values() if m["class"] == "CORE WELLTAP")


def check_outline(report, design, masters, args):
    dbu = design["dbu"]
    die = design["die"]
    rows = design["rows"]
    height = row_height(masters)
    core = [
        min(row[0] for row in rows),
        min(row[1] for row in rows),
        max(row[2] for row in rows),
        max(row[1] for row in rows) + round(height * dbu),
    ]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE SPACER":
            continue
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            width, height = master["size"]
            used += width * height
    utilization = 100.0 * used / core_area
    faults = []
    if abs(utilization - args.utilization) > args.utilization_tolerance:
        faults.append(f"utilization {utilization:.1f}% against {args.utilization}% +- {args.utilization_tolerance}")
    report.check("utilization", faults, f"{utilization:.1f}% of {core_area:.0f} um2")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    faults = []
    if not 1.8 <= aspect <= 2.2:
        faults.append(f"outline {aspect:.2f}:1, not about 2:1")
    if args.die_area_max is not None and die_area > args.die_area_max:
        faults.append(f"die {die_area:.1f} um2, over {args.die_area_max:g} um2")
    report.check("outline", faults, f"{(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, "
                 f"{die_area:.1f} um2, {aspect:.2f}:1")
    return core


def read_abstract(path):
    """Size and signal pin shapes of a LEF abstract, in um"""
    size = None
    pins = {}
    pin = None
    use = "SIGNAL"
    layer = None
    shapes = set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], "SIGNAL", set()
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use == "SIGNAL":
                pins[pin] = shapes
            pin = None
        elif pin and words[0] == "USE":
            use = words[1].rstrip(" ;")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path} has no SIZE or no signal pins")
    return size, pins


def check_grade_outline(report, design, args):
    """Die and signal pins equal to another release's abstract"""
    dbu = design["dbu"]
    size, wanted = read_abstract(args.outline_lef)
    die = design["die"]
    faults = []
    if abs((die[2] - die[0]) / dbu - size[0]) > 0.0005 or abs((die[3] - die[1]) / dbu - size[1]) > 0.0005:
        faults.append(f"die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, the abstract's {size[0]:.3f} x {size[1]:.3f} um")
    placed = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["place"] is None:
            continue
        if pin["orient"] != "N":
            faults.append(f"pin {name} is placed {pin['orient']}, which the check does not read")
            continue
        x, y = pin["place"]
        placed[name] = {(layer, tuple(round(value / dbu, 3) for value in (x + x0, y + y0, x + x1, y + y1)))
                        for layer, (x0, y0, x1, y1) in pin["shapes"]}
    for name in sorted(set(wanted) | set(placed)):
        if name not in placed:
            faults.append(f"pin {name} of the abstract is missing")
        elif name not in wanted:
            faults.append(f"pin {name} is not in the abstract")
        elif placed[name] != wanted[name]:
            layer, box = sorted(placed[name])[0]
            faults.append(f"pin {name} is on {layer} at {box}, not where the abstract has it")
    report.check("grade outline", faults, f"die {size[0]:g} x {size[1]:g} um and {len(wanted)} signal pins as in {args.outline_lef}")


def check_macro_places(report, design, args):
    """Macros at the places that a grade keeps"""
    dbu = design["dbu"]
    words = args.macro_places.split()
    if not words or len(words) % 4:
        raise ValueError("--macro-places wants name, x, y and orientation for each macro")
    orients = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    faults = []
    for name, x, y, orient in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        found = [c for key, c in design["components"].items() if key.replace("\\", "") == name]
        if not found:
            faults.append(f"macro {name} is missing")
            continue
        component = found[0]
        place = (round(component["place"][0] / dbu, 3), round(component["place"][1] / dbu, 3))
        if place != (round(float(x), 3), round(float(y), 3)) or component["orient"] != orients.get(orient, orient):
            faults.append(f"macro {name} is at {place[0]:g} {place[1]:g} {component['orient']}, not {x} {y} {orient}")
    report.check("macro places", faults, f"{len(words) // 4} macros where the grade keeps them")


def check_macros(report, design, masters, core):
    dbu = design["dbu"]
    components = design["components"]
    srams = sorted((component_box(c, masters, dbu)[0], name) for name, c in components.items() if c["master"] == SRAM)
    regfiles = [name for name, c in components.items() if c["master"] == REGFILE]
    faults = []
    if len(srams) != 4 or len(regfiles) != 2:
        faults.append(f"found {len(srams)} {SRAM} and {len(regfiles)} {REGFILE}")
        report.check("macro orientation", faults)
        return
    boxes = [component_box(components[name], masters, dbu) for x, name in srams]
    side = pin_side(masters[SRAM])
    for index, (x, name) in enumerate(srams):
        component = components[name]
        if component["orient"] != SRAM_ORIENTS[index]:
            faults.append(f"S{index} {name} is {component['orient']}, not {SRAM_ORIENTS[index]}")
        facing = SIDE_FLIP.get(component["orient"], {}).get(side)
        if facing != SRAM_SIDES[index]:
            faults.append(f"S{index} {name} has its pins on the {facing} side, not the {SRAM_SIDES[index]}")
        if abs(boxes[index][3] - core[3]) > 0.1 * dbu:
            faults.append(f"S{index} {name} is not flush with the north edge of the core")
    for left, right in ((0, 1), (2, 3)):
        if boxes[left][2] != boxes[right][0]:
            faults.append(f"S{left} and S{right} are not back to back")
    side = pin_side(masters[REGFILE])
    for name in regfiles:
        component = components[name]
        box = component_box(component, masters, dbu)
        facing = SIDE_FLIP.get(component["orient"], {}).get(side)
        if facing != "west":
            faults.append(f"{name} has its pins on the {facing} side, not toward the scorer")
        if box[0] < boxes[3][2] or core[2] - box[2] > 30 * dbu:
            faults.append(f"{name} is not near the east edge")
    report.check("macro orientation", faults, "S0 to S3 N FN N FN, back to back and flush north, register files at the east edge")


def grown_box(component, masters, dbu, halo):
    """Box of a macro grown by a halo that is given in the master's frame"""
    left, bottom, right, top = halo
    if component["orient"] in ("FN", "S"):
        left, right = right, left
    if component["orient"] in ("S", "FS"):
        bottom, top = top, bottom
    x0, y0, x1, y1 = component_box(component, masters, dbu)
    return (x0 - left, y0 - bottom, x1 + right, y1 + top)


def check_keepouts(report, design, masters, args):
    dbu = design["dbu"]
    components = design["components"]
    faults = []
    zones = []
    for name, component in components.items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        halo = component["halo"]
        if halo is None:
            faults.append(f"{name} has no keep-out")
            continue
        side = pin_side(master)
        wanted = {"west": args.halo, "south": args.halo, "east": args.halo, "north": args.halo}
        wanted[side] = args.pin_halo
        for value, edge in zip(halo, ("west", "south", "east", "north")):
            if value < round(wanted[edge] * dbu):
                faults.append(f"{name} keep-out {value / dbu} um on its {edge} side, under {wanted[edge]} um")
        zones.append((name, *grown_box(component, masters, dbu, halo)))
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or component["place"] is None:
            continue
        # end caps stand at the ends of the rows that the macros cut
        if master["class"] == "CORE WELLTAP":
            continue
        x0, y0, x1, y1 = component_box(component, masters, dbu)
        for zone, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 and zx0 < x1 and y0 < zy1 and zy0 < y1:
                faults.append(f"{name} lies in the keep-out of {zone}")
    report.check("keep-outs", faults, f"{args.pin_halo} um on pin sides, {args.halo} um elsewhere, no cell inside")


def partner(name):
    if name == "rpt_in_ready":
        return "rpt_out_ready"
    return name.replace("srs_in_", "srs_out_", 1).replace("rpt_in_", "rpt_out_", 1)


def side_of(pin, die):
    x, y = pin["place"]
    if x <= die[0] + 1000 and x < die[2] / 2:
        return "west"
    if x >= die[2] - 1000:
        return "east"
    if y <= die[1] + 1000:
        return "south"
    return "north"


def check_pins(report, design):
    die = design["die"]
    pins = design["pins"]
    faults = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        side = side_of(pin, die)
        if name.startswith(("srs_in_", "rpt_in_")):
            wanted, layers = "west", WEST_LAYERS
        elif name.startswith(("srs_out_", "rpt_out_")):
            wanted, layers = "east", WEST_LAYERS
        else:
            wanted, layers = "south", SOUTH_LAYERS
        if side != wanted:
            faults.append(f"{name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in layers:
            faults.append(f"{name} is on {pin['layer']}, not {' or '.join(sorted(layers))}")
        if wanted == "west":
            other = pins.get(partner(name))
            if other is None or other["place"] is None:
                faults.append(f"{name} has no east partner")
            elif other["place"][1] != pin["place"][1] or other["layer"] != pin["layer"]:
                faults.append(f"{partner(name)} is not level with {name}")
    clock = pins.get("core_clk")
    if clock is None or abs(clock["place"][0] - (die[0] + die[2]) / 2) > 2 * design["dbu"]:
        faults.append("core_clk is not at the centre of the south edge")
    report.check("pin sides", faults, "west and east on M4 and M6 with partners level, south on M5 and M7, core_clk at the centre")


def check_port_buffers(report, design, reach):
    """Each signal port meets one buffer beside its pin, and nothing else."""
    components = design["components"]
    limit = reach * design["dbu"]
    faults = []
    buffered = 0
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS", "core_clk", "axi_clk") or pin["place"] is None:
            continue
        net = design["nets"].get(net_of("PIN", name, design["nets"]))
        cells = [instance for instance, _ in (net["members"] if net else []) if instance != "PIN"]
        if not cells or all(components[cell]["master"].startswith("TIE") for cell in cells):
            continue
        if len(cells) != 1:
            faults.append(f"{name} meets {len(cells)} cells, not one buffer")
            continue
        if not components[cells[0]]["master"].startswith("BUF"):
            faults.append(f"{name} meets {cells[0]}, a {components[cells[0]]['master']}, not a buffer")
            continue
        x, y = components[cells[0]]["place"]
        distance = abs(x - pin["place"][0]) + abs(y - pin["place"][1])
        if distance > limit:
            faults.append(f"{name} meets its buffer {cells[0]} {distance / design['dbu']:.1f} um from the pin")
            continue
        buffered += 1
    report.check("port buffers", faults, f"{buffered} ports each meet one buffer within {reach:g} um")


def trace_clock(net_name, nets, components, masters, seen=None):
    """Follow a clock net back through gates and buffers to its port."""
    seen = seen or set()
    if net_name in seen or net_name not in nets:
        return None
    seen.add(net_name)
    for instance, pin in nets[net_name]["members"]:
        if instance == "PIN":
            return pin
    for instance, pin in nets[net_name]["members"]:
        component = components.get(instance)
        if component is None:
            continue
        master = masters[component["master"]]
        if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
            continue
        for source in ("CLK", "A"):
            source_net = net_of(instance, source, nets)
            if source_net:
                return trace_clock(source_net, nets, components, masters, seen)
    return None


PIN_NETS = {}


def net_of(instance, pin, nets):
    if not PIN_NETS:
        for name, net in nets.items():
            for member in net["members"]:
                PIN_NETS[member] = name
    return PIN_NETS.get((instance, pin))


def follow_buffers(net, nets, components):
    """The loads of a net, looking through the buffers that repair puts in."""
    ends = []
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in nets[current]["members"]:
            component = components.get(instance)
            if component is not None and component["master"].startswith("BUF") and pin == "A":
                output = net_of(instance, "Y", nets)
                if output is not None:
                    queue.append(output)
            elif instance == "PIN" or pin != "QN":
                ends.append((instance, pin))
    return net, ends


def samples_port(flop, nets, components):
    """A flop whose D comes from an input port, directly or through buffers."""
    net = net_of(flop, "D", nets)
    while net is not None:
        members = nets[net]["members"]
        if any(instance == "PIN" for instance, pin in members):
            return True
        drivers = [instance for instance, pin in members
                   if pin == "Y" and components.get(instance, {}).get("master", "").startswith("BUF")]
        net = net_of(drivers[0], "A", nets) if drivers else None
    return False


def check_chains(report, design, masters):
    nets = design["nets"]
    components = design["components"]
    faults = []
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    gates = {name for name, c in components.items() if c["master"].startswith("ICG")}
    lengths = []
    stitched = set()
    for chain in range(CORE_CHAINS + 1):
        net = net_of("PIN", f"scan_in[{chain}]", nets)
        visited = []
        while net is not None:
            net, ends = follow_buffers(net, nets, components)
            if ("PIN", f"scan_out[{chain}]") in ends:
                break
            # the chain may end on the AND gate that holds scan_out low in functional mode
            gated = [instance for instance, pin in ends
                     if pin == "A" and components[instance]["master"].startswith("AND2")
                     and net_of(instance, "Y", nets) in nets
                     and ("PIN", f"scan_out[{chain}]") in follow_buffers(net_of(instance, "Y", nets), nets, components)[1]]
            if gated:
                break
            successors = [instance for instance, pin in ends if pin == "SI" and instance in flops]
            if len(successors) != 1:
                faults.append(f"chain {chain} breaks on net {net}")
                net = None
                break
            flop = successors[0]
            if flop in stitched:
                faults.append(f"chain {chain} loops at {flop}")
                net = None
                break
            stitched.add(flop)
            visited.append(flop)
            net = net_of(flop, "QN", nets)
        if net is None:
            if not faults or f"chain {chain}" not in faults[-1]:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            lengths.append(len(visited))
            continue
        lengths.append(len(visited))
        wanted = "axi_clk" if chain == AXI_CHAIN else "core_clk"
        for flop in visited:
            clock = trace_clock(net_of(flop, "CLK", nets), nets, components, masters)
            if clock != wanted:
                faults.append(f"chain {chain} holds {flop} on {clock}, not {wanted}")
                break
        if visited and samples_port(visited[-1], nets, components):
            faults.append(f"chain {chain} ends on {visited[-1]}, which samples a port")
    missing = flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    core = lengths[:CORE_CHAINS]
    if core and min(core) > 0 and max(core) > CHAIN_BALANCE * min(core):
        faults.append(f"core_clk chains {min(core)} to {max(core)} flops, over 5% apart")

    # scan_en reaches every scan flop and clock gate through buffers alone
    reached = set()
    widest = 0
    queue = [net_of("PIN", "scan_en", nets)]
    while queue:
        net = queue.pop()
        if net is None:
            continue
        loads = [(instance, pin) for instance, pin in nets[net]["members"] if instance != "PIN"]
        enables = [instance for instance, pin in loads if pin == "SE"]
        widest = max(widest, len(loads))
        reached.update(enables)
        for instance, pin in loads:
            master = components[instance]["master"]
            if master.startswith("BUF") and pin == "A":
                queue.append(net_of(instance, "Y", nets))
    if reached != flops | gates:
        faults.append(f"scan_en reaches {len(reached)} of {len(flops | gates)} scan flops and clock gates")
    if widest > TREE_FANOUT:
        faults.append(f"a net of the scan_en tree drives {widest} pins, over {TREE_FANOUT}")
    report.check("chains", faults, f"lengths {' '.join(str(length) for length in lengths)}, scan_en tree fanout {widest} at most")


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def check_layers(report, design, args):
    faults = []
    low, high = layer_range(args.signal_layers)
    if low < LAYER_ORDER.index("M1") or high > LAYER_ORDER.index(SIGNAL_TOP):
        faults.append(f"signal layers {args.signal_layers} reach beyond M1 to {SIGNAL_TOP}")
    low, high = layer_range(args.clock_layers)
    if high > LAYER_ORDER.index(SIGNAL_TOP):
        faults.append(f"clock layers {args.clock_layers} reach beyond {SIGNAL_TOP}")
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP)]
        if above:
            faults.append(f"net {name} is routed on {above[0]}")
    straps = {}
    for layer, length in design["special"]:
        if length > 2 * design["dbu"]:
            straps[layer] = straps.get(layer, 0) + 1
    for layer in straps:
        if layer not in SUPPLY_LAYERS:
            faults.append(f"supply straps on {layer}, outside {' '.join(sorted(SUPPLY_LAYERS))}")
    for layer in ("M8", "M9"):
        if layer not in straps:
            faults.append(f"no supply straps on {layer}")
    report.check("routing layers", faults, f"signals {args.signal_layers}, clocks {args.clock_layers}, supply straps on {' '.join(sorted(straps))}")


def find_spares(design):
    """Spare cells by cluster number and kind"""
    clusters = {}
    faults = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in SPARE_CELLS:
            faults.append(f"{name} is not named spare_cNN_KIND")
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return dict(sorted(clusters.items(), key=lambda item: int(item[0]))), faults


def spare_role(kind):
    return kind.rstrip("0123456789")


def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


def check_spare_contents(report, design, masters, args):
    components = design["components"]
    clusters, faults = find_spares(design)
    cells = 0
    slvt = 0
    area = 0.0
    for number, kinds in clusters.items():
        missing = [kind for kind in SPARE_CELLS if kind not in kinds]
        if missing:
            faults.append(f"cluster {number} lacks {' '.join(missing)}")
        for kind, name in kinds.items():
            master = components[name]["master"]
            if master not in [SPARE_CELLS[kind] + vt for vt in SPARE_VTS]:
                faults.append(f"{name} is a {master}, not a {SPARE_CELLS[kind]} of LVT or SLVT")
            width, height = masters[master]["size"]
            area += width * height
            cells += 1
            slvt += master.endswith("_SL")
    if not clusters:
        faults.append("no spare clusters")
    elif args.spare_clusters is not None and len(clusters) != args.spare_clusters:
        faults.append(f"{len(clusters)} spare clusters, not {args.spare_clusters}")
    report.check("spare contents", faults, f"{len(clusters)} clusters of {len(SPARE_CELLS)} cells, "
                 f"{cells} cells ({slvt} SLVT), {area:.1f} um2")
    return clusters


def spare_zones(design, masters, args):
    """Macro boxes grown by their keep-outs, at least the halos asked"""
    dbu = design["dbu"]
    zones = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        side = pin_side(master)
        wanted = {edge: args.pin_halo if side in (edge, "mixed") else args.halo
                  for edge in ("west", "south", "east", "north")}
        halo = component["halo"] or [0, 0, 0, 0]
        grown = [max(value, round(wanted[edge] * dbu)) for value, edge in zip(halo, ("west", "south", "east", "north"))]
        zones.append((name, *grown_box(component, masters, dbu, grown)))
    return zones


def cluster_centres(design, masters, clusters):
    """Mean of the cell box centres of each cluster, in DEF units"""
    dbu = design["dbu"]
    centres = {}
    for number, kinds in clusters.items():
        boxes = [component_box(design["components"][name], masters, dbu) for name in kinds.values()
                 if design["components"][name]["place"] is not None]
        if boxes:
            centres[number] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                               sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    return centres


def farthest_row_point(design, masters, zones, centres):
    """Row point farthest from its nearest cluster centre, in um"""
    dbu = design["dbu"]
    half = row_height(masters) / 2
    places = sorted((x / dbu, y / dbu) for x, y in centres.values())
    xs = [x for x, y in places]
    worst = (0.0, None)
    for row_x0, row_y, row_x1 in design["rows"]:
        y = row_y / dbu + half
        rises = [(cy - y) ** 2 for cx, cy in places]
        cuts = [(zx0 / dbu, zx1 / dbu) for name, zx0, zy0, zx1, zy1 in zones if zy0 / dbu < y < zy1 / dbu]
        start, end = row_x0 / dbu, row_x1 / dbu
        count = max(1, math.ceil((end - start) / ROW_SAMPLE))
        for step in range(count + 1):
            x = start + (end - start) * step / count
            if any(low < x < high for low, high in cuts):
                continue

            # widen from the nearest centre in x until no nearer one can be
            best = math.inf
            right = bisect.bisect_left(xs, x)
            left = right - 1
            while right < len(xs) and (xs[right] - x) ** 2 < best:
                best = min(best, (xs[right] - x) ** 2 + rises[right])
                right += 1
            while left >= 0 and (xs[left] - x) ** 2 < best:
                best = min(best, (xs[left] - x) ** 2 + rises[left])
                left -= 1
            if best > worst[0] ** 2:
                worst = (math.sqrt(best), (x, y))
    return worst


def check_spare_places(report, design, masters, args, core, clusters):
    dbu = design["dbu"]
    components = design["components"]
    zones = spare_zones(design, masters, args)
    faults = []
    boxes = {}
    for number, kinds in clusters.items():
        for name in kinds.values():
            component = components[name]
            if component["place"] is None:
                faults.append(f"{name} is not placed")
                continue
            if component["status"] not in ("FIRM", "FIXED"):
                faults.append(f"{name} is {component['status']}, not FIRM or FIXED")
            box = component_box(component, masters, dbu)
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                faults.append(f"{name} lies outside the core")
            for zone, zx0, zy0, zx1, zy1 in zones:
                if box[0] < zx1 and zx0 < box[2] and box[1] < zy1 and zy0 < box[3]:
                    faults.append(f"{name} lies in the keep-out of {zone}")
            boxes[name] = box

    # overlaps, through a grid of 10 um buckets over the spares
    bucket = 10 * dbu
    grid = {}
    for name, box in boxes.items():
        for column in range(box[0] // bucket, (box[2] - 1) // bucket + 1):
            for line in range(box[1] // bucket, (box[3] - 1) // bucket + 1):
                grid.setdefault((column, line), []).append(name)
    pairs = set()
    for other, component in components.items():
        if component["place"] is None:
            continue
        box = component_box(component, masters, dbu)
        for column in range(box[0] // bucket, (box[2] - 1) // bucket + 1):
            for line in range(box[1] // bucket, (box[3] - 1) // bucket + 1):
                for name in grid.get((column, line), []):
                    spare = boxes[name]
                    if name != other and spare[0] < box[2] and box[0] < spare[2] and spare[1] < box[3] and box[1] < spare[3]:
                        pairs.add(tuple(sorted((name, other))))
    for first, second in sorted(pairs):
        faults.append(f"{first} overlaps {second}")

    # cluster spans
    widest = 0.0
    for number, kinds in clusters.items():
        cluster = [boxes[name] for name in kinds.values() if name in boxes]
        if not cluster:
            continue
        width = (max(box[2] for box in cluster) - min(box[0] for box in cluster)) / dbu
        height = (max(box[3] for box in cluster) - min(box[1] for box in cluster)) / dbu
        widest = max(widest, width, height)
        if max(width, height) > CLUSTER_SPAN:
            faults.append(f"cluster {number} spans {width:.2f} x {height:.2f} um, over {CLUSTER_SPAN:g} um")

    # reach of the rows
    centres = cluster_centres(design, masters, clusters)
    reach, point = farthest_row_point(design, masters, zones, centres) if centres else (math.inf, None)
    if not centres:
        faults.append("no spare cells, so no row point reaches a cluster")
    elif args.spare_reach is not None and reach > args.spare_reach:
        faults.append(f"row point {point[0]:.2f} {point[1]:.2f} is {reach:.2f} um from the nearest cluster centre, "
                      f"over {args.spare_reach:g} um")
    where = f" at {point[0]:.2f} {point[1]:.2f}" if point else ""
    report.check("spare places", faults, f"{len(boxes)} cells FIRM or FIXED in the core, clear of keep-outs and other cells, "
                 f"clusters within {widest:.2f} um, rows within {reach:.2f} um of a cluster centre{where}")


def check_spare_ties(report, design, masters, clusters):
    nets = design["nets"]
    components = design["components"]
    faults = []
    tied = 0
    idle = 0
    for number, kinds in clusters.items():
        tie_nets = {}
        for kind, pin in (("tielo", "L"), ("tiehi", "H")):
            if kinds.get(kind):
                tie_nets[kind] = net_of(kinds[kind], pin, nets)
        own = {net for net in tie_nets.values() if net is not None}
        for kind, name in kinds.items():
            role = spare_role(kind)
            master = masters[components[name]["master"]]
            inputs = signal_pins(master, "INPUT")
            outputs = signal_pins(master, "OUTPUT")
            if role == "dff":
                inputs, outputs = ["D"], []
            elif role in ("tielo", "tiehi"):
                outputs = []
            for pin in inputs:
                net = net_of(name, pin, nets)
                if net is None:
                    faults.append(f"{name} {pin} is open")
                elif role == "dff" and net != tie_nets.get("tielo"):
                    faults.append(f"{name} {pin} is on {net}, not on the tie-low net of cluster {number}")
                elif net not in own:
                    faults.append(f"{name} {pin} is on {net}, not on a tie net of cluster {number}")
                else:
                    tied += 1
            for pin in outputs:
                net = net_of(name, pin, nets)
                loads = [member for member in nets[net]["members"] if member != (name, pin)
                         and (member[0] == "PIN" or member[0] in components)] if net else []
                if loads:
                    faults.append(f"{name} {pin} drives {' '.join(loads[0])} on {net}")
                else:
                    idle += 1

        # each tie net serves its own cluster alone
        if tie_nets.get("tielo") is None:
            faults.append(f"cluster {number} has no tie-low net")
        for tie_net in sorted(own):
            strangers = [instance for instance, pin in nets[tie_net]["members"]
                         if (instance == "PIN" or instance in components) and not instance.startswith(f"spare_c{number}_")]
            if strangers:
                faults.append(f"tie net {tie_net} of cluster {number} reaches {strangers[0]}")
    if not clusters:
        faults.append("no spare cells to tie")
    report.check("spare ties", faults, f"{tied} inputs on their own cluster's tie nets, {idle} outputs open")


def clock_root(net, design, masters, through_gates):
    """Source of a clock net past buffers and inverters, and past clock gates
    other than the unit gates if asked"""
    nets = design["nets"]
    components = design["components"]
    inverters = 0
    seen = set()
    while net is not None and net in nets and net not in seen:
        seen.add(net)
        members = nets[net]["members"]
        ports = [pin for instance, pin in members if instance == "PIN"]
        if ports:
            return "port", ports[0], inverters
        drivers = [instance for instance, pin in members if instance in components
                   and masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if not drivers:
            return "open", net, inverters
        driver = drivers[0]
        master = components[driver]["master"]
        if master.startswith("ICG") and UNIT_GATE.match(plain(driver)):
            return "unit gate", driver, inverters
        if master.startswith("ICG") and through_gates:
            net = net_of(driver, "CLK", nets)
        elif master.startswith(CLOCK_BUFFERS):
            inputs = signal_pins(masters[master], "INPUT")
            if len(inputs) != 1:
                return "cell", driver, inverters
            inverters += master.startswith("INV")
            net = net_of(driver, inputs[0], nets)
        else:
            return "clock gate" if master.startswith("ICG") else "cell", driver, inverters
    return "open", net, inverters


def plain(name):
    return name.replace("\\", "")


def unit_name(gate):
    match = UNIT_GATE.match(plain(gate))
    return match.group(1) if match else plain(gate)


def check_spare_clocks(report, design, masters, clusters):
    nets = design["nets"]
    components = design["components"]
    faults = []

    # placed scan flops under unit gates, by their clock net
    roots = {}
    gated = []
    for name, component in components.items():
        if not component["master"].startswith("SDFH") or name.startswith("spare_") or component["place"] is None:
            continue
        net = net_of(name, "CLK", nets)
        if net not in roots:
            roots[net] = clock_root(net, design, masters, through_gates=True)
        kind, gate, inverters = roots[net]
        if kind == "unit gate":
            gated.append((component["place"][0], component["place"][1], gate))

    centres = cluster_centres(design, masters, clusters)
    hung = {}
    for number, kinds in clusters.items():
        flops = [name for kind, name in kinds.items() if spare_role(kind) == "dff"]
        if not flops or number not in centres:
            continue
        x, y = centres[number]
        nearest = heapq.nsmallest(NEIGHBOURS, gated, key=lambda flop: (flop[0] - x) ** 2 + (flop[1] - y) ** 2)
        votes = {}
        for flop_x, flop_y, gate in nearest:
            votes[gate] = votes.get(gate, 0) + 1
        leader = max(votes, key=votes.get) if votes else None
        near = f"the nearest unit is {unit_name(leader)} ({leader})" if leader else "no unit gate holds a flop nearby"
        for flop in flops:
            kind, root, inverters = clock_root(net_of(flop, "CLK", nets), design, masters, through_gates=False)
            if kind == "port":
                faults.append(f"{flop} is clocked from the ungated trunk {root}, not a unit gate; {near}")
            elif kind == "open":
                faults.append(f"{flop} CLK has no driver on net {root}; {near}")
            elif kind != "unit gate":
                faults.append(f"{flop} is clocked from {root} ({components[root]['master']}), not a unit gate; {near}")
            elif votes.get(root, 0) < NEIGHBOUR_SHARE:
                faults.append(f"{flop} hangs on {root} of {unit_name(root)}, which holds {votes.get(root, 0)} of the "
                              f"{len(nearest)} scan flops nearest cluster {number}, under {NEIGHBOUR_SHARE}; {near}")
            elif inverters % 2:
                faults.append(f"{flop} sees {inverters} inverters below {root} of {unit_name(root)}")
            else:
                hung[root] = hung.get(root, 0) + 1
    if not any(spare_role(kind) == "dff" for kinds in clusters.values() for kind in kinds):
        faults.append("no spare flops to clock")
    counts = ", ".join(f"{plain(gate)} {count}" for gate, count in sorted(hung.items()))
    report.check("spare clocks", faults, f"spare flops by unit gate: {counts or 'none'}; "
                 f"nearest units from {len(gated)} scan flops under {len({gate for x, y, gate in gated})} unit gates")


def full_unit(gate):
    """Whole hierarchy of a unit gate's unit, as SPARE_SLVT_UNITS names it"""
    return re.sub(r"\.u_gate\.u_icg$", "", plain(gate))


def check_spare_vts(report, design, masters, clusters, slvt_units):
    """Gates of each cluster at the VT of the unit whose gate clocks its flops"""
    nets = design["nets"]
    components = design["components"]
    faults = []
    units = {full_unit(name) for name, component in components.items()
             if component["master"].startswith("ICG") and UNIT_GATE.match(plain(name))}
    for unit in sorted(slvt_units - units):
        faults.append(f"SLVT unit {unit} has no unit gate in the design")
    tally = {"SLVT": 0, "LVT": 0}
    for number, kinds in clusters.items():
        owners = set()
        for kind, name in kinds.items():
            if spare_role(kind) == "dff":
                kind_of_root, root, _ = clock_root(net_of(name, "CLK", nets), design, masters, through_gates=False)
                if kind_of_root == "unit gate":
                    owners.add(full_unit(root))
        if len(owners) != 1:
            where = f"the gates of {' and '.join(sorted(owners))}" if owners else "no unit gate"
            faults.append(f"cluster {number} has its flops on {where}, so the VT of its gates is unknown")
            continue
        unit = owners.pop()
        wanted = "SLVT" if unit in slvt_units else "LVT"
        tally[wanted] += 1
        for kind, name in sorted(kinds.items()):
            master = components[name]["master"]
            vt = "SLVT" if master.endswith(SPARE_VTS[1]) else "LVT" if master.endswith(SPARE_VTS[0]) else "other"
            if spare_role(kind) in SPARE_LVT_ROLES:
                if vt != "LVT":
                    faults.append(f"{name} is {master}, not LVT as every spare flop, tie cell and hold buffer")
            elif vt != wanted:
                faults.append(f"{name} is {master}, not {wanted} as the gates of cluster {number} over {unit}")
    if not clusters:
        faults.append("no spare clusters to hold to a VT")
    names = " ".join(sorted(slvt_units)) or "none"
    report.check("spare VTs", faults, f"{tally['SLVT']} clusters with SLVT gates over {names}, {tally['LVT']} with LVT "
                 f"gates elsewhere; flops, tie cells and hold buffers LVT")


def spot(place, orient, dbu):
    return f"{place[0] / dbu:g} {place[1] / dbu:g} {orient}" if place else "no place"


def check_spare_final(report, design, args):
    """The spares of the placed DEF as they stand in the final one"""
    final = read_def(args.spare_final, sections=("COMPONENTS",))
    placed = {name: component for name, component in design["components"].items() if name.startswith("spare_")}
    kept = {name: component for name, component in final["components"].items() if name.startswith("spare_")}
    scale = design["dbu"] / final.get("dbu", design["dbu"])
    faults = []
    moved = resized = removed = 0
    for name, component in placed.items():
        other = kept.get(name)
        if other is None:
            removed += 1
            faults.append(f"{name} is missing from {args.spare_final}")
            continue
        if other["master"] != component["master"]:
            resized += 1
            faults.append(f"{name} changed from {component['master']} to {other['master']}")
        place = other["place"] and (round(other["place"][0] * scale), round(other["place"][1] * scale))
        if place != component["place"] or other["orient"] != component["orient"]:
            moved += 1
            faults.append(f"{name} moved from {spot(component['place'], component['orient'], design['dbu'])} "
                          f"to {spot(place, other['orient'], design['dbu'])}")
    added = sorted(set(kept) - set(placed))
    for name in added:
        faults.append(f"{name} was added after placement")
    if not placed:
        faults.append("the placed DEF has no spares to compare")
    print(f"floorplan check: spares in {args.spare_final}: {moved} moved, {resized} resized, {removed} removed, {len(added)} added")
    report.check("spare final", faults, f"{len(placed)} spares with the same master, place and orientation in {args.spare_final}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--die-area-max", type=float)
    parser.add_argument("--pin-halo", type=float, default=6.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--clock-layers", default="M5-M7")
    parser.add_argument("--port-reach", type=float, default=10.0)
    parser.add_argument("--outline-lef", help="LEF abstract whose die and signal pins the floorplan must keep")
    parser.add_argument("--macro-places", help="name, x, y and orientation (um, R0 or MY) of each macro to hold")
    parser.add_argument("--spares", action="store_true", help="check the spare-cell clusters")
    parser.add_argument("--spare-clusters", type=int, help="number of spare clusters expected")
    parser.add_argument("--spare-reach", type=float, help="largest distance (um) from a row point to the nearest cluster centre")
    parser.add_argument("--spare-final", help="final DEF whose spares must match those of the placed DEF")
    parser.add_argument("--spare-slvt-units", default="",
                        help="units, separated by spaces, whose clusters take SLVT gates; LVT elsewhere")
    args = parser.parse_args()
    if not args.spares and (args.spare_clusters is not None or args.spare_reach is not None or args.spare_final
                            or args.spare_slvt_units):
        parser.error("--spare-clusters, --spare-reach, --spare-final and --spare-slvt-units need --spares")

    print(f"floorplan check: reading {args.def_file}")
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL masters: no LEF for {', '.join(unknown[:5])}")
        print("0 passed, 1 failed")
        return 1
    print(f"floorplan check: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    report = Report()
    core = check_outline(report, design, masters, args)
    check_macros(report, design, masters, core)
    check_keepouts(report, design, masters, args)
    check_pins(report, design)
    check_chains(report, design, masters)
    check_port_buffers(report, design, args.port_reach)
    check_layers(report, design, args)
    try:
        if args.outline_lef:
            check_grade_outline(report, design, args)
        if args.macro_places:
            check_macro_places(report, design, args)
    except (OSError, ValueError) as error:
        report.check("grade", [str(error)])
    if args.spares:
        clusters = check_spare_contents(report, design, masters, args)
        check_spare_places(report, design, masters, args, core, clusters)
        check_spare_ties(report, design, masters, clusters)
        check_spare_clocks(report, design, masters, clusters)
        check_spare_vts(report, design, masters, clusters, set(args.spare_slvt_units.split()))
        if args.spare_final:
            try:
                check_spare_final(report, design, args)
            except (OSError, ValueError, KeyError, IndexError) as error:
                report.check("spare final", [f"cannot read {args.spare_final}: {error}"])
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
