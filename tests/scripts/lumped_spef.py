#!/usr/bin/env python3
"""Lumped-capacitance SPEF of a small netlist."""

import argparse
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cap", type=float, default=1.0, help="capacitance of each net in fF")
    parser.add_argument("--net-cap", action="append", default=[], help="NET=fF for one net")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
        ports[name] = "I" if direction == "input" else "O"
    nets = {name: [f"*P {name} {direction}"] for name, direction in ports.items()}

    # connect each instance pin to its net
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = instance.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net or re.match(r"\d+'", net):
                continue
            direction = "O" if pin in OUTPUT_PINS else "I"
            nets.setdefault(net, []).append(f"*I {escape(instance)}:{pin} {direction}")

    caps = dict((name, float(value)) for name, value in (item.split("=") for item in args.net_cap))
    with open(args.output, "w") as spef:
        spef.write('*SPEF "IEEE 1481-1998"\n*DESIGN "tpmi"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
                   '*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n'
                   '*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        for net, connections in nets.items():
            cap = caps.get(net, args.cap)
            nodes = [connection.split()[1] for connection in connections]
            resistors = "\n".join(f"{index} {node} {net}:1 1.0" for index, node in enumerate(nodes, 1))
            spef.write(f"*D_NET {net} {cap}\n*CONN\n" + "\n".join(connections) +
                       f"\n*CAP\n1 {net}:1 {cap}\n*RES\n{resistors}\n*END\n\n")


if __name__ == "__main__":
    main()
