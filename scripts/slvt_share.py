#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import re
import sys

NAME = "check-slvt"
LIMIT_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def def_masters(path):
    masters = []
    in_components = False
    expected = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
                expected = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[:1] == ["-"]:
                if len(words) < 3:
                    raise ValueError(f"can't read component line '{line.strip()}'")
                masters.append(words[2])
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if expected != len(masters):
        raise ValueError(f"{path} declares {expected} components and lists {len(masters)}")
    return masters


def netlist_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="layout DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.design}", flush=True)
    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"{NAME}: FAIL {error}")
        return 1

    # count by threshold
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    others = 0
    for master in masters:
        match = CELL.search(master)
        if not match:
            others += 1
        elif master.startswith(PHYSICAL):
            physical += 1
        else:
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    print(f"slvt_share: {cells} standard cells ({', '.join(f'{key} {value}' for key, value in counts.items())}), "
          f"{physical} taps, fillers and decaps left out, {others} other instances", flush=True)
    if cells == 0:
        print(f"{NAME}: FAIL no standard cells in {args.design}")
        return 1

    share = 100.0 * counts["SL"] / cells
    passed = share <= args.limit
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} SLVT {share:.1f}% of {cells} cells (limit {args.limit:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
