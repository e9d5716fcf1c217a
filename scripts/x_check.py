#!/usr/bin/env python3
"""Unknown control outputs after reset, in four states."""

import argparse
import os
import re
import shlex

from netlist_sim import CheckError, ROOT, SCRIPTS, main_guard, need_files, say, verdict
import netlist_sim

NAME = "check-xreset"
TAG = "x_check"
BENCH = os.path.join(SCRIPTS, "x_reset_tb.sv")
PHASES = ["after both resets", "core reset", "axi reset"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, as one string")
    parser.add_argument("--label", required=True, help="name of the design in the verdict")
    parser.add_argument("--files", nargs="+", default=[], help="RTL files")
    parser.add_argument("--def", dest="def_path", help="layout DEF, simulated as a netlist instead of the RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and clock gates")
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if args.def_path:
        netlist = os.path.join(args.work, "netlist.v")
        netlist_sim.write_netlist(TAG, args.def_path, args.lef, netlist, args.work)
        models = netlist_sim.cell_models(TAG, netlist, args.liberty, args.model, args.work)
        files = [models] + args.model + [netlist]
    else:
        files = args.files + args.model
    if not files:
        raise CheckError("no design files given")
    files = [os.path.abspath(path) for path in files] + [BENCH]
    need_files(files)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # simulate from X
    say(TAG, f"simulating {args.label} from X with {len(files)} files")
    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "x_reset_tb"]
    netlist_sim.run(TAG, command, log, cwd=ROOT, timeout=3600)

    # read the phases
    phases = {}
    outputs = []
    total = None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("XCHECK unknown") or line.startswith("XCHECK note"):
                say(TAG, line[7:])
            match = re.match(r"XCHECK phase (.+) cycles (\d+) unknown (\d+)$", line)
            if match:
                phases[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                say(TAG, f"{match.group(1)}: {match.group(3)} unknown control samples in {match.group(2)} cycles")
            match = re.match(r"XCHECK output (\S+) unknown (\d+)$", line)
            if match:
                outputs.append(match.group(1))
            match = re.match(r"XCHECK done, (\d+) unknown control samples$", line)
            if match:
                total = int(match.group(1))
    if total is None:
        raise CheckError(f"the bench did not finish, see {log}")
    absent = [phase for phase in PHASES if phase not in phases]
    if absent:
        raise CheckError(f"no result for the phase '{absent[0]}' in {log}")
    cycles = sum(phases[phase][0] for phase in PHASES)
    if cycles == 0:
        raise CheckError("no cycle was watched")
    unknown = f" ({', '.join(outputs)})" if outputs else ""
    return verdict(NAME, total == 0, f"{args.label}: {total} unknown control samples in {cycles} cycles after "
                                     f"{len(PHASES)} resets{unknown}")


if __name__ == "__main__":
    main_guard(NAME, main)
