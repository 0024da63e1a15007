#!/usr/bin/env python3
"""Cells that feed only a register group's D pins, in a synthesized netlist"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_module(netlist, name):
    text = open(netlist).read()
    start = text.find(f"module {name} ")
    if start < 0:
        start = text.find(f"module \\{name} ")
    if start < 0:
        sys.exit(f"hold cells: no module {name} in {netlist}")
    body = text[start:text.find("endmodule", start)]
    body = re.sub(r"\(\*.*?\*\)", "", body)
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+?);", body, re.M))
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, instance, pins in pattern.findall(body):
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        cells[instance.lstrip("\\")] = (master, connections)
    return cells, outputs


def group_cone(cells, ports, flop_pattern):
    drivers = {}
    loads = defaultdict(list)
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
            else:
                loads[net].append(instance)

    flops = [i for i, (m, _) in cells.items() if FLOP.match(m) and re.search(flop_pattern, i)]
    if not flops:
        sys.exit(f"hold cells: no flop matches {flop_pattern}")

    # Walk back from each D pin to flops and ports
    cone = set()
    stack = [cells[f][1]["D"] for f in flops]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or driver in cone or FLOP.match(cells[driver][0]):
            continue
        cone.add(driver)
        stack.extend(n for p, n in cells[driver][1].items() if p not in OUTPUT_PINS)

    # Keep only the cells whose every load lies in the group
    inside = set(cone) | set(flops)
    changed = True
    while changed:
        changed = False
        for instance in list(cone):
            driven = [n for p, n in cells[instance][1].items() if p in OUTPUT_PINS]
            for net in driven:
                users = loads.get(net, [])
                port = re.sub(r"\[\d+\]$", "", net) in ports
                if port or not users or any(u not in inside or (u in flops and cells[u][1]["D"] != net) for u in users):
                    cone.discard(instance)
                    inside.discard(instance)
                    changed = True
                    break
    return flops, cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("flops", help="regular expression on the flops' instance names")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    cells, outputs = read_module(args.netlist, args.module)
    flops, cone = group_cone(cells, outputs, args.flops)

    # Sum the group's own cells by master
    masters = defaultdict(int)
    for instance in cone:
        masters[cells[instance][0]] += 1
    total = sum(areas[m] * n for m, n in masters.items())
    print(f"hold cells: {args.module} {args.flops}")
    print(f"  flops {len(flops)}, cells feeding only them {len(cone)}, area {total:.4f} um2, "
          f"{total / len(flops):.4f} um2 a bit")
    for master, count in sorted(masters.items(), key=lambda item: -item[1] * areas[item[0]]):
        print(f"  {count:5d} {master:24s} {count * areas[master]:9.4f}")


if __name__ == "__main__":
    main()
