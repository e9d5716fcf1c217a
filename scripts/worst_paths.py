#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((.+)\)\s*$")
LABELLED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock network delay|library setup time|library hold time|"
                      r"output external delay|input external delay)\b")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def parse_path(text, source):
    """Figures of one path in the timer's full format, in ps"""
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    kind = re.search(r"^Path Type: (min|max)$", text, re.M)
    if not (start and end and kind):
        raise ReportError(f"{source}: a path without its start, end or type")
    path = {"start": start.group(1), "end": end.group(1), "type": kind.group(1), "points": [],
            "launch": None, "capture": None, "check": None, "check_name": None, "arrival": None, "slack": None}
    capture_side = False
    for line in text.splitlines():
        point = POINT.match(line)
        labelled = LABELLED.match(line)
        if ARRIVAL.match(line):
            if not capture_side:
                path["arrival"] = float(ARRIVAL.match(line).group(1))
            capture_side = True
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line).group(1))
        elif labelled:
            delay, label = float(labelled.group(1)), labelled.group(3)
            if label == "clock network delay":
                path["capture" if capture_side else "launch"] = delay
            elif capture_side:
                path["check"], path["check_name"] = abs(delay), label
        elif point and not capture_side:
            path["points"].append((float(point.group(1)), float(point.group(2)), point.group(3), point.group(4)))
    if path["arrival"] is None or path["slack"] is None or len(path["points"]) < 2:
        raise ReportError(f"{source}: can't read the path from {path['start']} to {path['end']}")
    path["end"] = path["points"][-1][2]
    return path


def limits(path):
    """What limits the path: stages and skew for setup, hold time and skew for hold"""
    points = path["points"]

    # Drop the launching clock pin, which has no delay of its own
    clocked = path["launch"] is not None and points[0][0] == 0.0 and len(points) > 2
    launch_time = points[0][1] if clocked else None
    data = points[1:] if clocked else points
    depth = len(data) - 2
    stages = [(delay, cell) for delay, _, _, cell in data[:-1] if cell not in ("in", "out")]
    latency_known = path["launch"] is not None and path["capture"] is not None and path["check_name"] != "output external delay"

    if path["type"] == "max":
        delay, cell = max(stages) if stages else (0.0, "none")
        cells = f"{depth} cell" if depth == 1 else f"{depth} cells"
        if latency_known and path["launch"] - path["capture"] > delay:
            return f"skew {path['launch'] - path['capture']:+.1f} ps, {cells}"
        return f"{cells}, largest {cell} {delay:.1f} ps"

    if launch_time is None or not latency_known:
        return f"{path['check_name'] or 'no check'} {path['check'] or 0.0:.1f} ps, data {path['arrival']:.1f} ps"
    skew = path["capture"] - path["launch"]
    data_delay = path["arrival"] - launch_time
    return f"hold {path['check']:.1f} ps, skew {skew:+.1f} ps against data {data_delay:.1f} ps"


def table(title, rows):
    headings = ("Mode", "Startpoint", "Endpoint", "Slack (ps)", "Limit")
    cells = [headings] + [(mode, path["start"], path["end"], f"{path['slack']:.1f}", limits(path))
                          for mode, path in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    print(title)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="folder of the check-macro-hold sessions")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    found = {"ss": [], "ff": []}
    try:
        for mode in args.modes.split():
            for corner in found:
                result = args.work / f"macro_hold.{mode}.{corner}.result"
                report = args.work / f"paths.{mode}.{corner}.rpt"
                if not result.is_file() or "figures: " not in result.read_text():
                    raise ReportError(f"the {mode} {corner} session did not finish ({result} is missing)")
                if not report.is_file() or report.stat().st_mtime > result.stat().st_mtime:
                    raise ReportError(f"{report} is missing or newer than its session")
                print(f"worst_paths: reading {report}")
                blocks = re.split(r"(?m)^(?=Startpoint: )", report.read_text())
                paths = [parse_path(block, report) for block in blocks if block.startswith("Startpoint: ")]
                if not paths:
                    raise ReportError(f"{report} holds no path")
                found[corner] += [(mode, path) for path in paths]
    except (ReportError, OSError) as error:
        print(f"worst_paths: {error}")
        return 1

    print()
    for corner, title in (("ss", "Setup at SS"), ("ff", "Hold at FF")):
        rows = sorted(found[corner], key=lambda row: row[1]["slack"])[:args.count]
        table(f"{title}, {len(rows)} worst paths of modes {', '.join(args.modes.split())}", rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
