#!/usr/bin/env python3
"""Supply wiring of two DEFs, shape for shape."""

import argparse
import collections
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
               "FIXEDBUMP": 0}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHOWN = 20


class ParseError(Exception):
    pass


def layer_rank(layer):
    """Sort key that puts M1 V1 M2 ... in stack order"""
    digits = "".join(character for character in layer if character.isdigit())
    number = int(digits) if digits else 99
    return (number * 2 + (0 if layer.startswith("M") else 1), layer)


def sections(path, wanted):
    """Statements of the sections asked for, each with its first line number"""
    found = {}
    section = None
    units = None
    with open(path) as handle:
        statement = []
        first = 0
        for number, line in enumerate(handle, 1):
            # skip the indented statements of other sections unread
            if section is None and line[:1] in (" ", "\t", "\n"):
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    units = words[3]
                elif words[0] in wanted:
                    section = words[0]
                    found[section] = []
                    statement = []
                elif words[0] == "NETS":
                    # the supply sections come before the signal nets
                    if "SPECIALNETS" in found:
                        break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ParseError(f"line {number}: {section} ends inside a statement")
                section = None
                if all(name in found for name in wanted):
                    break
                continue
            if not statement:
                first = number
            statement.extend(words)
            if words[-1] == ";":
                found[section].append((first, statement))
                statement = []
    if section is not None:
        raise ParseError(f"{section} has no END")
    return units, found


def read_vias(statements):
    """Definition and cut layer of each via of the VIAS section"""
    vias = {}
    for line, words in statements:
        if words[0] != "-":
            raise ParseError(f"line {line}: VIAS statement does not begin with -")
        name = words[1]
        cut = None
        metals = []
        for index, word in enumerate(words):
            if word == "LAYERS" and index + 3 < len(words):
                metals = [words[index + 1], words[index + 3]]
                cut = words[index + 2]
            elif word == "RECT" and index + 1 < len(words) and not words[index + 1].startswith("("):
                layer = words[index + 1]
                if layer.startswith("V") and cut is None:
                    cut = layer
                elif not layer.startswith("V") and layer not in metals:
                    metals.append(layer)
        vias[name] = {"text": " ".join(words[2:]), "cut": cut or f"via {name}", "metals": metals}
    return vias


def read_pins(statements, nets):
    """Pin statements of the supply nets, each as its header and sorted ports"""
    pins = {net: collections.Counter() for net in nets}
    for line, words in statements:
        if words[0] != "-":
            raise ParseError(f"line {line}: PINS statement does not begin with -")
        net = None
        for index, word in enumerate(words):
            if word == "NET" and index + 1 < len(words):
                net = words[index + 1]
                break
        if net not in pins:
            continue
        parts = " ".join(words[:-1]).split(" + PORT")
        ports = tuple(sorted(" ".join(sorted(part.split(" + "))) for part in parts[1:]))
        pins[net][(parts[0], ports)] += 1
    return pins


class SpecialNet:
    def __init__(self, name):
        self.name = name
        self.connections = collections.Counter()
        self.options = collections.Counter()
        self.shapes = collections.Counter()


def point(words, index, line, net, last):
    """A ( x y [ext] ) point, with * taken from the last point"""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"line {line}: net {net}: bad point {' '.join(words[index:end + 1])}")
    x, y = values[0], values[1]
    try:
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise ParseError(f"line {line}: net {net}: bad point {' '.join(words[index:end + 1])}")
    return (x, y, extension), end + 1


def parse_path(words, index, line, net, status, vias):
    """One path of a special wire: its segments and vias"""
    shapes = []
    layer = words[index]
    try:
        width = int(words[index + 1])
    except (IndexError, ValueError):
        raise ParseError(f"line {line}: net {net}: path on {layer} has no width")
    index += 2
    shape = style = None
    while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
        if words[index + 1] == "SHAPE":
            shape = words[index + 2]
        else:
            style = words[index + 2]
        index += 3
    points = []
    mask = None
    while index < len(words):
        word = words[index]
        if word in (";", "NEW", "+"):
            break
        if word == "MASK":
            mask = words[index + 1]
            index += 2
            continue
        if word == "(":
            last = points[-1] if points else (None, None, None)
            spot, index = point(words, index, line, net, last)
            if None in spot[:2]:
                raise ParseError(f"line {line}: net {net}: first point on {layer} uses *")
            if points:
                ends = tuple(sorted((points[-1], spot), key=lambda end: (end[0], end[1], end[2] or 0)))
                shapes.append((layer, "wire", status, shape, style, width, mask, ends))
            elif index < len(words) and words[index] in (";", "NEW", "+"):
                shapes.append((layer, "wire", status, shape, style, width, mask, (spot,)))
            points.append(spot)
            mask = None
            continue

        # a via at the last point, perhaps turned and repeated
        if not points:
            raise ParseError(f"line {line}: net {net}: via {word} before any point")
        name = word
        index += 1
        orient = "N"
        if index < len(words) and words[index] in ORIENTS:
            orient = words[index]
            index += 1
        array = None
        if index < len(words) and words[index] == "DO":
            if words[index + 2] != "BY" or words[index + 4] != "STEP":
                raise ParseError(f"line {line}: net {net}: bad via array after {name}")
            array = tuple(words[index + 1:index + 8:2][:2] + words[index + 5:index + 7])
            index += 7
        if name not in vias:
            raise ParseError(f"line {line}: net {net}: cannot read '{name}', which is no via of the VIAS section")
        cut = vias[name]["cut"]
        shapes.append((cut, "via", status, shape, style, name, mask, (points[-1][:2], orient, array, layer)))
        metals = vias[name]["metals"]
        if layer in metals and len(metals) == 2:
            layer = metals[1 - metals.index(layer)]
        mask = None
    if not points:
        raise ParseError(f"line {line}: net {net}: path on {layer} has no points")
    return shapes, index


