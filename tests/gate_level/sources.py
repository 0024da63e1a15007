#!/usr/bin/env python3
"""Gate-level sources of nc_core"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import prepare  # noqa: E402
from prepare import PrepareError, say  # noqa: E402

CLUSTERS = 4

# Lane signals the benches read, by their RTL name under g_lane[i].u_lane, and the cluster
# netlist's net for each. The clock gate's pins are taken from the gate instance itself.
LANE_NETS = {
    "pop": "lane_pop[{lane}]",
    "skip": "lane_skip[{lane}]",
    "busy": "lane_busy[{lane}]",
    "u_agu.pair_valid": "g_lane[{lane}].u_lane/pair_valid",
}
LANE_GATE = "g_lane[{lane}].u_lane/u_clock_gate/u_icg"
LANE_GATE_PINS = {"u_clock_gate.enable": "ENA", "u_clock_gate.gated_clk": "GCLK"}
PROBE_PREFIX = "bench_probe_"

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Cluster netlist lookups

def cluster_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PrepareError(f"cannot read {path}: {error.strerror}")
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != ["nc_cluster"]:
        raise PrepareError(f"{path} holds modules {modules}, expected nc_cluster alone")
    return text


def declared_nets(text):
    nets = set()
    for match in re.finditer(rf"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?({NAME})\s*;", text, re.M):
        name = plain(match.group(3))
        if match.group(1) is None:
            nets.add(name)
            continue
        low, high = sorted((int(match.group(1)), int(match.group(2))))
        nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return nets


def instance_pins(text, instance):
    match = re.search(rf"^\s*(\S+)\s+\\{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        return None, {}
    pins = {pin: plain(net.strip()) for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME}\s*)\)", match.group(2))}
    return match.group(1), pins


# Probe block
# The cluster netlist is flat, so the lane scopes that the benches probe are rebuilt in a copy of it
# as generate blocks of wires, each read from the netlist's net. The cells are left as they are.

def lane_probes(text):
    lanes = sorted({int(lane) for lane in re.findall(r"\\g_lane\[(\d+)\]\.u_lane/u_clock_gate/u_icg\s", text)})
    if not lanes or lanes != list(range(len(lanes))):
        raise PrepareError(f"lane clock gates found for lanes {lanes}, expected 0 upwards without a gap")
    nets = declared_nets(text)
    probes = {name: [] for name in list(LANE_NETS) + list(LANE_GATE_PINS)}
    for lane in lanes:
        for name, pattern in LANE_NETS.items():
            net = pattern.format(lane=lane)
            if net not in nets:
                raise PrepareError(f"no net {net} in the cluster netlist for g_lane[{lane}].u_lane.{name}")
            probes[name].append(net)
        gate = LANE_GATE.format(lane=lane)
        cell, pins = instance_pins(text, gate)
        if cell is None:
            raise PrepareError(f"no instance {gate} in the cluster netlist")
        for name, pin in LANE_GATE_PINS.items():
            if pin not in pins:
                raise PrepareError(f"{gate} ({cell}) has no connection on {pin}")
            probes[name].append(pins[pin])
    return len(lanes), probes


def probe_block(lanes, probes):
    vector = {name: PROBE_PREFIX + name.rpartition(".")[2] for name in probes}
    lines = ["", " // Bench probes under the RTL's lane hierarchy"]
    for name, nets in probes.items():
        bits = " , ".join(verilog_name(net).rstrip() for net in reversed(nets))
        lines.append(f" wire [{lanes - 1}:0] {vector[name]} = {{{bits} }};")
    lines.append(f" for (genvar lane = 0; lane < {lanes}; lane++) begin : g_lane")
    lines.append("  if (1) begin : u_lane")
    scopes = {}
    for name in probes:
        scope, _, signal = name.rpartition(".")
        scopes.setdefault(scope, []).append((signal, vector[name]))
    for scope, signals in scopes.items():
        indent = "   " if not scope else "    "
        if scope:
            lines.append(f"   if (1) begin : {scope}")
        for signal, source in signals:
            lines.append(f"{indent}wire {signal} = {source}[lane];")
        if scope:
            lines.append("   end")
    lines.append("  end")
    lines.append(" end")
    return "\n".join(lines) + "\n"


def write_probed_cluster(out, path):
    text = cluster_text(path)
    if PROBE_PREFIX in text:
        raise PrepareError(f"{path} already uses the name prefix {PROBE_PREFIX}")
    lanes, probes = lane_probes(text)
    end = text.rfind("endmodule")
    if end < 0:
        raise PrepareError(f"{path}: nc_cluster has no endmodule")
    target = os.path.join(out, "nc_cluster_probed.v")
    with open(target, "w") as handle:
        handle.write(text[:end] + probe_block(lanes, probes) + text[end:])
    say(f"probes of {lanes} lanes added to a copy of {path}")
    return target


# Clock gates

def clock_gate_module(path):
    try:
        with open(path) as handle:
            names = re.findall(r"^\s*module\s+(ICG\w+)", handle.read(), re.M)
    except OSError as error:
        raise PrepareError(f"cannot read the clock gate model {path}: {error.strerror}")
    if len(names) != 1:
        raise PrepareError(f"{path} defines clock gates {names}, expected one")
    return names[0]


def write_clock_gates(out, model, gates):
    target = os.path.join(out, "cells_clock_gate.v")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(set(gates) - {model}):
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {model} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    return target


def main():
    parser = argparse.ArgumentParser(description="List the gate-level sources of nc_core with the kit's cell models")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--clock-gate", required=True, help="model file of one ICG cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Read the netlists
    modules = {}
    for path in (args.core, args.cluster):
        if not os.path.isfile(path):
            raise PrepareError(f"no netlist {path}")
        prepare.read_netlist(path, modules)
        say(f"read {path}")
    if set(modules) != {"nc_core", "nc_cluster"}:
        raise PrepareError(f"the netlists hold modules {sorted(modules)}, expected nc_core and nc_cluster")
    if modules["nc_core"]["cells"].get("nc_cluster") != CLUSTERS:
        raise PrepareError(f"nc_core holds {modules['nc_core']['cells'].get('nc_cluster', 0)} nc_cluster instances, "
                           f"not {CLUSTERS}")
    counts = {}
    prepare.flatten(modules, "nc_core", counts, 1)
    say(f"{sum(counts.values())} leaf cells of {len(counts)} kinds")

    # Sort the leaf cells by where their model comes from
    memories = sorted(cell for cell in counts if cell.startswith(("fakeram", "fakeregfile")))
    memory_files = []
    for name in memories:
        path = os.path.join(args.root, "rtl", "macro_models", f"{name}.v")
        if not os.path.isfile(path):
            raise PrepareError(f"no memory model {path}")
        memory_files.append(path)
    standard = sorted(set(counts) - set(memories))
    found, missing = prepare.find_liberty_cells(flow_home, standard)
    flops = {name: found.pop(name) for name in list(found) if name.startswith("SDF")}
    gates = {name: found.pop(name) for name in list(found) if name.startswith("ICG")}
    for name, (_, body) in sorted(flops.items()):
        prepare.check_scan_flop(name, body)
    for name, (_, body) in sorted(gates.items()):
        prepare.check_clock_gate(name, body)
    physical = []
    for name in missing:
        signals = prepare.lef_signal_pins(flow_home, name, prepare.cell_threshold(name))
        if signals is None:
            raise PrepareError(f"{name} is in neither the Liberty nor the LEF files of the kit")
        if signals:
            raise PrepareError(f"{name} has no Liberty function but signal pins {signals}")
        physical.append(name)
    model = clock_gate_module(args.clock_gate)
    gate_kinds = f"{len(gates)} clock gate{'' if len(gates) == 1 else 's'}"
    say(f"models: {len(found)} from Liberty, {len(flops)} scan flops, {gate_kinds} on the {model} model, "
        f"{len(physical)} physical only, {len(memories)} memories")

    # Write the models, the probed cluster and the source list
    sources = [os.path.join(args.root, "tests", "scan", "scan_cells.v")]
    if found:
        sources.append(prepare.run_yosys(args.out, found))
    sources.append(prepare.write_scan_models(args.out, flops))
    sources.append(os.path.abspath(args.clock_gate))
    sources.append(write_clock_gates(args.out, model, gates))
    sources.append(prepare.write_physical_models(args.out, physical))
    sources += memory_files
    sources.append(write_probed_cluster(args.out, args.cluster))
    sources.append(os.path.abspath(args.core))
    listing = os.path.join(args.out, "netlist.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    say(f"gate-level sources listed in {listing}")


if __name__ == "__main__":
    try:
        main()
    except PrepareError as error:
        print(f"error: {error}", flush=True)
        sys.exit(1)
