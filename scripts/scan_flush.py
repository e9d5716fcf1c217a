#!/usr/bin/env python3
"""Scan chain flush of a layout netlist."""

import argparse
import os
import random

from netlist_sim import CheckError, main_guard, need_files, say, top_ports, verdict
import netlist_sim

NAME = "check-scan"
TAG = "scan_flush"
SHIFT_PERIOD_NS = 5.0
WINDOW = 512
SEARCH_MARGIN = 64


def read_chains(path):
    need_files([path])
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
            chains.append({"index": int(words[0]), "clock": words[1], "length": int(words[2])})
    if not chains:
        raise CheckError(f"{path} lists no chains")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise CheckError(f"{path} does not number its chains 0 to {len(chains) - 1}")
    return chains


def write_bench(path, ports, chains, cycles):
    widths = {name: width for _, width, name in ports}
    for port in ("core_clk", "axi_clk", "scan_en", "scan_in", "scan_out"):
        if port not in widths:
            raise CheckError(f"the netlist has no port {port}")
    if widths["scan_in"] != len(chains) or widths["scan_out"] != len(chains):
        raise CheckError(f"scan_in and scan_out have {widths['scan_in']} and {widths['scan_out']} bits "
                         f"for {len(chains)} chains")
    lines = ["module scan_flush_tb;", ""]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        initial = " = '0" if direction == "input" else ""
        lines.append(f"  logic {vector}{name}{initial};")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        "",
        "  tpmi dut (.*);",
        "",
        f"  logic [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];",
        "",
        "  // shift with both clocks in phase",
        "  initial begin",
        "    $readmemh(\"stimulus.hex\", stimulus);",
        "    scan_en = 1'b1;",
        "    core_rst_n = 1'b1;" if "core_rst_n" in widths else "",
        "    axi_rst_n = 1'b1;" if "axi_rst_n" in widths else "",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      scan_in = stimulus[cycle];",
        f"      #{half};",
        "      core_clk = 1'b1;",
        "      axi_clk = 1'b1;",
        f"      #{half};",
        "      core_clk = 1'b0;",
        "      axi_clk = 1'b0;",
        "    end",
        "    $display(\"FLUSH DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in lines if line != "") + "\n")


def measure(inputs, outputs, longest):
    """Find the shift count and polarity at which a chain's output repeats its input.

    The output sampled before edge j is the input driven before edge j - L,
    inverted when L is odd, for a chain of L flops.
    """
    start = longest + SEARCH_MARGIN
    found = []
    for shift in range(1, start + 1):
        same = all(outputs[j] == inputs[j - shift] for j in range(start, len(outputs)))
        inverted = all(outputs[j] != inputs[j - shift] for j in range(start, len(outputs)))
        if same:
            found.append((shift, False))
        if inverted:
            found.append((shift, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="layout DEF, written to a netlist with OpenROAD")
    source.add_argument("--netlist", help="Verilog netlist of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the DEF")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and clock gates")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    longest = max(chain["length"] for chain in chains)
    say(TAG, f"{len(chains)} chains of {min(c['length'] for c in chains)} to {longest} flops in {args.chains}")

    # netlist and cell models
    netlist = args.netlist
    if args.def_path:
        netlist = os.path.join(args.work, "netlist.v")
        netlist_sim.write_netlist(TAG, args.def_path, args.lef, netlist, args.work)
    need_files([netlist])
    models = netlist_sim.cell_models(TAG, netlist, args.liberty, args.model, args.work)

    # stimulus and bench
    cycles = longest + SEARCH_MARGIN + WINDOW
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(args.work, "stimulus.hex"), "w") as handle:
        for bits in stimulus:
            handle.write(f"{sum(bit << index for index, bit in enumerate(bits)):x}\n")
    bench = os.path.join(args.work, "scan_flush_tb.sv")
    write_bench(bench, top_ports(netlist, "tpmi"), chains, cycles)
    say(TAG, f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns with scan_en high")

    # build and shift
    binary = netlist_sim.verilate(TAG, [bench, models] + args.model + [netlist], "scan_flush_tb", args.work,
                                  args.threads)
    log = os.path.join(args.work, "shift.log")
    netlist_sim.run(TAG, [binary, f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], log, cwd=args.work,
                    timeout=3600)
    outputs = []
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OUT"]:
                if len(words) != 3 or int(words[1]) != len(outputs) or len(words[2]) != len(chains):
                    raise CheckError(f"can't read '{line.strip()}' in {log}")
                outputs.append([None if bit not in "01" else int(bit) for bit in reversed(words[2])])
            elif words == ["FLUSH", "DONE"]:
                done = True
    if not done or len(outputs) != cycles:
        raise CheckError(f"the shift stopped after {len(outputs)} of {cycles} cycles")

    # compare each chain
    failures = 0
    for chain in chains:
        index = chain["index"]
        expected = (chain["length"], chain["length"] % 2 == 1)
        found = measure([bits[index] for bits in stimulus], [bits[index] for bits in outputs], longest)
        polarity = lambda inverted: "inverted" if inverted else "true"
        seen = ", ".join(f"{shift} {polarity(inverted)}" for shift, inverted in found) or "no match"
        good = found == [expected]
        failures += not good
        say(TAG, f"chain {index} ({chain['clock']}): {chain['length']} flops, expect {expected[0]} shifts "
                 f"{polarity(expected[1])}, seen {seen}{'' if good else '  <- wrong'}")
    return verdict(NAME, failures == 0, f"{len(chains) - failures} of {len(chains)} chains flush in exactly "
                                        f"their length ({min(c['length'] for c in chains)} to {longest} flops)")


if __name__ == "__main__":
    main_guard(NAME, main)