def parse_figure(words, index, line, net, status, shape):
    """A RECT, POLYGON or VIA item of the special wiring"""
    kind = words[index]
    target = words[index + 1]
    index += 2
    mask = None
    if words[index] == "+" and words[index + 1] == "MASK":
        mask = words[index + 2]
        index += 3
    orient = "N"
    if kind == "VIA" and words[index] in ORIENTS:
        orient = words[index]
        index += 1
    points = []
    while index < len(words) and words[index] == "(":
        spot, index = point(words, index, line, net, points[-1] if points else (None, None, None))
        points.append(spot[:2])
    if not points or (kind == "RECT" and len(points) != 2) or (kind == "POLYGON" and len(points) < 3):
        raise ParseError(f"line {line}: net {net}: {kind} on {target} has {len(points)} points")
    if kind == "RECT":
        points = [tuple(sorted(values)) for values in zip(*points)]
        return [(target, "rect", status, shape, None, None, mask, tuple(points))], index
    if kind == "POLYGON":
        start = points.index(min(points))
        return [(target, "polygon", status, shape, None, None, mask, tuple(points[start:] + points[:start]))], index
    return [(f"via {target}", "via", status, shape, None, target, mask, (spot, orient)) for spot in points], index


def read_special(statements, vias):
    """Every special net with its connections, options and shapes"""
    nets = {}
    for line, words in statements:
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"line {line}: SPECIALNETS statement does not begin with - and a name")
        name = words[1]
        net = nets.setdefault(name, SpecialNet(name))
        index = 2

        # connections
        while words[index] == "(":
            end = words.index(")", index)
            net.connections[" ".join(words[index + 1:end])] += 1
            index = end + 1

        # options and wiring
        status = None
        shape = None
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "NEW" and status is not None:
                shapes, index = parse_path(words, index + 1, line, name, status, vias)
                net.shapes.update(shapes)
                continue
            if word != "+" or index + 1 >= len(words):
                raise ParseError(f"line {line}: net {name}: cannot read '{word}'")
            key = words[index + 1]
            index += 2
            if key in NET_OPTIONS:
                count = NET_OPTIONS[key]
                net.options[" ".join(words[index - 1:index + count])] += 1
                index += count
            elif key == "PROPERTY":
                end = index
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                net.options[" ".join(words[index - 1:end])] += 1
                index = end
            elif key in WIRING:
                status = key
                if key == "SHIELD":
                    status = f"SHIELD {words[index]}"
                    index += 1
                shape = None
                if index < len(words) and words[index] not in ("+", ";"):
                    shapes, index = parse_path(words, index, line, name, status, vias)
                    net.shapes.update(shapes)
            elif key == "SHAPE" and status is not None:
                shape = words[index]
                index += 1
            elif key in ("RECT", "POLYGON", "VIA") and status is not None:
                shapes, index = parse_figure(words, index - 1, line, name, status, shape)
                net.shapes.update(shapes)
            else:
                raise ParseError(f"line {line}: net {name}: cannot read '+ {key}'")
    return nets


def read_design(path, nets):
    units, found = sections(path, ("VIAS", "PINS", "SPECIALNETS"))
    if "SPECIALNETS" not in found:
        raise ParseError("no SPECIALNETS section")
    vias = read_vias(found.get("VIAS", []))
    special = read_special(found["SPECIALNETS"], vias)
    pins = read_pins(found.get("PINS", []), nets)
    return {"units": units, "vias": vias, "special": special, "pins": pins}


