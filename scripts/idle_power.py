#!/usr/bin/env python3
"""Idle against full-load standard-cell power."""

import argparse
import os
import re
import shutil
import subprocess
import time

from netlist_sim import CheckError, ROOT, SCRIPTS, main_guard, need_files, say, verdict
import netlist_sim

NAME = "check-idle-power"
TAG = "idle_power"
LIMIT_PCT = 15.0
SCOPE = "power_window/bench/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
PAIR = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
NET = re.compile(r"^(\s*)\((\S+) ((?:\((?:T0|T1|TZ|TX|TB|TC|IG) \d+\) ?)+)\)\s*$")
MIN_ANNOTATED = 0.95

# The netlist is simulated at 1 ps precision, so a half period of 416.65 ps
# runs as 417 ps and the clock toggles that much less often.
PRECISION_NS = 0.001

WRAPPER = """module power_window;

  tpmi_tb bench ();

  real period_ns;
  real saif_end_ns;
  string saif;
  logic clock = 1'b0;

  // Drive the bench's core_clk from here. The trace misses the falling
  // edges of the bench's own clock process, which left every clock net at 1.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clock = !clock;
  end
  initial force bench.core_clk = clock;

  // dump from time 0 up to the end of the run
  initial begin
    if ($value$plusargs("saif=%s", saif) && $value$plusargs("saif_end_ns=%f", saif_end_ns)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(saif_end_ns);
      $display("SAIF END %0d", longint'($realtime));
      $finish;
    end
  end

endmodule
"""


def read_figures(log):
    figures = {}
    errors = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.startswith("ERROR") or "BENCH FAIL" in line or line.startswith("%Error"):
                errors.append(line.strip())
    return figures, errors


def saif_difference(early, late, target, start_ns, end_ns):
    """Write the activity between two dumps of one run as a SAIF of its own.

    Both dumps start at time 0, so each net's toggles and times in the window
    are the later dump's less the earlier one's, which also cancels the toggle
    that the writer counts for a net that starts at 1.
    """
    nets = 0
    with open(early) as first, open(late) as second, open(target, "w") as out:
        for number, (line_a, line_b) in enumerate(zip(first, second), 1):
            match_a = NET.match(line_a)
            match_b = NET.match(line_b)
            if match_a and match_b and match_a.group(2) == match_b.group(2):
                before = dict((key, int(value)) for key, value in PAIR.findall(match_a.group(3)))
                after = dict((key, int(value)) for key, value in PAIR.findall(match_b.group(3)))
                if before.keys() != after.keys() or any(after[key] < before[key] for key in after):
                    raise CheckError(f"{late}:{number}: the counts of {match_b.group(2)} do not grow")
                pairs = " ".join(f"({key} {after[key] - before[key]})" for key in after)
                out.write(f"{match_b.group(1)}({match_b.group(2)} {pairs})\n")
                nets += 1
            elif line_a.strip().startswith("(DURATION") and line_b.strip().startswith("(DURATION"):
                out.write(f"(DURATION {(end_ns - start_ns) * 1000})\n")
            elif line_a == line_b:
                out.write(line_b)
            else:
                raise CheckError(f"{early} and {late} differ in structure at line {number}")
        if first.readline() or second.readline():
            raise CheckError(f"{early} and {late} differ in length")
    if nets == 0:
        raise CheckError(f"no nets in {late}")
    return nets


def simulated_period(period_ns):
    """The clock period that the simulator makes, each half rounded to its time precision"""
    return 2 * round(period_ns / 2 / PRECISION_NS) * PRECISION_NS


def check_clock(path, clock, window_ns, period_ns):
    """Stop on a window whose clock port did not toggle at its period."""
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^\s*\({clock} (.*)\)\s*$", line)
            if match:
                counts = dict((key, int(value)) for key, value in PAIR.findall(match.group(1)))
                expected = round(2 * window_ns / simulated_period(period_ns))
                if abs(counts.get("TC", 0) - expected) > 2:
                    raise CheckError(f"{clock} toggles {counts.get('TC', 0)} times in {path}, not {expected}")
                return counts["TC"]
    raise CheckError(f"no activity of {clock} in {path}")


