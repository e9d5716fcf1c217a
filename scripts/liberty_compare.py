#!/usr/bin/env python3
"""Boundary arcs of the timing views against flat timing."""

import argparse
import os
import re
import subprocess

from netlist_sim import CheckError, SCRIPTS, main_guard, need_files, say, top_ports, verdict
import netlist_sim

NAME = "check-liberty"
TAG = "liberty_compare"
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
IGNORED = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}


def view_arcs(path):
    """Timing arcs of the view's cell, as (kind, pin, clock)."""
    need_files([path])
    stack = []
    arcs = []
    cells = 0
    timing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("/*")[0].strip()
            match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
            if match:
                stack.append((match.group(1), match.group(2)))
                if match.group(1) == "cell":
                    cells += 1
                if match.group(1) == "timing":
                    timing = {}
                continue
            if line == "}":
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced braces")
                group, _ = stack.pop()
                if group == "timing":
                    pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                    kind = timing.get("timing_type", "combinational")
                    if kind in IGNORED:
                        pass
                    elif kind not in KINDS or pin is None or "related_pin" not in timing:
                        raise CheckError(f"{path}:{number}: can't compare a {kind} arc of pin {pin}")
                    else:
                        arcs.append((KINDS[kind], pin, timing["related_pin"]))
                    timing = None
                continue
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', line)
            if match and timing is not None and len(stack) and stack[-1][0] == "timing":
                timing[match.group(1)] = match.group(2).strip()
    if stack:
        raise CheckError(f"{path} ends inside a {stack[-1][0]} group")
    if cells != 1:
        raise CheckError(f"{path} holds {cells} cells, not one")
    if not arcs:
        raise CheckError(f"{path} has no setup, hold or clock-to-output arcs")
    return arcs


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"--{what} takes CORNER=VALUE, not '{item}'")
        corner, value = item.split("=", 1)
        result[corner] = value
    return result