def describe(key):
    layer, kind, status, shape, style, size, mask, where = key
    text = f"{layer} {kind} {status}"
    if shape:
        text += f" {shape}"
    if kind == "wire":
        text += f" width {size} " + "-".join(f"({x} {y}{'' if ext is None else f' ext {ext}'})" for x, y, ext in where)
    elif kind == "via" and len(where) == 4:
        spot, orient, array, routing = where
        text += f" {size} on {routing} at ({spot[0]} {spot[1]}) {orient}{' array ' + ' '.join(array) if array else ''}"
    elif kind == "via":
        text += f" at ({where[0][0]} {where[0][1]}) {where[1]}"
    else:
        text += " " + " ".join(f"({x} {y})" for x, y in where)
    if style:
        text += f" style {style}"
    if mask:
        text += f" mask {mask}"
    return text


def compare(old, new, nets):
    """Differences as (layer, net, text), and shape counts by layer"""
    differences = []
    if old["units"] != new["units"]:
        differences.append(("-", "-", f"DEF units {old['units']} in OLD, {new['units']} in NEW"))
    counts = collections.Counter()
    used = set()
    for name in nets:
        before = old["special"][name]
        after = new["special"][name]
        for label, first, second in (("connection", before.connections, after.connections),
                                     ("option", before.options, after.options)):
            for item in sorted(set(first) | set(second)):
                if first[item] != second[item]:
                    differences.append(("-", name, f"{label} {item}: {first[item]} in OLD, {second[item]} in NEW"))
        for key in sorted(set(before.shapes) | set(after.shapes), key=lambda key: (layer_rank(key[0]), str(key))):
            if before.shapes[key] != after.shapes[key]:
                differences.append((key[0], name, f"{describe(key)}: {before.shapes[key]} in OLD, "
                                                  f"{after.shapes[key]} in NEW"))
        for key, count in before.shapes.items():
            counts[key[0]] += count
            if key[1] == "via":
                used.add(key[5])
        for pin in sorted(set(old["pins"][name]) | set(new["pins"][name])):
            if old["pins"][name][pin] != new["pins"][name][pin]:
                differences.append(("pin", name, f"pin {pin[0]} with {len(pin[1])} ports: "
                                                 f"{old['pins'][name][pin]} in OLD, {new['pins'][name][pin]} in NEW"))

    # a via of the same name must keep its definition
    for via in sorted(used):
        first = old["vias"].get(via, {}).get("text")
        second = new["vias"].get(via, {}).get("text")
        if first != second:
            differences.append((old["vias"].get(via, {}).get("cut", "via"), "-",
                                f"via definition {via}: '{first}' in OLD, '{second}' in NEW"))
    return differences, counts


class Parser(argparse.ArgumentParser):
    """Argument errors end in the verdict line too"""

    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"supply-compare: FAIL {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    start = time.time()

    # Read both DEFs; anything unreadable fails
    designs = {}
    for label, path in (("OLD", args.old), ("NEW", args.new)):
        print(f"supply-compare: reading {label} {path}", flush=True)
        try:
            designs[label] = read_design(path, args.nets)
        except (OSError, ParseError, IndexError, ValueError) as error:
            print(f"supply-compare: FAIL cannot read {label} {path}: {error}")
            return 1
        special = designs[label]["special"]
        print(f"supply-compare: {label} has special nets {' '.join(special) or 'none'}, "
              f"{sum(sum(net.shapes.values()) for net in special.values())} shapes")
    missing = [f"{name} in {label}" for name in args.nets for label in designs if name not in designs[label]["special"]]
    if missing:
        print(f"supply-compare: FAIL no special net {', '.join(missing)}")
        return 1
    empty = [f"{name} in {label}" for name in args.nets for label in designs if not designs[label]["special"][name].shapes]
    if empty:
        print(f"supply-compare: FAIL no special wiring on {', '.join(empty)}")
        return 1

    # Compare, shape for shape
    differences, counts = compare(designs["OLD"], designs["NEW"], args.nets)
    elapsed = time.time() - start
    if differences:
        by_layer = collections.Counter(layer for layer, net, text in differences)
        for layer, net, text in differences[:SHOWN]:
            print(f"supply-compare: {net}: {text}")
        if len(differences) > SHOWN:
            print(f"supply-compare: {len(differences) - SHOWN} more differences")
        first = "; ".join(f"{net} {text}" for layer, net, text in differences[:2])
        layers = " ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items(), key=lambda item: layer_rank(item[0])))
        print(f"supply-compare: FAIL {len(differences)} differences ({layers}) in {' '.join(args.nets)}, "
              f"first: {first}")
        return 1
    layers = " ".join(f"{layer} {count}" for layer, count in sorted(counts.items(), key=lambda item: layer_rank(item[0])))
    print(f"supply-compare: PASS {' '.join(args.nets)} the same, {sum(counts.values())} shapes: {layers} "
          f"({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
