#!/usr/bin/env python3
"""Failing setup endpoints of a layout stage by unit, and the make-up of its worst paths"""

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from worst_paths import ReportError, parse_path  # noqa: E402

TAG = "stage timing"
MACROS = ("u_chbuf.g_sram", "u_score.g_bank")
UNITS = (("u_eng", "engines"), ("u_gram", "Gram"), ("u_proj", "projection"), ("u_est", "estimator"),
         ("u_score", "scorer"), ("u_chbuf", "channel buffer"), ("u_sched", "scheduler"), ("u_regs", "registers"))
ENDPOINT = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\(VIOLATED\)|\(MET\))?\s*$")


def unit_of(endpoint):
    """The unit that an endpoint belongs to"""
    name = endpoint.replace("\\", "")
    if "/" not in name:
        return "ports"
    instance, pin = name.rsplit("/", 1)
    if instance.startswith(MACROS) and instance.endswith("u_macro"):
        return "macro paths"
    if pin in ("ENA", "SE") and ("u_icg" in instance or "clkgate" in instance or "_gate" in instance):
        return "clock-gate enables"
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "control and chains"


def read_endpoints(path):
    endpoints = []
    for line in open(path):
        words = line.split()
        if not words or words[0] in ("Endpoint", "Required") or set(line.strip()) <= set("-"):
            continue
        match = ENDPOINT.match(line.strip())
        if not match:
            if re.match(r"^(max_delay|Group|Path|\s*$)", line) or "Slack" in line:
                continue
            raise ReportError(f"{path}: unread line '{line.rstrip()}'")
        endpoints.append((match.group(1), float(match.group(4))))
    return endpoints


def read_paths(path):
    text = open(path).read()
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.M) if block.startswith("Startpoint")]
    if not blocks:
        raise ReportError(f"{path}: no paths")
    return [parse_path(block, path) for block in blocks]


def vt_of(cell):
    for suffix, vt in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return vt
    return "macro or port"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder with endpoints.txt, paths.txt and summary.txt")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to describe")
    parser.add_argument("--bands", type=float, nargs="*", default=[],
                        help="slack bounds (ps): count each unit's endpoints below each, where endpoints.txt "
                        "holds endpoints up to the largest")
    args = parser.parse_args()
    try:
        summary = open(f"{args.work}/summary.txt").read()
        wns = re.search(r"wns \S+ (-?[\d.]+)", summary)
        tns = re.search(r"tns \S+ (-?[\d.]+)", summary)
        if not (wns and tns):
            raise ReportError(f"{args.work}/summary.txt: no wns or tns")
        endpoints = read_endpoints(f"{args.work}/endpoints.txt")
        paths = read_paths(f"{args.work}/paths.txt")
    except (OSError, ReportError) as error:
        print(f"{TAG}: FAIL {error}")
        return 1

    failing = [slack for _, slack in endpoints if slack < 0]
    print(f"{TAG}: WNS {float(wns.group(1)):.1f} ps, TNS {float(tns.group(1)):.1f} ps, "
          f"{len(failing)} failing endpoints")
    by_unit = defaultdict(list)
    for endpoint, slack in endpoints:
        by_unit[unit_of(endpoint)].append(slack)
    for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        bands = "".join(f", {sum(slack < bound for slack in slacks)} under {bound:g} ps" for bound in args.bands)
        print(f"{TAG}: {unit}: {len(slacks)} endpoints, worst {min(slacks):.1f} ps, total {sum(slacks):.1f} ps{bands}")

    for path in paths[:args.paths]:
        cells = [cell for _, _, _, cell in path["points"][1:-1] if cell not in ("in", "out")]
        kinds = Counter(re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell) for cell in cells)
        vts = Counter(vt_of(cell) for cell in cells)
        print(f"{TAG}: {path['slack']:.1f} ps {path['start']} -> {path['end']}: {len(cells)} cells; "
              + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(5)) + "; "
              + ", ".join(f"{count} {vt}" for vt, count in vts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