def read_arcs(log):
    values = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["arc"] and len(words) == 5:
                values[tuple(words[1:4])] = None if words[4] == "none" else float(words[4])
            elif line.startswith("boundary_timing:") and "arcs measured" in line:
                done = True
    if not done:
        raise CheckError(f"the timing session did not finish, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="routed DEF, written to a netlist with OpenROAD")
    source.add_argument("--netlist", help="Verilog netlist of the routed macro")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF")
    parser.add_argument("--view", action="append", default=[], help="CORNER=Liberty view")
    parser.add_argument("--libs", action="append", default=[], help="CORNER=cell and macro Liberty files")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=parasitics of the routed macro")
    parser.add_argument("--periods", default="core_clk 1000 axi_clk 2000", help="clock names and periods in ps")
    parser.add_argument("--sdc", default="", help="constraints whose derates both designs take")
    parser.add_argument("--case-zero", default="scan_en", help="inputs held at 0")
    parser.add_argument("--slew", type=float, default=0.0, help="input transition in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in percent")
    parser.add_argument("--floor", type=float, default=1.0, help="difference in ps that always passes")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    views = pairs(args.view, "view")
    libs = pairs(args.libs, "libs")
    spefs = pairs(args.spef, "spef")
    if not views:
        raise CheckError("no view given")
    for corner in views:
        if corner not in libs or corner not in spefs:
            raise CheckError(f"corner {corner} needs --libs and --spef")
        need_files([views[corner], spefs[corner]] + libs[corner].split() + ([args.sdc] if args.sdc else []))

    # flat netlist and a top that holds the view
    netlist = args.netlist
    if args.def_path:
        netlist = os.path.join(args.work, "netlist.v")
        netlist_sim.write_netlist(TAG, args.def_path, args.lef, netlist, args.work)
    need_files([netlist])
    ports = top_ports(netlist, "tpmi")
    wrapper = os.path.join(args.work, "view_top.v")
    with open(wrapper, "w") as handle:
        handle.write(f"module view_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n")
        handle.write(f"  tpmi view ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")

    # Every port bit may have an arc to every clock. Both designs are timed
    # for all of them, so that an arc which one of them lacks shows too.
    clocks = args.periods.split()[0::2]
    candidates = []
    for direction, width, name in ports:
        if name in clocks or name in args.case_zero.split():
            continue
        bits = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        kinds = ["setup", "hold"] if direction == "input" else ["clock_to_output"]
        candidates += [(kind, bit, clock) for bit in bits for kind in kinds for clock in clocks]

    # time the flat macro and the view alike, a corner at a time
    sessions = []
    declared = {}
    for corner, view in views.items():
        declared[corner] = set(view_arcs(view))
        unknown = declared[corner] - set(candidates)
        if unknown:
            raise CheckError(f"{view} has an arc {' '.join(sorted(unknown)[0])} on no port of the netlist")
        arcs = candidates
        arcs_file = os.path.join(args.work, f"arcs.{corner}.txt")
        with open(arcs_file, "w") as handle:
            handle.write("".join(f"{kind} {pin} {clock}\n" for kind, pin, clock in arcs))
        say(TAG, f"{corner}: {len(declared[corner])} arcs in {view}, {len(arcs)} port arcs to time")
        common = dict(os.environ, ARCS_FILE=arcs_file, PERIODS=args.periods, CASE_ZERO=args.case_zero,
                      INPUT_SLEW=str(args.slew), OUTPUT_LOAD=str(args.load))
        flat = dict(common, MODE="flat", LIB_FILES=libs[corner], NETLIST=netlist, TOP="tpmi",
                    SPEF_FILE=spefs[corner], SDC_FILE=args.sdc)
        model = dict(common, MODE="view", LIB_FILES=view, NETLIST=wrapper, TOP="view_top", SDC_FILE=args.sdc)
        for mode, env in (("flat", flat), ("view", model)):
            sessions.append((corner, mode, env, os.path.join(args.work, f"{mode}.{corner}.log"), arcs))

    results = {}
    for first in range(0, len(sessions), args.threads):
        running = []
        for corner, mode, env, log, arcs in sessions[first:first + args.threads]:
            say(TAG, f"{corner}: timing the {mode} design, log in {log}")
            handle = open(log, "w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit",
                                        os.path.join(SCRIPTS, "boundary_timing.tcl")],
                                       env=env, stdout=handle, stderr=subprocess.STDOUT)
            running.append((corner, mode, log, process, handle))
        for corner, mode, log, process, handle in running:
            try:
                code = process.wait(timeout=3600)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CheckError(f"the {mode} session of {corner} ran past an hour")
            finally:
                handle.close()
            if code != 0:
                reason = netlist_sim.last_error(log)
                raise CheckError(f"the {mode} session of {corner} exited with {code}"
                                 f"{': ' + reason if reason else ''}, see {log}")
            results[corner, mode] = read_arcs(log)

    # compare arc by arc
    failures = 0
    compared = 0
    worst = (0.0, None)
    for corner in views:
        flat = results[corner, "flat"]
        model = results[corner, "view"]
        shown = 0
        counted = 0
        for arc in candidates:
            expected = flat.get(arc)
            seen = model.get(arc)
            if expected is None and seen is None:
                continue
            counted += 1
            if expected is None or seen is None:
                failures += 1
                if shown < 10:
                    side = "the flat macro" if expected is None else "the view"
                    say(TAG, f"{corner}: {' '.join(arc)}: no path in {side}  <- missing")
                    shown += 1
                continue
            difference = abs(seen - expected)
            percent = 100.0 * difference / abs(expected) if expected else float("inf")
            if difference > args.floor and percent > worst[0]:
                worst = (percent, f"{corner} {' '.join(arc)}: view {seen:.1f} ps, flat {expected:.1f} ps")
            if difference > args.floor and percent > args.tolerance:
                failures += 1
                if shown < 10:
                    say(TAG, f"{corner}: {' '.join(arc)}: view {seen:.1f} ps, flat {expected:.1f} ps, "
                             f"{percent:.1f}% apart  <- over")
                    shown += 1
        compared += counted
        say(TAG, f"{corner}: {counted} arcs with a path, {len(declared[corner])} declared in the view")
    if compared == 0:
        raise CheckError("no arc has a path")
    if worst[1]:
        say(TAG, f"largest difference over {args.floor:g} ps: {worst[0]:.2f}%, {worst[1]}")
    return verdict(NAME, failures == 0, f"{compared - failures} of {compared} arcs of {len(views)} views within "
                                        f"{args.tolerance:g}% (or {args.floor:g} ps) of flat timing, largest "
                                        f"{worst[0]:.2f}%")


if __name__ == "__main__":
    main_guard(NAME, main)