def start(command, log, cwd):
    handle = open(log, "w")
    return subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT), handle


def finish(process, handle, name, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"{name} ran past {timeout} s")
    finally:
        handle.close()
    if code != 0:
        reason = netlist_sim.last_error(handle.name)
        raise CheckError(f"{name} exited with {code}{': ' + reason if reason else ''}, see {handle.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="layout DEF, written to a netlist with OpenROAD")
    source.add_argument("--netlist", help="Verilog netlist of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and clock gates")
    parser.add_argument("--bench", required=True, help="testbench with the workload run")
    parser.add_argument("--test", default="workload", help="run of the testbench")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs of the testbench")
    parser.add_argument("--period-ns", type=float, default=1.0, help="core_clk period of the run")
    parser.add_argument("--power-liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--spef", required=True, help="parasitics of the layout")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest idle share in percent")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    need_files([args.bench, args.spef, args.sdc] + args.power_liberty)

    # Keep a copy of the parasitics, so that a layout rebuilt during the run
    # can't give the power sessions another layout's wires.
    spef = os.path.join(args.work, "layout.spef")
    shutil.copyfile(args.spef, spef)
    say(TAG, f"parasitics {args.spef} (sha256 {netlist_sim.fingerprint(spef)})")

    # netlist, cell models and the dumping bench
    netlist = args.netlist
    if args.def_path:
        netlist = os.path.join(args.work, "netlist.v")
        netlist_sim.write_netlist(TAG, args.def_path, args.lef, netlist, args.work)
    need_files([netlist])
    models = netlist_sim.cell_models(TAG, netlist, args.liberty, args.model, args.work)
    wrapper = os.path.join(args.work, "power_window.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    say(TAG, "building the netlist bench with SAIF tracing")

    # Trace names with a leading underscore too. The cell ports alias the
    # netlist's nets, which are named so, and without them two thirds of the
    # pins get no activity.
    binary = netlist_sim.verilate(TAG, [models] + args.model + [netlist, args.bench, wrapper], "power_window",
                                  args.work, args.threads, extra=["--trace-saif", "--trace-underscore"])
    say(TAG, f"core_clk at {args.period_ns:g} ns runs with a period of {simulated_period(args.period_ns):.4g} ns "
             f"at the simulator's {PRECISION_NS:g} ns precision")
    plusargs = [f"+test={args.test}", f"+period_ns={args.period_ns:g}", "+verilator+seed+1",
                "+verilator+rand+reset+2"] + args.plusarg

    # learn the windows from a whole run of the netlist
    log = os.path.join(args.work, "run.full.log")
    say(TAG, f"running {args.test} on the netlist to find its windows")
    begun = time.time()
    netlist_sim.run(TAG, [binary] + plusargs, log, cwd=ROOT, timeout=7200)
    figures, errors = read_figures(log)
    if errors:
        raise CheckError(f"the {args.test} run fails on the netlist: {errors[0]}")
    with open(log) as handle:
        if "BENCH PASS" not in handle.read():
            raise CheckError(f"the {args.test} run on the netlist did not pass, see {log}")
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                raise CheckError(f"the {args.test} run printed no {name}")
    say(TAG, f"{args.test} passes on the netlist in {time.time() - begun:.0f} s, windows: " +
        ", ".join(f"{window} {figures[names[0]]} to {figures[names[1]]} ns" for window, names in WINDOWS.items()))

    # dump up to each window edge, one run an edge
    edges = sorted({figures[name] for names in WINDOWS.values() for name in names})
    runs = []
    for edge in edges:
        saif = os.path.join(args.work, f"upto_{edge}.saif")
        log = os.path.join(args.work, f"run.upto_{edge}.log")
        runs.append((edge, saif, log))
    say(TAG, f"dumping activity up to {', '.join(str(edge) for edge in edges)} ns, {args.threads} runs at a time")
    for first in range(0, len(runs), args.threads):
        batch = [(edge, saif, log, *start([binary] + plusargs + [f"+saif={saif}", f"+saif_end_ns={edge}"], log,
                                          ROOT)) for edge, saif, log in runs[first:first + args.threads]]
        for edge, saif, log, process, handle in batch:
            finish(process, handle, f"the run up to {edge} ns", 7200)
            seen, errors = read_figures(log)
            if errors:
                raise CheckError(f"the run up to {edge} ns fails: {errors[0]}")
            for name, value in seen.items():
                if figures.get(name) != value:
                    raise CheckError(f"the run up to {edge} ns printed {name} {value}, "
                                     f"the whole run {figures.get(name)}")
            need_files([saif])
            say(TAG, f"dumped up to {edge} ns")

    # activity of each window, and its power
    power = {}
    sessions = []
    for window, (first, last) in WINDOWS.items():
        saif = os.path.join(args.work, f"{window}.saif")
        nets = saif_difference(os.path.join(args.work, f"upto_{figures[first]}.saif"),
                               os.path.join(args.work, f"upto_{figures[last]}.saif"), saif,
                               figures[first], figures[last])
        toggles = check_clock(saif, "core_clk", figures[last] - figures[first], args.period_ns)
        say(TAG, f"{window}: activity of {nets} nets over {figures[last] - figures[first]} ns in {saif}, "
                 f"core_clk toggles {toggles} times")
        env = dict(os.environ, LIB_FILES=" ".join(args.power_liberty), NETLIST=netlist, SDC_FILE=args.sdc,
                   SPEF_FILE=spef, SAIF_FILE=saif, SAIF_SCOPE=SCOPE)
        log = os.path.join(args.work, f"power.{window}.log")
        handle = open(log, "w")
        command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "window_power.tcl")]
        process = subprocess.Popen(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
        sessions.append((window, log, process, handle))
    for window, log, process, handle in sessions:
        finish(process, handle, f"the {window} power session", 3600)
        groups = {}
        annotated = None
        unannotated = None
        with open(log) as report:
            for line in report:
                match = re.match(r"window_power: (\w+) (\S+)$", line.strip())
                if match:
                    groups[match.group(1)] = float(match.group(2))
                match = re.match(r"saif\s+(\d+)$", line.strip())
                if match:
                    annotated = int(match.group(1))
                match = re.match(r"unannotated\s+(\d+)$", line.strip())
                if match:
                    unannotated = int(match.group(1))
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            raise CheckError(f"the {window} power report is incomplete, see {log}")
        if annotated is None or unannotated is None:
            raise CheckError(f"no activity annotation summary in {log}")
        share = annotated / max(1, annotated + unannotated)
        if share < MIN_ANNOTATED:
            raise CheckError(f"only {100 * share:.1f}% of the pins take the {window} window's activity, see {log}")
        power[window] = groups["Total"] - groups["Macro"] - groups["Pad"]
        say(TAG, f"{window}: standard cells {1000 * power[window]:.3f} mW (sequential "
                 f"{1000 * groups['Sequential']:.3f}, combinational {1000 * groups['Combinational']:.3f}, clock "
                 f"{1000 * groups['Clock']:.3f}), macros {1000 * groups['Macro']:.3f} mW left out, "
                 f"{100 * share:.1f}% of pins annotated")

    if power["load"] <= 0:
        raise CheckError("the load window draws no power")
    ratio = 100.0 * power["idle"] / power["load"]
    return verdict(NAME, ratio <= args.limit, f"idle {1000 * power['idle']:.3f} mW is {ratio:.1f}% of full load "
                                              f"{1000 * power['load']:.3f} mW (limit {args.limit:g}%)")


if __name__ == "__main__":
    main_guard(NAME, main)
